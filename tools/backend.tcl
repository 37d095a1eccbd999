# Layout steps after placement that the layout tool does by commands of its own. The flow scripts
# call these procs, so that another tool can take the steps over by a new version of this file.

# clock tree from the root buffer and tree buffers given, with a limit on skew; on the nets given,
# else on the clocks' sources. The tree builder aims at four fifths of the slew that it is given.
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

# slew, load and fanout repair that takes in the nets of ports under case analysis too
proc repair_design_all_nets {} {
  repair_design -case_ports
}

# setup and hold repair on extracted wires, with rerouting and a new extraction in each round
proc repair_on_extraction {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

# parasitics of the routed wires handed to the timer at once
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# opens and dead ends in the wiring, and a fresh count of the router's rule markers into a file
proc check_routed_layout {drc_file} {
  set faults [check_wiring]
  detailed_route -check_only -output_drc $drc_file
  return $faults
}

# clock trees evened out on the routed wires, rerouted and extracted again, within a skew limit
proc even_routed_clock_trees {max_skew rules} {
  repair_clock_tree -max_skew $max_skew -no_timing -extract_args [list -ext_model_file $rules]
}

# mean arrival of a clock at its registers at one corner, in ps
proc mean_register_arrival {clock scene} {
  mean_clock_arrival $clock $scene
}

# Gate inputs on different nets are timed one by one. Linked with its hierarchy, the layout tool
# takes them as switching together, which the same netlist linked flat does not.
proc time_inputs_apart {} {
  set_joint_inputs 0
}

# the last setup misses on extracted wires: rounds for any gain, with the routed clock's own moves
proc close_on_extraction {setup_margin hold_margin rules} {
  repair_routed_timing -rounds 5 -all_gains -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}
