set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
file mkdir $views

# One corner per session because with several loaded each view would get the slow clock-to-output.
# The constraints omit the port driving cells, which would otherwise add into each arc.
read_spef $::env(SPEF)
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
report_worst_slack -max
report_worst_slack -min

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
