# Clock tree on the given nets, or from the clock sources when none are given. The tree builder aims
# at four fifths of the slew that it is given.
proc build_clock_tree {root_buffer buffers max_skew {nets {}} {max_slew 0}} {
  set options [list -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew]
  if {[llength $nets]} {
    lappend options -clk_nets $nets
  }
  if {$max_slew > 0} {
    lappend options -max_slew $max_slew
  }
  clock_tree_synthesis {*}$options
}

# slew, load and fanout repair, including ports under case analysis
proc repair_design_all_nets {} {
  repair_design -case_ports
}

# setup and hold repair on extracted wires, rerouted and extracted each round
proc repair_on_extraction {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

# routed parasitics straight to the timer
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# wiring opens and dead ends, and a fresh router marker count to a file
proc check_routed_layout {drc_file} {
  set faults [check_wiring]
  detailed_route -check_only -output_drc $drc_file
  return $faults
}

# routed clock trees evened to a skew limit, rerouted and extracted again
proc even_routed_clock_trees {max_skew rules} {
  repair_clock_tree -max_skew $max_skew -no_timing -extract_args [list -ext_model_file $rules]
}

# mean register arrival of a clock at one corner, in ps
proc mean_register_arrival {clock scene} {
  mean_clock_arrival $clock $scene
}

# Gate inputs on different nets are timed one at a time. With the hierarchy linked, the layout tool
# treats them as switching together, which it does not do for the same netlist linked flat.
proc time_inputs_apart {} {
  set_joint_inputs 0
}

# last setup misses on extracted wires, taking any gain and moving the clocks of late registers
proc close_on_extraction {setup_margin hold_margin rules} {
  repair_routed_timing -rounds 5 -all_gains -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}
