[options]
mode bmc
depth 2

[engines]
smtbmc z3

[script]
read_slang duc_pkg.sv duc_coef_pkg.sv duc_multiplier.sv duc_hb1.sv duc_hb2.sv duc_poly3.sv duc_nco.sv duc_mixer.sv duc_gain.sv duc_carrier.sv --top duc_carrier
prep -top duc_carrier -flatten
memory_map
opt -fast
expose -dff duc_carrier
copy duc_carrier duc_carrier_copy
miter -equiv -flatten duc_carrier duc_carrier_copy carrier_miter
read_verilog -sv -formal carrier_clear.sv
prep -top carrier_clear

[files]
rtl/duc_pkg.sv
rtl/duc_coef_pkg.sv
rtl/duc_multiplier.sv
rtl/duc_hb1.sv
rtl/duc_hb2.sv
rtl/duc_poly3.sv
rtl/duc_nco.sv
rtl/duc_mixer.sv
rtl/duc_gain.sv
rtl/duc_carrier.sv
formal/carrier_clear.sv
