source flow/corners.tcl

set block [ord::get_db_block]

# buffers on switching inputs
buffer_ports -inputs

# Clock wire RC is taken from M5, where the tree routes, not the platform value of 51 ohm/um.
set_wire_rc -clock -layer M5

# core_clk tree with the carrier gate branches balanced against the shared branch, and cfg_clk
# delayed to match. The ingest mux output is a sink of this pass. The builder aims at four fifths of
# the slew it is given, and 75 ps puts it at the 60 ps clock limit. Given 60 ps, it built for 48 ps
# and the tree came out 14 ps later, which the skew limit between any two registers of the block
# could not absorb.
set tree_slew 75
build_clock_tree BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L 40 {} $tree_slew

# ing_clk tree below the test-mode mux
set write_clock [[[$block findInst u_write_clock.u_mux] findITerm Y] getNet]
build_clock_tree BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L 40 [$write_clock getName] $tree_slew

# The constraints are read again after the tree is built because the port budgets count from the
# mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The builder balances the cfg_clk tree against core_clk from the pin, but cfg_clk already reaches
# the pin 80 ps after core_clk in func and 30 ps after it in shift. Routed, the cfg_clk registers
# trailed core_clk by 53 ps at the slow corner and 67 ps at the fast corner in func. Trunk buffers
# are removed from the pin onwards until the cfg_clk registers trail by at most 5 ps in func on
# placed wires. Placed wires read the core_clk tree about 20 ps later than extraction does, and this
# keeps both modes within 60 ps.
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

# The scan_en tree is repaired with its case analysis lifted. The timer gives a net under case
# analysis no slew, but sign-off still checks the scan_en pins against their slew limit.
unset_case_analysis [get_ports scan_en]
repair_design_all_nets
set_case_analysis 0 [get_ports scan_en]

# setup, then hold with a margin for flat timing at the top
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
