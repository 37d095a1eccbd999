source flow/load.tcl

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

# outline W = 4 Wp + 40 and H = Hp + 60, for 10 um channels and 5 um margins
set partition [[$block findInst u_part0] getMaster]
set part_width [um [$partition getWidth]]
set part_height [um [$partition getHeight]]
set width [expr {4 * $part_width + 40}]
set height [expr {$part_height + 60}]
set margin 1.08
puts "outline: partition [format %.3f $part_width] x [format %.3f $part_height] um, die [format %.3f $width] x [format %.3f $height] um"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
routing_layers

# Partitions in a row above the strip, all R0. Each is placed on a row boundary and on the M5 track
# grid to align its pins with the top tracks.
set part_y [expr {$margin + round((55 - $margin) / 0.27) * 0.27}]
set part_x {}
for {set k 0} {$k < 4} {incr k} {
  set x [expr {round((5 + $k * ($part_width + 10)) / 0.048) * 0.048}]
  lappend part_x $x
  place_macro -macro_name u_part$k -location [list $x $part_y] -orientation R0 -exact
  [$block findInst u_part$k] setPlacementStatus FIRM
}

# top logic strip below the partitions
set center [expr {$width / 2}]
set sram_y [expr {$margin + 2 * 0.27}]
set sram_width 16.72
set third [expr {$part_width / 3}]

proc find_macro {pattern master} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# SRAM M4 pins towards the logic served, west in R0 and east in MY
proc place_sram {inst x orient} {
  global sram_y
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set ramps [lmap k {0 1 2 3} {find_macro "u_ramp$k.*" fakeram_256x64}]
set captures [find_macro "u_capture.*" fakeram_256x64]
set queue [find_macro "u_queue.*" fakeregfile_64x64]

# An SRAM blocks M2 to M4 over 42 um of the 44 um strip, which leaves only M6 and the channel above
# to carry wires along the strip past it. The SRAMs are therefore placed at the strip ends, where
# few wires cross, and the middle is left to the equalizer with its coefficient registers, the adder
# and the scheduler. At the west end the capture banks face a column for the capture logic, u_ramp0
# stands back to back with bank 1, and u_ramp1 follows after a column for the u_ramp0 player. At the
# east end u_ramp3 is placed at the core edge and u_ramp2 one column west of it.
set capture_column 17
set player_column 24
set west $margin
set east [expr {[um [[$block getCoreArea] xMax]] - $sram_width}]
place_sram [lindex $captures 0] $west MY
place_sram [lindex $captures 1] [expr {$west + $sram_width + $capture_column}] R0
place_sram [lindex $ramps 0] [expr {$west + 2 * $sram_width + $capture_column + 2}] MY
place_sram [lindex $ramps 1] [expr {$west + 3 * $sram_width + $capture_column + 2 + $player_column}] MY
place_sram [lindex $ramps 3] $east R0
place_sram [lindex $ramps 2] [expr {$east - $player_column - $sram_width}] R0

# The queue faces east to the scheduler, which takes the 90 um west of u_ramp2 at about 40%. It is
# placed at the bottom of the strip to keep the channel above it open.
set scheduler_span 90
set queue_x [expr {$east - $player_column - $sram_width - 5 - $scheduler_span - 1 - 8.36}]
place_macro -macro_name [$queue getName] -location [list $queue_x $sram_y] -orientation MY
$queue setPlacementStatus FIRM

# Rows keep 1 um from the macros, and logic stays in the strip and the channel above it. Rows in the
# side channels and margins beside and above the partitions are removed because those carry only
# supply straps. Row pieces under 14 um are removed too since they would get no tap.
cut_rows -halo_width_x 1 -halo_width_y 1 -row_min_width 14
foreach row [$block getRows] {
  if {[um [[$row getBBox] yMin]] >= $part_y} {
    odb::dbRow_destroy $row
  }
}

# well taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1 -halo_width_y 1

source flow/grid_top.tcl

# A soft blockage of 4 um along each SRAM pin edge keeps the placer out and leaves room for repair,
# about five hold buffers an input.
foreach sram [concat $ramps $captures $queue] {
  set box [$sram getBBox]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  if {[$sram getOrient] eq "R0"} {
    set x1 [expr {[um [$box xMin]] - 1}]
    set x0 [expr {$x1 - 4}]
  } else {
    set x0 [expr {[um [$box xMax]] + 1}]
    set x1 [expr {$x0 + 4}]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

# fences for global placement
proc fence {name box members} {
  global block
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "region $name: [format {%.2f %.2f %.2f %.2f} {*}$box], [llength $members] cells"
}

proc registers_of {partition} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp "^u_ramp$partition\\.(gain|carrier_en|nco_sync)\\\[" $name]
        || [regexp "^u_regs\\.(part_cfg_sel|part_cfg_write|partition_data)\\\[$partition\\\]" $name]
        || ([regexp {^u_regs\.part_cfg_addr\[(\d+)\]} $name -> bit] && $bit / 8 == $partition)
        || ([regexp {^u_regs\.part_cfg_wdata\[(\d+)\]} $name -> bit] && $bit / 32 == $partition)} {
      lappend found $inst
    }
  }
  return $found
}

proc cells_matching {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

# send, configuration and first sum registers in the top rows under the partition pins
set top_row [expr {$part_y - 3.24}]
for {set k 0} {$k < 4} {incr k} {
  set x [lindex $part_x $k]
  fence control$k [list [expr {$x + 2 * $third}] $top_row [expr {$x + $part_width}] $part_y] [registers_of $k]
  fence sum$k [list [expr {$x + $third}] [expr {$part_y - 1.62}] [expr {$x + 2 * $third}] $part_y] \
    [cells_matching "^u_sum\\.near_\[iq\]\\\[$k\\\]"]
}

# players of u_ramp0 and u_ramp3 in the columns beside their SRAMs
set ramp_box [lmap sram $ramps {$sram getBBox}]
fence ramp0 [list [expr {[um [[lindex $ramp_box 0] xMax]] + 1}] $margin [expr {[um [[lindex $ramp_box 1] xMin]] - 1}] 45] \
  [cells_matching {^u_ramp0\.}]
fence ramp3 [list [expr {[um [[lindex $ramp_box 2] xMax]] + 1}] $margin [expr {[um [[lindex $ramp_box 3] xMin]] - 1}] 45] \
  [cells_matching {^u_ramp3\.}]

# cfg_clk divider and test-mode mux beside the core_clk pin
set mux [$block findInst u_clocks.u_cfg_mux.u_mux]
fix_near $mux [expr {$center + 1}] 3
foreach register [get_cells -quiet [get_fanin -to [get_pins u_clocks.u_cfg_mux.u_mux/A1] -startpoints_only -only_cells]] {
  fix_near [$block findInst [get_full_name $register]] [expr {$center + 1}] 3.5
}

# Spare groups for metal-only changes, in two rows across the strip below the fenced top rows. Each
# space between macros, 2 um clear of them, takes one group per 30 um or part of it, spread evenly
# to give the capture and player columns a group each. The gates and tie cells are marked
# do-not-touch. The flop is left free because a do-not-touch flop stops the tree builder. It is
# clocked by core_clk to be reached by the tree, and its QN is left open.
set spare_cells {
  TIELOx1 {} INVx2 {A} INVx2 {A} NAND2x1 {A B} NAND2x1 {A B} NOR2x1 {A B} NOR2x1 {A B}
  AOI22x1 {A1 A2 B1 B2} AO22x1 {A1 A2 B1 B2} DFFHQNx1 {D} TIEHIx1 {}
}
set spare_pitch 30
set spare_width 5
set strip_low [expr {$margin + 2.16}]
set strip_high [expr {$top_row - 2.16}]
set macro_boxes [lmap inst [concat $ramps $captures $queue] {$inst getBBox}]
set db [ord::get_db]
set clock_net [$block findNet core_clk]
set spare_groups 0
foreach row_y [list [expr {$strip_low + ($strip_high - $strip_low) / 3}] [expr {$strip_low + 2 * ($strip_high - $strip_low) / 3}]] {
  set row_y [expr {round($row_y / 0.27) * 0.27}]
  set spans {}
  foreach box $macro_boxes {
    if {[um [$box yMin]] < $row_y + 0.27 && [um [$box yMax]] > $row_y} {
      lappend spans [list [expr {[um [$box xMin]] - 2}] [expr {[um [$box xMax]] + 2}]]
    }
  }
  lappend spans [list [expr {$width - $margin - 2}] $width]
  set start [expr {$margin + 2}]
  set points {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span left right
    set space [expr {$left - $start}]
    if {$space >= $spare_width + 1} {
      set count [expr {max(1, int(round($space / $spare_pitch)))}]
      for {set k 0} {$k < $count} {incr k} {
        lappend points [expr {$start + ($k + 0.5) * $space / $count - $spare_width / 2.0}]
      }
    }
    set start [expr {max($start, $right)}]
  }

  foreach x $points {
    set low [odb::dbNet_create $block spare_${spare_groups}_low]
    set next $x
    set index 0
    foreach {cell inputs} $spare_cells {
      set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] spare_${spare_groups}_$index]
      fix_near $inst $next $row_y
      set next [um [[$inst getBBox] xMax]]
      foreach pin $inputs {
        [$inst findITerm $pin] connect $low
      }
      if {$cell eq "TIELOx1"} {
        [$inst findITerm L] connect $low
      }
      if {$cell eq "DFFHQNx1"} {
        [$inst findITerm CLK] connect $clock_net
      } else {
        $inst setDoNotTouch 1
      }
      incr index
    }
    $low setDoNotTouch 1
    incr spare_groups
  }
}
global_connect
puts "spares: $spare_groups groups of [expr {[llength $spare_cells] / 2}] cells at a pitch of $spare_pitch um"

# Block pins go on the south edge in port list order. Link 0 is under u_part0, link 1 under u_part1,
# the centre group around core_clk at the middle of the edge, then link 2 under u_part2 and link 3
# under u_part3. Links 0, 1 and 3 sit directly below the partition ingest pins. The middle of the
# edge is only 5 um west of u_part2. The east part of the centre group therefore takes the space it
# needs (about 0.13 um a pin), and link 2 follows a few um east of the u_part2 ingest pins.
source flow/pins.tcl
set ports {}
set file [open rtl/sardana_duc.sv]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)} $line -> direction high low name]} {
    lappend ports [expr {$high eq "" ? $name : [bus $name $high $low]}]
  }
}
close $file
set ports [concat {*}$ports]

set before {}
set after {}
set clock_seen 0
foreach link {0 1 2 3} {
  set group_$link {}
}
foreach port $ports {
  if {[regexp {^ing(\d)_|^ing_clk(\d)$|^ing_rst_n(\d)$} $port -> a b c]} {
    lappend group_[string cat $a $b $c] $port
  } elseif {$port eq "core_clk"} {
    set clock_seen 1
  } elseif {$clock_seen} {
    lappend after $port
  } else {
    lappend before $port
  }
}

set clock_x [lindex [free_tracks [expr {$center - 0.5}] [expr {$center + 0.5}]] 0]
set after_end [expr {max([lindex $part_x 2], $clock_x + 1 + 0.13 * [llength $after])}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0.2] -pin_size {0.024 0.4} -force_to_die_boundary
place_group $group_0 [expr {[lindex $part_x 0] + 1}] [expr {[lindex $part_x 0] + $third - 1}]
place_group $group_1 [expr {[lindex $part_x 1] + 1}] [expr {[lindex $part_x 1] + $third - 1}]
place_group $before [expr {[lindex $part_x 1] + $third + 1}] [expr {$clock_x - 1}]
place_group $after [expr {$clock_x + 1}] $after_end
place_group $group_2 [expr {$after_end + 1}] [expr {$after_end + $third - 1}]
place_group $group_3 [expr {[lindex $part_x 3] + 1}] [expr {[lindex $part_x 3] + $third - 1}]

# cell area per unit, for the strip densities
foreach unit {u_ramp0 u_ramp1 u_ramp2 u_ramp3 u_scheduler u_queue u_regs u_sum u_equalizer u_overrange u_capture u_clocks} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "$unit.*" [$inst getName]] && [$master getType] eq "CORE"} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  puts "unit $unit: [format %.1f $area] um2 of cells"
}

report_stage floorplan
save_stage floorplan
