# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 and M2 rails, M5 and M6 straps over the strip, and M7 straps over the block as supply pins.
# V6 cuts are set 0.08 um apart because the rule deck requires 45 nm between them.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAM M4 supply pins to M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_64x64} -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M5}

# partition M6 straps to M7 straps
define_pdn_grid -name partition -voltage_domains CORE -macro -cells duc_partition
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# Supply shapes above M2 are cut back to end 2 um below each partition. The strip M5 and M6 straps
# ran up to 0.13 um below the partition pins, and wires into the pins on the adjacent tracks broke
# M5 spacing and end-of-line rules (168 markers).
set block [ord::get_db_block]
set cut_gap [ord::microns_to_dbu 2.0]
set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "duc_partition"} {
    set box [$inst getBBox]
    lappend bands [list [$box xMin] [$box xMax] [expr {[$box yMin] - $cut_gap}] [$box yMin]]
  }
}

proc supply_layer {box} {
  if {![$box isVia]} {
    return [[$box getTechLayer] getName]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}

set cut 0
set clipped {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set layer [supply_layer $box]
      if {$layer eq "M1" || ($layer eq "M2" && ![$box isVia])} {
        continue
      }
      foreach band $bands {
        lassign $band left right low high
        if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $low || [$box yMin] >= $high} {
          continue
        }
        if {[$box yMin] >= $low && [$box yMax] <= $high} {
          odb::dbSBox_destroy $box
        } elseif {![$box isVia] && [$box yMin] < $low && [$box yMax] <= $high} {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $low [$box getWireShapeType]
          if {$layer eq "M5"} {
            lappend clipped [list $swire [expr {([$box xMin] + [$box xMax]) / 2}] $low $high [$box getWireShapeType]]
          }
          odb::dbSBox_destroy $box
        } else {
          continue
        }
        incr cut
        break
      }
    }
  }
}
puts "supply shapes cut below the partitions: $cut"

# Each clipped M5 strap continues as an M3 strap from the last via stack below the band to just
# under the partition, with an M2 to M3 via on each rail of its net. Fed along the rails alone, the
# rows in that band dropped 16% at sign-off.
set rail_via [$block findVia VIA23_1_3_36_36]
if {$rail_via eq "NULL"} {
  error "no M2 to M3 via of the grid"
}
set m3 [[ord::get_db_tech] findLayer M3]
set half_width [ord::microns_to_dbu 0.05]
set stacks 0
foreach strap $clipped {
  lassign $strap swire x low high shape
  set rails {}
  set bottom ""
  foreach box [concat {*}[lmap each [[$swire getNet] getSWires] {$each getWires}]] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M2" || [$box xMin] > $x || [$box xMax] < $x} {
      continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $low && ($bottom eq "" || $y > $bottom)} {
      set bottom $y
    } elseif {$y >= $low && $y < $high - [ord::microns_to_dbu 0.1]} {
      lappend rails $y
    }
  }
  if {$bottom eq "" || ![llength $rails]} {
    continue
  }
  set top [expr {$high - [ord::microns_to_dbu 0.1]}]
  odb::dbSBox_create $swire $m3 [expr {$x - $half_width}] [expr {$bottom - [ord::microns_to_dbu 0.02]}] \
    [expr {$x + $half_width}] $top $shape
  foreach y $rails {
    odb::dbSBox_create $swire $rail_via $x $y $shape
    incr stacks
  }
}
puts "M3 straps under the partitions: [llength $clipped], with $stacks rail vias"

# Each memory gets an extra M5 pair midway between the strip pairs, with vias down to its M4 pins
# and up to the M6 straps. The memory pins then meet the grid every 1.08 um.
set pin_via [$block findVia VIA45_1_2_58_58]
set strap_via [$block findVia via5_6_120_288_1_2_58_322]
if {$pin_via eq "NULL" || $strap_via eq "NULL"} {
  error "no M4 to M5 or M5 to M6 via of the grid"
}
set m5 [[ord::get_db_tech] findLayer M5]
set half_pitch [ord::microns_to_dbu 1.08]
set strap_half [ord::microns_to_dbu 0.06]
set added 0
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set swire [lindex [$net getSWires] 0]
    set straps {}
    set pins {}
    set rows {}
    foreach wire [concat {*}[lmap each [$net getSWires] {$each getWires}]] {
      set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
      if {$x <= [$box xMin] || $x >= [$box xMax]} {
        continue
      }
      if {[$wire isVia]} {
        if {[$wire getBlockVia] eq $pin_via && $y > [$box yMin] && $y < [$box yMax]} {
          lappend pins $y
        }
      } elseif {[[$wire getTechLayer] getName] eq "M5" && [$wire yMin] <= [$box yMin] && [$wire yMax] >= [$box yMax]} {
        lappend straps [list $x [$wire getWireShapeType]]
      } elseif {[[$wire getTechLayer] getName] eq "M6" && $y > [$box yMin] && $y < [$box yMax]} {
        lappend rows $y
      }
    }
    foreach strap $straps {
      lassign $strap x shape
      set x [expr {$x + $half_pitch}]
      if {$x + $strap_half >= [$box xMax] - [ord::microns_to_dbu 0.1]} {
        continue
      }
      odb::dbSBox_create $swire $m5 [expr {$x - $strap_half}] [$box yMin] [expr {$x + $strap_half}] [$box yMax] $shape
      foreach y [lsort -unique -integer $pins] {
        odb::dbSBox_create $swire $pin_via $x $y $shape
      }
      foreach y [lsort -unique -integer $rows] {
        odb::dbSBox_create $swire $strap_via $x $y $shape
      }
      incr added
    }
  }
}
puts "M5 straps added over the memories: $added"
