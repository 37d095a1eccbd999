# slow and fast corners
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

# Shift mode is added only after the clock tree is built. Its scan_en holds the carrier gates open,
# and the timer reads such a gate as passing no rising edge. Parasitics must be read or estimated
# again after this call.
proc add_shift_mode {} {
  global slow_liberty
  read_sdc -mode shift $::env(SHIFT_SDC)
  define_scene slow_shift -mode shift -liberty $slow_liberty
  define_scene fast_shift -mode shift -liberty $::env(LIBERTY_FAST)
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}
