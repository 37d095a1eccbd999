set block [ord::get_db_block]
set db [ord::get_db]
set site_width [ord::microns_to_dbu 0.054]
set bin [ord::microns_to_dbu 10]

# decap cells, widest first, in sites and fF at 0.103 fF a fin (INVx1 input, 0.62 fF on 6 fins)
set decap_cells {
  DECAPx10_ASAP7_75t_R 22 6.20
  DECAPx6_ASAP7_75t_R 14 3.72
  DECAPx4_ASAP7_75t_R 10 2.48
  DECAPx2_ASAP7_75t_R 6 1.24
  DECAPx1_ASAP7_75t_R 4 0.62
}

# Decap is typed as a plain core cell until the final stage because the legalizer takes spacer cells
# for fill and stops the repair rounds (DPL-0002). As a core cell it may be moved aside by repair.
foreach {cell width value} $decap_cells {
  [$db findMaster $cell] setType CORE
}

# activity weight, highest for clock cells, which switch twice a cycle
set heat [dict create]
set taken [dict create]
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set master [$inst getMaster]
  set weight 0
  if {[string match ICG* [$master getName]]} {
    set weight 4
  } else {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
        set weight 4
        break
      }
    }
  }
  if {$weight == 0} {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $decap_busy {
      if {[string match $pattern $name]} {
        set weight 1
        break
      }
    }
  }
  if {$weight} {
    set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
    dict incr heat $key [expr {$weight * [$master getWidth] / $site_width}]
  }

  # occupied sites by row, macros and blockages in all rows they overlap
  if {[$master isBlock]} {
    lappend obstacles $box
  } else {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}

# free gaps by row, with bin heat
set gaps {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  foreach obstacle $obstacles {
    if {[$obstacle yMin] < [$box yMax] && [$obstacle yMax] > $y} {
      lappend spans [list [$obstacle xMin] [$obstacle xMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set x [$box xMin]
  lappend spans [list [$box xMax] [$box xMax]]
  foreach span $spans {
    lassign $span left right
    set left [expr {min($left, [$box xMax])}]
    set x [expr {[$box xMin] + (($x - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    if {$left > $x} {
      set sites [expr {($left - $x) / $site_width}]
      set key [list [expr {($x + $left) / 2 / $bin}] [expr {$y / $bin}]]
      set weight [expr {[dict exists $heat $key] ? [dict get $heat $key] : 0}]
      lappend gaps [list $weight $x $y $sites [$row getOrient]]
    }
    set x [expr {max($x, $right)}]
  }
}

# Hottest bins first, each gap filled from the west end. A gap keeps 30% of its sites free, at least
# four, for buffers and resized cells from the repair on extracted wires.
set placed 0
set cap 0.0
set area 0.0
set free_sites 0
set busy_sites 0
foreach gap $gaps {
  incr free_sites [lindex $gap 3]
  if {[lindex $gap 0] > 0} {
    incr busy_sites [lindex $gap 3]
  }
}
foreach gap [lsort -integer -decreasing -index 0 $gaps] {
  lassign $gap weight x y sites orient
  if {$cap >= $decap_target || $weight == 0} {
    break
  }
  set usable [expr {$sites - max(4, int(ceil(0.3 * $sites)))}]
  foreach {cell width value} $decap_cells {
    while {$usable >= $width && $cap < $decap_target} {
      set inst [odb::dbInst_create $block [$db findMaster $cell] decap_$placed]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + $width * $site_width}]
      incr usable -$width
      incr placed
      set cap [expr {$cap + $value}]
      set area [expr {$area + $width * 0.054 * 0.27}]
    }
  }
}
global_connect
check_placement

set site_area [expr {0.054 * 0.27}]
puts [format "decap: %d cells, %.1f um2, %.1f pF of %.1f pF wanted; free area %.1f um2, %.1f um2 of it beside busy cells" \
  $placed $area [expr {$cap / 1000}] [expr {$decap_target / 1000}] [expr {$free_sites * $site_area}] \
  [expr {$busy_sites * $site_area}]]
