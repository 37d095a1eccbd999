source flow/corners.tcl

set block [ord::get_db_block]

# a buffer on every input port that switches, which later repairs keep
buffer_ports -inputs

# Clock wires are priced on M5, where the tree routes, not by the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# One tree for core_clk with the carrier gates' branches balanced against the shared one, and
# cfg_clk delayed by the builder to meet it. The ingest mux output is a sink of that pass. The
# builder is given 75 ps of slew, four fifths of which is the clock limit of 60 ps. Given 60 ps, it
# built for 48 ps and the tree came 14 ps later, which the skew between any two registers of the
# block could not afford.
set tree_slew 75
build_clock_tree BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L 40 {} $tree_slew

# ing_clk reaches its registers through the test-mode mux, so its tree is built on the mux output
set write_clock [[[$block findInst u_write_clock.u_mux] findITerm Y] getNet]
build_clock_tree BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L 40 [$write_clock getName] $tree_slew

# Port budgets count from the mean arrival at the registers, so the constraints are read again
# once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The builder delays cfg_clk's tree to end with core_clk's, but cfg_clk reaches the pin 80 ps after
# core_clk in func and 30 ps after it in shift. Routed, its registers trailed core_clk's by 53 ps
# at the slow corner and 67 ps at the fast one in func. Buffers of its trunk are taken out, from
# the pin on, until its registers trail by at most 5 ps in func on placed wires, which read
# core_clk's tree about 20 ps later than extraction does, so that both modes keep within 60 ps.
estimate_parasitics -placement
set core_mean [mean_register_arrival core_clk slow]
proc loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}
set trunk {}
set net [$block findNet cfg_clk]
while {[llength [set load [loads $net]]] == 1} {
  set buffer [[lindex $load 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    break
  }
  lappend trunk $buffer
  set net [[$buffer findITerm Y] getNet]
}
foreach buffer [lrange $trunk 1 end-1] {
  if {[mean_register_arrival cfg_clk slow] <= $core_mean + 5} {
    break
  }
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  puts "cfg_clk trunk: [$buffer getName] taken out"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}
puts [format "cfg_clk registers at %.1f ps, core_clk registers at %.1f ps, slow corner, placed wires" \
  [mean_register_arrival cfg_clk slow] $core_mean]

add_shift_mode

estimate_parasitics -placement
report_clock_skew > $out/cts_skew.rpt
report_worst_slack -max > $out/cts_before_repair.rpt
report_worst_slack -min >> $out/cts_before_repair.rpt
report_tns >> $out/cts_before_repair.rpt

# The timer gives a net under case analysis no slew, and sign-off still holds scan_en's pins to
# their limit, so its tree is repaired with the net left free.
unset_case_analysis [get_ports scan_en]
repair_design_all_nets
set_case_analysis 0 [get_ports scan_en]

# setup, then hold in both modes with a margin for the top's flat timing
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

report_stage cts
save_stage cts

estimate_parasitics -placement
report_worst_slack -max > $out/cts_timing.rpt
report_tns >> $out/cts_timing.rpt
report_worst_slack -min >> $out/cts_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $out/cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $out/cts_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out/cts_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $out/cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/cts_electrical.rpt
puts "stage cts timing"
report_worst_slack -max
report_worst_slack -min
report_tns
