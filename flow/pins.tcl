# M5 tracks taken by supply straps
set block [ord::get_db_block]
set pitch 0.048
set keepout {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend keepout [list [expr {[ord::dbu_to_microns [$box xMin]] - 0.1}] [expr {[ord::dbu_to_microns [$box xMax]] + 0.1}]]
      }
    }
  }
}

# free tracks between from and to
proc free_tracks {from to} {
  global pitch keepout
  set tracks {}
  for {set x [expr {ceil(($from - 0.012) / $pitch) * $pitch + 0.012}]} {$x < $to} {set x [expr {$x + $pitch}]} {
    set free 1
    foreach span $keepout {
      if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $x
    }
  }
  return $tracks
}

# ports spread evenly over the free tracks, west to east
proc place_group {ports from to} {
  set tracks [free_tracks $from $to]
  set step [expr {double([llength $tracks]) / [llength $ports]}]
  if {$step < 2} {
    error "[llength $ports] pins do not fit between $from and $to um"
  }
  set index [expr {$step / 2}]
  foreach port $ports {
    place_pin -pin_name $port -layer M5 -location [list [lindex $tracks [expr {int($index)}]] 0.2] \
      -pin_size {0.024 0.4} -force_to_die_boundary
    set index [expr {$index + $step}]
  }
}

# bus bits, highest first
proc bus {name high {low 0}} {
  set bits {}
  for {set i $high} {$i >= $low} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
