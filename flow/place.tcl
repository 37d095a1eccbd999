source flow/load.tcl

set block [ord::get_db_block]

# timing-driven placement with the chains in, each carrier's cells inside its region
global_placement -timing_driven -routability_driven -density 0.70

# The regions have done their work. Buffers of repair and of the clock tree join no group,
# and closed regions would push them out of the logic they serve, so the groups are released.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}

# electrical repair, the scan enable's buffer tree among it
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# setup repair on the placed wires, with the slack before it kept for the record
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

# timing with ideal clocks, at the slow corner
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

# congestion by a global route, which is not kept
global_route -allow_congestion -verbose -congestion_report_file $out/place_congestion.rpt
