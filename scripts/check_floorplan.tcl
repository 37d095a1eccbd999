read_db $::env(IN_DB)

set level $::env(LEVEL)
set block [ord::get_db_block]
set failures 0
proc um {dbu} { ord::dbu_to_microns $dbu }

proc result {name pass detail} {
  global failures
  if {$pass} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc near {a b tolerance} {
  expr {abs($a - $b) <= $tolerance}
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# cells, macros and partitions
set cell_area 0.0
set macro_area 0.0
set cells {}
set srams {}
set partitions {}
set slvt 0
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[string match fake* [$master getName]]} {
      lappend srams $inst
    } else {
      lappend partitions $inst
    }
    continue
  }
  # decap and fill are not design cells
  if {[$master getType] ne "CORE" || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  lappend cells $inst
  incr logic
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# all cells placed
set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result placed [expr {$unplaced == 0}] "$unplaced of [llength $cells] cells unplaced"

# utilization
if {$level eq "duc_partition"} {
  set utilization [expr {$cell_area / $core_area}]
  result utilization [expr {$utilization >= 0.675 && $utilization <= 0.685}] \
    "[format %.2f [expr {100 * $utilization}]]% of the core, wanted 67.5 to 68.5%"
} else {
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [um [$box dx]] * [um [$box dy]]}]
  }
  set utilization [expr {$cell_area / $rows}]
  result utilization [expr {$utilization <= 0.70}] "[format %.1f [expr {100 * $utilization}]]% of the rows in the strip and channel, at most 70%"
}

# threshold mix
set share [expr {double($slvt) / $logic}]
result slvt_share [expr {$share <= 0.35}] "[format %.1f [expr {100 * $share}]]% SLVT cells, at most 35%"

# outline
if {$level eq "duc_partition"} {
  set expected [expr {2 * $die_width - 40}]
  result outline [near $die_height $expected 0.6] "[format %.3f $die_width] x [format %.3f $die_height] um, height 2 W - 40 = [format %.3f $expected]"
} else {
  result outline [near [expr {$die_width / $die_height}] 2.0 0.01] "[format %.3f $die_width] x [format %.3f $die_height] um, 2:1 with the long side south"
}

# pins on the south edge, M5 in a partition, M5 or M7 at the top
set stray {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set allowed [expr {$level eq "duc_partition" ? {M5} : {M5 M7}}]
      if {[$box yMin] != [$die yMin] || $layer ni $allowed} {
        lappend stray "[$bterm getName] on $layer at [um [$box xMin]] [um [$box yMin]]"
      }
    }
  }
}
result pin_side [expr {[llength $stray] == 0}] "[llength $stray] pins off the south edge or its layer [lrange $stray 0 4]"

proc pin_x {name} {
  global block
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  expr {([um [$box xMin]] + [um [$box xMax]]) / 2}
}

proc group_span {pattern} {
  global block
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend xs [pin_x [$bterm getName]]
    }
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

if {$level eq "duc_partition"} {
  set third [expr {$die_width / 3}]
  lassign [group_span ing*] low high
  result pins_ingest [expr {$high <= $third}] "ingest pins from [format %.1f $low] to [format %.1f $high] um, in the west third"
  set clock [pin_x core_clk]
  result pins_clock [near $clock [expr {$die_width / 2}] 1.0] "core_clk at [format %.2f $clock] um, the centre is [format %.2f [expr {$die_width / 2}]]"
  lassign [group_span sum_*] low high
  result pins_sum [expr {$low >= $third && $high <= 2 * $third}] "partial sums from [format %.1f $low] to [format %.1f $high] um, beside core_clk"
  set east 1
  foreach pattern {core_rst_n gain* carrier_en* nco_sync* sample_tick cfg_* test_mode scan_*} {
    lassign [group_span $pattern] low high
    if {$low < 2 * $third} {
      set east 0
    }
  }
  result pins_control [expr {$east}] "control, configuration and test pins in the east third"
}

# supply pins and routing layers
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set top_layer [expr {$level eq "sardana_duc" ? "M7" : "M6"}]
result supply_pins [expr {[dict keys $supply_layers] eq $top_layer}] "supply pins on [dict keys $supply_layers], wanted $top_layer"
set highest 0
set tech [ord::get_db_tech]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
set limit [[$tech findLayer $top_layer] getRoutingLevel]
result grid_layers [expr {$highest == $limit}] "supply grid up to routing level $highest, the level's top is $top_layer ($limit)"
set max_layer [$block getMaxRoutingLayer]
result routing_layers [expr {$max_layer <= $limit && $max_layer > 0}] "routing up to level $max_layer, at most $top_layer"

# region boxes inside the core
set outside {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside [$region getName]
    }
  }
}
result regions_inside [expr {[llength $outside] == 0}] "[llength [$block getRegions]] regions, outside the core: [join $outside { }]"

# carrier cells in their quadrants above the strip, gates at the centre
if {$level eq "duc_partition"} {
  foreach region [$block getRegions] {
    if {![regexp {^carrier(\d+)$} [$region getName] -> lane]} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    set inside 0
    set members 0
    foreach inst $cells {
      if {[string match "g_lane?$lane?.u_carrier.*" [string map {\\ {}} [$inst getName]]]} {
        incr members
        set location [$inst getBBox]
        set x [expr {([$location xMin] + [$location xMax]) / 2}]
        set y [expr {([$location yMin] + [$location yMax]) / 2}]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          incr inside
        }
      }
    }
    set share [expr {$members ? double($inside) / $members : 0}]
    result region_$lane [expr {$share >= 0.95}] "[format %.1f [expr {100 * $share}]]% of $members cells of carrier $lane in its region"
    set gate [$block findInst "g_lane\[$lane\].u_gate.u_icg"]
    set gate_box [$gate getBBox]
    set dx [expr {abs(([$gate_box xMin] + [$gate_box xMax]) - ([$box xMin] + [$box xMax])) / 2}]
    set dy [expr {abs(([$gate_box yMin] + [$gate_box yMax]) - ([$box yMin] + [$box yMax])) / 2}]
    result gate_$lane [expr {[um $dx] < 3 && [um $dy] < 1}] "clock gate [format %.2f [um $dx]] um and [format %.2f [um $dy]] um from the region's centre"
  }
}

# SRAMs in R0 or MY with pins towards their logic (clock and other wide nets aside), and partitions
# in R0 in a row
foreach sram $srams {
  set orient [$sram getOrient]
  set box [$sram getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set sum 0.0
  set count 0
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $sram} {
        set sum [expr {$sum + [[[$other getInst] getBBox] xMin]}]
        incr count
      }
    }
  }
  set logic_x [expr {$count ? round($sum / $count) : $center}]
  set facing [expr {($orient eq "R0" && $logic_x < $center) || ($orient eq "MY" && $logic_x > $center)}]
  result sram_[$sram getName] [expr {$orient in {R0 MY} && $facing}] "$orient, its logic at [format %.1f [um $logic_x]] um against its centre [format %.1f [um $center]] um"

  # no cell inside the halo
  set halo [expr {[ord::microns_to_dbu 1.0]}]
  set intruders 0
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
  result halo_[$sram getName] [expr {$intruders == 0}] "$intruders cells within 1 um of it"
}

if {[llength $partitions]} {
  set xs {}
  set ok 1
  foreach partition $partitions {
    if {[$partition getOrient] ne "R0"} {
      set ok 0
    }
    set box [$partition getBBox]
    lappend xs [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
  }
  set xs [lsort -real -index 0 $xs]
  set gaps [list [lindex $xs 0 0]]
  for {set i 1} {$i < [llength $xs]} {incr i} {
    lappend gaps [expr {[lindex $xs $i 0] - [lindex $xs [expr {$i - 1}] 1]}]
  }
  lappend gaps [expr {$die_width - [lindex $xs end 1]}] [expr {$die_height - [lindex $xs 0 3]}] [expr {[lindex $xs 0 2] - 45}]
  set widest [tcl::mathfunc::max {*}$gaps]
  result partitions [expr {$ok && [llength $partitions] == 4}] "[llength $partitions] partitions, all R0"
  result channels [expr {$widest <= 12.0}] "channels and margins [lmap gap $gaps {format %.2f $gap}] um, at most 12"
}

# scan chains from scan_in through SI and QN to scan_out, covering all scan flops
set chained {}
set chain_count [expr {$level eq "sardana_duc" ? 16 : 4}]
# uninverted nets of the scan_en buffer tree
set enable_nets {}
set bterm [$block findBTerm scan_en]
set pending {}
if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
  lappend pending [list [$bterm getNet] 0]
}
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net inverted
  if {!$inverted} {
    dict set enable_nets [$net getName] 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
        }
      }
    }
  }
}

# AND gate passing a chain while scan_en is high
proc enable_gate {inst} {
  global enable_nets
  if {![regexp {^AND2} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $enable_nets [[$iterm getNet] getName]]} {
      return 1
    }
  }
  return 0
}

# net loads through repair buffers, inverters and scan_en gates
proc loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]] || [enable_gate $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set reached 0
  set guard 0
  while {$net ne "NULL" && $guard < 100000} {
    incr guard
    set next "NULL"
    foreach load [loads $net] {
      if {[$load getTypeName] eq "dbBTerm"} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set reached 1
        }
        continue
      }
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      if {$pin eq "SI"} {
        dict set chained [$inst getName] $chain
        incr length
        set last [$inst getName]
        set next [[$inst findITerm QN] getNet]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        regexp {\[(\d+)\]} $pin -> index
        set next [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
    }
    set net $next
  }
  set synchronizer [regexp {\.stage\\?\[0\\?\]} $last]
  result chain_$chain [expr {$reached && $length > 0 && !$synchronizer}] \
    "$length flops to scan_out\[$chain\], ends on $last"
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
result chains_cover [expr {[dict size $chained] == $scan_flops}] "[dict size $chained] of $scan_flops scan flops on a chain"

# scan_en through a buffer tree
set fanout [llength [[[$block findBTerm scan_en] getNet] getITerms]]
result scan_enable_tree [expr {$fanout <= 64}] "scan_en port drives $fanout pins"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures checks failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
