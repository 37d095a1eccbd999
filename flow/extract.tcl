foreach file $::env(LEF) {
  read_lef $file
}
read_def $::env(DEF)

# via resistances of the platform's RC settings, which are in kOhm a cut
set tech [ord::get_db_tech]
set rc [open $::env(RC_SCRIPT)]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohm]} {
    [$tech findLayer $layer] setResistance [expr {$kohm * 1000.0}]
  }
}
close $rc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
