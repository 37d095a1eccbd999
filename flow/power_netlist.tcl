read_db $::env(IN_DB)
write_verilog -include_pwr_gnd $::env(NETLIST)
