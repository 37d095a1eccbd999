set ::clock_tree_built 1
source flow/corners.tcl
set_propagated_clock [all_clocks]
add_shift_mode

# cells, fill and decap as release 1.5 left them
check_placement

# wiring checks
set opens [check_routed_layout $out/final_drc.rpt]
set antennas [check_antennas -report_file $out/final_antenna.rpt]
puts "final checks: $opens wiring faults, $antennas antenna violations"

# used spares and the wires of the rerouted nets, for the picture
set file [open $::env(ECO_NETS)]
set eco_nets [split [string trim [read $file]] "\n"]
close $file
set marks [open $out/eco_marks.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match eco_* [$net getName]]} {
      set box [$inst getBBox]
      puts $marks "cell [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      break
    }
  }
}
set shape [odb::dbShape]
foreach name $eco_nets {
  set shapes [odb::dbWireShapeItr]
  $shapes begin [[[ord::get_db_block] findNet $name] getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      puts $marks "wire $name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}
close $marks

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAPx*_ASAP7_75t_*} $out/final.v
report_stage final

# a first look on the router's own extraction; sign-off and the project's timing use the open extractor's
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max > $out/final_timing.rpt
report_worst_slack -min >> $out/final_timing.rpt
report_tns >> $out/final_timing.rpt
