[options]
mode prove

[engines]
abc pdr

[script]
read_slang duc_pkg.sv fakeram_256x64.v duc_sram_256x64.sv duc_ramp_player.sv ramp_restart.sv --top ramp_restart
blackbox fakeram_256x64
cutpoint -blackbox
prep -top ramp_restart

[files]
rtl/duc_pkg.sv
rtl/models/fakeram_256x64.v
rtl/duc_sram_256x64.sv
rtl/duc_ramp_player.sv
formal/ramp_restart.sv
