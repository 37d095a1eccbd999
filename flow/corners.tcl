# Later stages time the slow and the fast corner together, each with its own libraries.
define_corners slow fast
set_mode func
foreach file $::env(LIBERTY) {
  read_liberty -corner slow $file
}
foreach file $::env(LIBERTY_FAST) {
  read_liberty -corner fast $file
}
set slow_liberty $::env(LIBERTY)
set ::env(LIBERTY) ""
source flow/load.tcl
source $::env(LAYOUT_HOOKS)

# Shift joins once the tree stands, since its scan_en holds the carrier gates open, which the timer
# reads as gates that pass no rising edge. Parasitics must be read or estimated after this.
proc add_shift_mode {} {
  global slow_liberty
  read_sdc -mode shift $::env(SHIFT_SDC)
  define_scene slow_shift -mode shift -liberty $slow_liberty
  define_scene fast_shift -mode shift -liberty $::env(LIBERTY_FAST)
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}
