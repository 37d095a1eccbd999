source flow/load.tcl

set block [ord::get_db_block]

# timing-driven placement, carriers in their regions
global_placement -timing_driven -routability_driven -density 0.70

# The placement groups are released here. Repair and clock tree buffers join no group, and closed
# regions would push them away from the logic they serve.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}

# electrical repair, including the scan_en buffer tree
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# setup repair on placed wires, slack before repair recorded
estimate_parasitics -placement
report_worst_slack -max > $out/place_before_repair.rpt
report_tns >> $out/place_before_repair.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $out/place_before_repair.rpt
repair_timing -setup
detailed_placement
improve_placement
check_placement

report_stage place
save_stage place

# ideal-clock timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max > $out/place_timing.rpt
report_wns >> $out/place_timing.rpt
report_tns >> $out/place_timing.rpt
report_worst_slack -min >> $out/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $out/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place_electrical.rpt
report_design_area > $out/place_area.rpt
puts "stage place timing"
report_worst_slack -max
report_tns

# congestion from a discarded global route
global_route -allow_congestion -verbose -congestion_report_file $out/place_congestion.rpt
