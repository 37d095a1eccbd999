set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# Standard cell libraries are read first because the first file sets the units.
foreach file $::env(SYNTH_LIBERTY) {
  read_liberty $file
}
foreach file $::env(SYNTH_LEF) {
  read_lef $file
}
set_dont_use $::env(SYNTH_DONT_USE)

# source register names kept for the sign-off rtl check and the proof
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Low-threshold cells are priced larger to keep them to paths that need them.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# unit names kept on the cells that the floorplan places by region
if {$::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

set options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

foreach file $::env(SYNTH_SDC) {
  read_sdc -read_dir constraints -read_dir /opt/signoff $file
}

# inner stages for the equivalence check, netlist unchanged
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_register_record $out/synth_registers.tsv
write_netlist -flat -paths $out/synth.v
