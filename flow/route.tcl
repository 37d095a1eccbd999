set ::clock_tree_built 1
source flow/corners.tcl
set_propagated_clock [all_clocks]
add_shift_mode

# global route and repair
global_route -congestion_report_file $out/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $out/route_before_repair.rpt
report_tns >> $out/route_before_repair.rpt
report_worst_slack -min >> $out/route_before_repair.rpt

global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design_all_nets
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out/route_congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max > $out/route_global.rpt
report_tns >> $out/route_global.rpt
report_worst_slack -min >> $out/route_global.rpt
puts "stage route global timing"
report_worst_slack -max
report_worst_slack -min

# decap near carriers and clock cells, in fF
set decap_target 433000
set decap_busy {g_lane*.u_carrier.*}
source flow/decap.tcl

detailed_route -output_drc $out/route_drc.rpt -verbose 1

# repair on extracted wires, rerouted each round and undone if worse
repair_on_extraction 3 10 $::env(PLATFORM_DIR)/rcx_patterns.rules
check_antennas -report_file $out/route_antenna.rpt

report_stage route
save_stage route
