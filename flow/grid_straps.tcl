set out $::env(OUT)
set_thread_count $::env(THREADS)
read_db $::env(IN_DB)

set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set via [$block findVia via6_7_544_288_3_7_80_80]
if {$via eq "NULL"} {
  error "no M6 to M7 via of the grid"
}
set via_box [$via getBBox]
set via_dx [expr {([$via_box xMin] + [$via_box xMax]) / 2}]
set via_dy [expr {([$via_box yMin] + [$via_box yMax]) / 2}]

# Over each partition, two more M7 straps of each net between every pair of the block's straps,
# so that a net's straps stand 3.6 um apart there. They start 1.5 um above the partition's lower
# edge, clear of the wires that come up to its pins, and end with the block's straps.
set offsets [lmap um {3.6 7.2} {ord::microns_to_dbu $um}]
set half_width [ord::microns_to_dbu 0.272]
set pin_margin [ord::microns_to_dbu 0.1]
set start_gap [ord::microns_to_dbu 1.5]
set tall [ord::microns_to_dbu 150]

proc block_straps {net} {
  global m7 tall
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7 || [$box getDY] < $tall} {
        continue
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
    }
  }
  return [lsort -integer -index 0 -unique $straps]
}

# supply pin shapes of a partition instance on M6, by net
proc partition_pins {inst name} {
  set transform [$inst getTransform]
  set boxes {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] ne $name} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M6"} {
          continue
        }
        set rect [$geometry getBox]
        $transform apply $rect
        lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $boxes
}

set partitions [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "duc_partition" ? $inst : [continue]}
}]
set added_straps 0
set added_vias 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  set pin [lindex [[$net get1stBTerm] getBPins] 0]
  set straps [block_straps $net]
  if {[llength $straps] < 2} {
    error "no M7 straps of $name"
  }
  set top [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 1}]]
  foreach inst $partitions {
    set box [$inst getBBox]
    set pins [partition_pins $inst $name]
    if {![llength $pins]} {
      error "no M6 pins of $name on [$inst getName]"
    }
    set left [tcl::mathfunc::min {*}[lmap shape $pins {lindex $shape 0}]]
    set right [tcl::mathfunc::max {*}[lmap shape $pins {lindex $shape 2}]]
    foreach strap [lrange $straps 0 end-1] {
      foreach offset $offsets {
        set x [expr {[lindex $strap 0] + $offset}]
        if {$x - $half_width < $left + $pin_margin || $x + $half_width > $right - $pin_margin} {
          continue
        }
        set low [expr {[$box yMin] + $start_gap}]
        odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] $low [expr {$x + $half_width}] $top STRIPE
        odb::dbBox_create $pin $m7 [expr {$x - $half_width}] $low [expr {$x + $half_width}] $top
        incr added_straps
        foreach shape $pins {
          lassign $shape x0 y0 x1 y1
          if {$x0 > $x - $half_width || $x1 < $x + $half_width || $y0 < $low} {
            continue
          }
          odb::dbSBox_create $swire $via [expr {$x - $via_dx}] [expr {($y0 + $y1) / 2 - $via_dy}] STRIPE
          incr added_vias
        }
      }
    }
  }
}
puts "grid straps: $added_straps M7 straps and $added_vias M6 to M7 via arrays over [llength $partitions] partitions"

# Decap in place of filler, the widest cell first, wherever a run of filler sites holds one. The
# sites left over get filler again. These cells have no signal pin, so no wire changes.
set db [ord::get_db]
set decaps [lmap size {10 6 4 2 1} {$db findMaster DECAPx${size}_ASAP7_75t_R}]
set fillers [lmap name {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} {$db findMaster $name}]
set smallest [[lindex $decaps end] getWidth]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

set rows [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
}

proc place_cell {master name x y orient} {
  set cell [odb::dbInst_create [ord::get_db_block] $master $name]
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus FIRM
  return $cell
}

# supply pins join the special nets as the grid stage's own connections do
proc supply_pins {cell} {
  global vdd vss
  foreach {pin net} [list VDD $vdd VSS $vss] {
    set iterm [$cell findITerm $pin]
    $iterm connect $net
    $iterm setSpecial
  }
}

set removed 0
set placed 0
set refilled 0
dict for {y cells} $rows {
  set runs {}
  set run {}
  foreach cell [lsort -integer -index 0 $cells] {
    if {[llength $run] && [lindex $cell 0] != [lindex $run end 1]} {
      lappend runs $run
      set run {}
    }
    lappend run $cell
  }
  lappend runs $run
  foreach run $runs {
    set left [lindex $run 0 0]
    set right [lindex $run end 1]
    if {$right - $left < $smallest} {
      continue
    }
    set orient [[lindex $run 0 2] getOrient]
    foreach cell $run {
      odb::dbInst_destroy [lindex $cell 2]
      incr removed
    }
    foreach master $decaps {
      while {$right - $left >= [$master getWidth]} {
        set cell [place_cell $master DECAP_GRID_$placed $left $y $orient]
        supply_pins $cell
        set left [expr {$left + [$master getWidth]}]
        incr placed
      }
    }
    foreach master $fillers {
      while {$right - $left >= [$master getWidth]} {
        supply_pins [place_cell $master FILLER_GRID_$refilled $left $y $orient]
        set left [expr {$left + [$master getWidth]}]
        incr refilled
      }
    }
  }
}
puts "grid decap: $placed decap cells and $refilled filler cells in place of $removed filler cells"

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAPx*_ASAP7_75t_*} $out/final.v
