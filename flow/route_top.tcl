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
# No sizing down or threshold swaps here. Sized freely, the repair took slack from 15,000 passing
# cells to save area, and the total negative slack grew from 7.9 to 30.4 ns.
repair_timing -setup -skip_size_down -skip_vt_swap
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

# decap near the equalizer, sum and clock cells, in fF
set decap_target 2284000
set decap_busy {u_equalizer.* u_sum.*}
source flow/decap.tcl

detailed_route -output_drc $out/route_drc.rpt -verbose 1

# The clock trees are evened to 10 ps after routing. The leaf nets route mostly on M2 to M4 instead
# of the M5 that the tree was built for, and the top registers spread by 44 ps where placement gave
# 9 ps. Evened to 20 ps, the worst equalizer paths still ran from its latest registers (349 ps with
# OCV) to its earliest (303 ps).
even_routed_clock_trees 10 $::env(PLATFORM_DIR)/rcx_patterns.rules

# repair on extracted wires, rerouted each round and undone if worse
repair_on_extraction 3 10 $::env(PLATFORM_DIR)/rcx_patterns.rules

# Further rounds accept any gain. Once routed, the equalizer product rows can miss by a few ps
# (-11.3 ps in one run), where the repair stops for want of a large gain.
close_on_extraction 5 10 $::env(PLATFORM_DIR)/rcx_patterns.rules
check_antennas -report_file $out/route_antenna.rpt

report_stage route
save_stage route
