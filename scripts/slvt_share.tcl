source flow/load.tcl

set block [ord::get_db_block]
set most 35.0

# logic cells by threshold, without taps, fill, decap and macros
set cells 0
set slvt 0
set by_vt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    continue
  }
  incr cells
  dict incr by_vt $vt
  if {$vt eq "SL"} {
    incr slvt
  }
}

if {$cells == 0} {
  error "no logic cells in $level"
}
dict for {vt count} $by_vt {
  puts [format "%-3s %7d cells, %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "%s: %d cells, %d SLVT, %.1f%% (at most %.0f%%)" $level $cells $slvt $share $most]
puts [expr {$share <= $most ? "SLVT SHARE PASS" : "SLVT SHARE FAIL"}]
