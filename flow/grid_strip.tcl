set out $::env(OUT)
set_thread_count $::env(THREADS)
read_db $::env(IN_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set via [$block findVia via6_7_544_288_3_7_80_80]
if {$via eq "NULL"} {
  error "no M6 to M7 via of the grid"
}
set via_box [$via getBBox]
set via_dx [expr {([$via_box xMin] + [$via_box xMax]) / 2}]
set via_dy [expr {([$via_box yMin] + [$via_box yMax]) / 2}]
set half_width [ord::microns_to_dbu [expr {$::env(STRAP_WIDTH) / 2.0}]]

# horizontal M6 straps of a net, as y, x low and x high
proc m6_rows {net} {
  global m6
  set rows {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6 || [$box getDX] <= [$box getDY]} {
        continue
      }
      lappend rows [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
    }
  }
  return $rows
}

# Straps over the SRAMs on the tracks that strip_straps.py found free, as supply pins, with an
# M6 to M7 via array wherever a strap crosses an M6 strap of its net.
set straps 0
set vias 0
set plan [open $::env(PLAN)]
while {[gets $plan line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lassign $line name x low high
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  set pin [lindex [[$net get1stBTerm] getBPins] 0]
  set x [ord::microns_to_dbu $x]
  set low [ord::microns_to_dbu $low]
  set high [ord::microns_to_dbu $high]
  odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] $low [expr {$x + $half_width}] $high STRIPE
  odb::dbBox_create $pin $m7 [expr {$x - $half_width}] $low [expr {$x + $half_width}] $high
  incr straps
  foreach row [m6_rows $net] {
    lassign $row y left right
    if {$y - $via_dy < $low || $y + $via_dy > $high || $x - $half_width < $left || $x + $half_width > $right} {
      continue
    }
    odb::dbSBox_create $swire $via [expr {$x - $via_dx}] [expr {$y - $via_dy}] STRIPE
    incr vias
  }
}
close $plan
puts "grid strip: $straps M7 straps and $vias M6 to M7 via arrays over the SRAMs"

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAPx*_ASAP7_75t_*} $out/final.v
