source flow/load.tcl

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

# outline from the partition: W = 4 Wp + 40 and H = Hp + 60, with 10 um channels and 5 um margins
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

# Partitions in a row above the strip, all R0. Each stands on the M5 track grid, so that its pins
# meet the top's tracks, and on a row boundary.
set part_y [expr {$margin + round((55 - $margin) / 0.27) * 0.27}]
set part_x {}
for {set k 0} {$k < 4} {incr k} {
  set x [expr {round((5 + $k * ($part_width + 10)) / 0.048) * 0.048}]
  lappend part_x $x
  place_macro -macro_name u_part$k -location [list $x $part_y] -orientation R0 -exact
  [$block findInst u_part$k] setPlacementStatus FIRM
}

# The strip holds the top's logic. Under each partition stand its ramp SRAM with the lane gain
# registers, the send registers under the partition's control pins in its east third, and the first
# sum stage; the centre holds the scheduler, queue, AXI4-Lite, clocks, adder, equalizer, overrange
# and outputs, with the capture SRAMs beside the ramp SRAMs of u_part1 and u_part2. The ramp SRAMs
# of u_part0 and u_part3 stand under their partitions' middle thirds, between the link feed-through
# and the control pins, and face the centre, where their players' logic is drawn.
set center [expr {$width / 2}]
set center_half [expr {0.17 * $width}]
set sram_y [expr {$margin + 2 * 0.27}]
set sram_width 16.72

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

# each SRAM turns its M4 pins towards the logic it serves: R0 faces west, MY east
proc place_sram {inst x orient} {
  global sram_y
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set ramps [lmap k {0 1 2 3} {find_macro "u_ramp$k.*" fakeram_256x64}]
set captures [find_macro "u_capture.*" fakeram_256x64]
set queue [find_macro "u_queue.*" fakeregfile_64x64]

# The ramp SRAMs of u_part1 and u_part2 face the centre, where their players' logic and their
# partitions' control pins are. A column of 17 um between each and its capture SRAM holds the lane
# gain registers, and the capture SRAMs face the centre too.
set west_edge [expr {$center - $center_half}]
set east_edge [expr {$center + $center_half}]
set column 17
place_sram [lindex $ramps 0] [expr {[lindex $part_x 0] + $part_width / 3 + 1}] MY
place_sram [lindex $ramps 1] [expr {$west_edge - $column - $sram_width}] MY
place_sram [lindex $captures 0] $west_edge MY
place_sram [lindex $captures 1] [expr {$east_edge - $sram_width}] R0
place_sram [lindex $ramps 2] [expr {$east_edge + $column}] R0
place_sram [lindex $ramps 3] [expr {[lindex $part_x 3] + 2 * $part_width / 3 - 1 - $sram_width}] R0

# the queue between the AXI4-Lite slave and the scheduler, west of the clock root, at the strip's top
place_macro -macro_name [$queue getName] -location [list [expr {$center - 24}] [expr {45 - 1 - 28}]] -orientation R0
$queue setPlacementStatus FIRM

# Rows keep 1 um from every macro. Logic stays in the strip and the channel above it: rows in the
# side channels and margins beside and above the partitions are removed, since those carry supply
# straps only, and so are pieces under 14 um, which would get no tap.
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

# Along each SRAM's pin edge a band of 4 um is kept free by the placer but open to repair, for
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

# clock root: the cfg_clk divider and its test-mode mux beside the core_clk pin
set mux [$block findInst u_clocks.u_cfg_mux.u_mux]
fix_near $mux [expr {$center + 1}] 3
foreach register [get_cells -quiet [get_fanin -to [get_pins u_clocks.u_cfg_mux.u_mux/A1] -startpoints_only -only_cells]] {
  fix_near [$block findInst [get_full_name $register]] [expr {$center + 1}] 3.5
}

# Block pins on the south edge in the order of the port list: link 0 under u_part0, link 1 under
# u_part1, the centre group around core_clk at the middle of the edge, then link 2 under u_part2
# and link 3 under u_part3. Links 0, 1 and 3 stand right below their partitions' ingest pins. The
# middle of the edge lies only 5 um west of u_part2, so the centre group's east part takes what it
# needs, about 0.13 um a pin, and link 2 follows it, a few um east of its partition's ingest pins.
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

set third [expr {$part_width / 3}]
set clock_x [lindex [free_tracks [expr {$center - 0.5}] [expr {$center + 0.5}]] 0]
set after_end [expr {max([lindex $part_x 2], $clock_x + 1 + 0.13 * [llength $after])}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0.2] -pin_size {0.024 0.4} -force_to_die_boundary
place_group $group_0 [expr {[lindex $part_x 0] + 1}] [expr {[lindex $part_x 0] + $third - 1}]
place_group $group_1 [expr {[lindex $part_x 1] + 1}] [expr {[lindex $part_x 1] + $third - 1}]
place_group $before [expr {[lindex $part_x 1] + $third + 1}] [expr {$clock_x - 1}]
place_group $after [expr {$clock_x + 1}] $after_end
place_group $group_2 [expr {$after_end + 1}] [expr {$after_end + $third - 1}]
place_group $group_3 [expr {[lindex $part_x 3] + 1}] [expr {[lindex $part_x 3] + $third - 1}]

# cell area of each unit, for the record of the strip's densities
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
