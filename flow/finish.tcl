set ::clock_tree_built 1
source flow/corners.tcl
set_propagated_clock [all_clocks]
add_shift_mode

# decap back to spacer, as in the LEF
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1} {
  [[ord::get_db] findMaster ${cell}_ASAP7_75t_R] setType CORE_SPACER
}

# Filler goes into the remaining gaps. Decap was placed before detailed routing because its metal
# could break spacing to routed wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# wiring checks
set opens [check_routed_layout $out/final_drc.rpt]
set antennas [check_antennas -report_file $out/final_antenna.rpt]
puts "final checks: $opens wiring faults, $antennas antenna violations"

# The database and DEF are written before extraction because extraction drops the router patches.
report_stage final
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAPx*_ASAP7_75t_*} $out/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef

report_worst_slack -max > $out/final_timing.rpt
report_tns >> $out/final_timing.rpt
report_worst_slack -min >> $out/final_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $out/final_timing.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $out/final_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out/final_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $out/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.rpt
report_design_area > $out/final_area.rpt
puts "stage final timing"
report_worst_slack -max
report_worst_slack -min
report_tns
