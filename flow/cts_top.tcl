source flow/corners.tcl

set block [ord::get_db_block]
set db [ord::get_db]
proc um {dbu} { ord::dbu_to_microns $dbu }

set width [um [[$block getDieArea] xMax]]
set quarter [expr {$width / 4}]
set trunk_master BUFx12f_ASAP7_75t_L

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Clock buffer between two nets, fixed on the free sites nearest to x y within four rows and outside
# the macro halos. Nearby rows are searched too because the placed strip has few free sites, and the
# first free site east of x could be 16 um away.
proc clock_buffer {name x y input output {master ""}} {
  global block db trunk_master
  if {$master eq ""} {
    set master $trunk_master
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set width [[$inst getMaster] getWidth]
  set target_x [ord::microns_to_dbu $x]
  set target_y [ord::microns_to_dbu $y]
  set reach [ord::microns_to_dbu 1.08]

  # occupied sites in nearby rows
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $target_y) <= $reach} {
      lappend rows $row
    }
  }
  set taken [dict create]
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] eq "NONE" || $other eq $inst} {
      continue
    }
    # 1 um macro halo
    set box [$other getBBox]
    set halo [expr {[[$other getMaster] isBlock] ? [ord::microns_to_dbu 1.0] : 0}]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$y1 < $target_y - $reach - 300 || $y0 > $target_y + $reach + 300} {
      continue
    }
    foreach row $rows {
      set row_box [$row getBBox]
      if {$y0 < [$row_box yMax] && $y1 > [$row_box yMin]} {
        dict lappend taken [$row getName]:[$row_box yMin]:[$row_box xMin] [list $x0 $x1]
      }
    }
  }

  # nearest gap in x and y
  set best {}
  foreach row $rows {
    set row_box [$row getBBox]
    set key [$row getName]:[$row_box yMin]:[$row_box xMin]
    set site [[$row getSite] getWidth]
    set spans [expr {[dict exists $taken $key] ? [dict get $taken $key] : {}}]
    lappend spans [list [$row_box xMax] [$row_box xMax]]
    set left [$row_box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span start end
      if {$start - $left >= $width} {
        set place [expr {min(max($target_x, $left), $start - $width)}]
        set place [expr {[$row_box xMin] + (($place - [$row_box xMin] + $site - 1) / $site) * $site}]
        if {$place + $width > $start} {
          set place [expr {$place - $site}]
        }
        if {$place >= $left} {
          set distance [expr {abs($place - $target_x) + abs([$row_box yMin] - $target_y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $place $row]
          }
        }
      }
      set left [expr {max($left, $end)}]
    }
  }
  if {$best eq ""} {
    error "no free sites near $x $y for $name"
  }
  lassign $best distance place row
  $inst setOrient [$row getOrient]
  $inst setLocation $place [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  return $inst
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [um $x] [um $y]
}

# Delay buffer placed ahead of the given buffer, which delays all branches below it alike. The new
# net is named apart from the new instance because a SPEF node of a net that has an instance name is
# read as a pin of that instance.
proc add_delay {buffer} {
  global block
  set input [[$buffer findITerm A] getNet]
  set count 0
  while {[$block findInst [$buffer getName]_delay$count] ne "NULL"} {
    incr count
  }
  set net [clock_net [$buffer getName]_delay${count}_out]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  set box [$buffer getBBox]
  clock_buffer [$buffer getName]_delay$count [um [$box xMin]] [expr {[um [$box yMin]] + 0.1}] $input $net
}

# Trunk of one clock, with a root buffer per half beside the source feeding the branch point of that
# half, and a delay buffer ahead of the net that the top tree is built on. Returns the root buffers
# and the delay buffer.
proc build_trunk {clock source_net root_x root_y rise repeat offsets} {
  global block quarter
  set top_net [clock_net ${clock}_top]
  set legs {}
  foreach iterm [$source_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "duc_partition"} {
      dict set legs [$inst getName] $iterm
    } else {
      $iterm disconnect
      $iterm connect $top_net
    }
  }
  set delay [clock_buffer ${clock}_top_buffer [expr {$root_x + 2}] $root_y $source_net $top_net]

  # Each half gets a branch point midway between its partition pins, near one quarter or three
  # quarters of the width, and a leg buffer under each pin. Driven straight from the branch point, a
  # pin saw 165 ps of slew, and one root buffer for both halves gave 110 ps at a branch point, both
  # over the 60 ps clock limit. Each half therefore has a root buffer, and the root and branch
  # buffers are BUFx24. The core_clk root buffers stand 12 um each side of the port and the branch
  # points halfway up to the pins. The cfg_clk legs are longer, and their branch points stand 60% of
  # the way up behind a repeater halfway along each feed. A repeater on core_clk would delay the
  # partitions by 17 ps, more than the skew between any two registers of the block can take (113 ps
  # of 120).
  set feed_master BUFx24_ASAP7_75t_L
  set roots {}
  foreach side {west east} offset $offsets {
    set pins_x {}
    dict for {partition iterm} $legs {
      set pin_x [lindex [location $iterm] 0]
      if {($side eq "west") == ($pin_x < 2 * $quarter)} {
        lappend pins_x $pin_x
      }
    }
    set x [expr {([tcl::mathfunc::min {*}$pins_x] + [tcl::mathfunc::max {*}$pins_x]) / 2}]
    set feed [clock_net ${clock}_${side}_trunk]
    lappend roots [clock_buffer ${clock}_${side}_root_buffer [expr {$root_x + $offset}] $root_y $source_net $feed \
      $feed_master]
    assign_ndr -ndr clock_trunk -net [$feed getName]
    set pin_y [lindex [location [lindex [dict values $legs] 0]] 1]
    set branch_y [expr {$root_y + $rise * ($pin_y - $root_y)}]
    if {$repeat} {
      set half_net [clock_net ${clock}_${side}_half]
      clock_buffer ${clock}_${side}_repeater [expr {($root_x + $x) / 2}] $branch_y $feed $half_net $feed_master
      assign_ndr -ndr clock_trunk -net [$half_net getName]
      set feed $half_net
    }
    set branch_net [clock_net ${clock}_$side]
    clock_buffer ${clock}_${side}_buffer $x $branch_y $feed $branch_net $feed_master
    assign_ndr -ndr clock_trunk -net [$branch_net getName]
    dict for {partition iterm} $legs {
      lassign [location $iterm] pin_x pin_y
      if {($side eq "west") == ($pin_x < 2 * $quarter)} {
        set leg_net [clock_net ${clock}_$partition]
        $iterm disconnect
        $iterm connect $leg_net
        clock_buffer ${clock}_${partition}_buffer $pin_x [expr {$pin_y - 4}] $branch_net $leg_net
      }
    }
  }
  puts "$clock trunk: [dict size $legs] partition pins, [llength [$top_net getITerms]] sinks of the top's tree"
  return [list $roots $delay]
}

# Trunk nets from the roots to the legs get double width and spacing. The legs keep the default rule
# because they end on the 24 nm pins.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}

proc port_location {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Synthesis names the cfg_clk mux output after the port that it drives. The net is renamed to keep
# it from merging with the port net when the netlist is written from the layout.
set mux_output [[[$block findInst u_clocks.u_cfg_mux.u_mux] findITerm Y] getNet]
if {[$mux_output getName] eq "cfg_clk_out"} {
  $mux_output rename cfg_clk_root
}

# SRAM clock pins are disconnected before the tree is built and joined to the register tree after
# it. Left connected, they would get a separate macro tree and delay from the tree builder.
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fake* $master]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match *clk [[$iterm getMTerm] getName]]} {
        lappend srams [list $iterm [$net getName]]
      }
    }
  }
}

# core_clk trunk from the port, with the cfg_clk divider and the core_clk input of the test-mode mux
# left on the port net
set mux [$block findInst u_clocks.u_cfg_mux.u_mux]
set root_sinks [list [$mux getName]]
foreach register [get_cells -quiet [get_fanin -to [get_pins u_clocks.u_cfg_mux.u_mux/A1] -startpoints_only -only_cells]] {
  lappend root_sinks [get_full_name $register]
}
set core_source [[$block findBTerm core_clk] getNet]
set cfg_source [[$mux findITerm Y] getNet]
foreach pair $srams {
  [lindex $pair 0] disconnect
}
set held {}
foreach name $root_sinks {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] eq $core_source} {
      lappend held $iterm
      $iterm disconnect
    }
  }
}

# cfg_clk trunk from the mux output, with cfg_clk_out disconnected until the tree is built
set cfg_port [$block findBTerm cfg_clk_out]
if {[$cfg_port getNet] ne $cfg_source} {
  error "cfg_clk_out is not on the mux output net [$cfg_source getName]"
}
$cfg_port disconnect

set port_x [lindex [port_location core_clk] 0]
set mux_x [lindex [location [$mux findITerm Y]] 0]
set cfg_root_name [$cfg_source getName]
set core_trunk [build_trunk core_clk $core_source [expr {$port_x - 3}] 2 0.5 0 {-9 15}]
set cfg_trunk [build_trunk cfg_clk $cfg_source [expr {$mux_x + 3}] 3 0.6 1 {-2 4}]
foreach iterm $held {
  $iterm connect $core_source
}

# a buffer on each link clock, which drives a single partition pin and would have no tree otherwise
foreach link {0 1 2 3} {
  set net [[$block findBTerm ing_clk$link] getNet]
  lassign [port_location ing_clk$link] x y
  set load [clock_net ing_clk${link}_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $load
  }
  clock_buffer ing_clk${link}_buffer $x 2 $net $load
}

# Clock wire RC is taken from M5, where the tree routes, not the platform value of 51 ohm/um.
set_wire_rc -clock -layer M5
# 75 ps for the 60 ps clock slew limit, as in the partition
build_clock_tree BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L 20 {core_clk_top cfg_clk_top} 75

# top tree root above a clock net, through buffers and inverters
set root_cache [dict create]
proc root_of {net} {
  global root_cache
  set name [$net getName]
  if {[dict exists $root_cache $name]} {
    return [dict get $root_cache $name]
  }
  set root ""
  if {$name in {core_clk_top cfg_clk_top}} {
    set root $name
  } else {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        set root [root_of [[[$iterm getInst] findITerm A] getNet]]
      }
    }
  }
  dict set root_cache $name $root
  return $root
}

# register clock pins by top tree root, as {root {x y net ...}}
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set root [root_of $net]
  if {$root ne ""} {
    lassign [location $iterm] x y
    dict lappend leaves $root [list $x $y $net]
  }
}
proc nearest_leaf {root x y} {
  global leaves
  set best ""
  set best_distance 1e9
  foreach leaf [dict get $leaves $root] {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Each SRAM clock pin gets a separate buffer beside the leaf buffer of the nearest register on the
# same clock. Hung directly on that leaf net, the two capture banks made the registers of the leaf
# the latest of the top by 15 ps. The buffers are marked do-not-touch because legalization once
# moved one toward the memory pin and off the rows.
foreach pair $srams {
  lassign $pair iterm source
  set root [expr {$source eq $cfg_root_name ? "cfg_clk_top" : "core_clk_top"}]
  lassign [location $iterm] x y
  set leaf [nearest_leaf $root $x $y]
  set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
  set name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]
  set net [clock_net $name]
  $iterm connect $net
  clock_buffer ${name}_buffer $x $y $parent $net
  [$block findInst ${name}_buffer] setDoNotTouch 1
  puts "$name on [$parent getName] beside [$leaf getName] ($root)"
}

# cfg_clk_out is driven through a separate buffer from a leaf of the cfg_clk tree. It then leaves
# near the mean arrival at the cfg_clk registers, which the AXI4-Lite budgets count from.
lassign [port_location cfg_clk_out] x y
set forward_net [clock_net cfg_clk_forward]
$cfg_port connect $forward_net
clock_buffer cfg_clk_forward_buffer $x 2 [nearest_leaf cfg_clk_top $x 2] $forward_net

# The constraints are read again after the tree is built because the port budgets count from the
# mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at $pin: $text"
  }
  expr {($early + $late) / 2}
}
proc partition_arrival {clock scene} {
  set sum 0.0
  foreach partition {0 1 2 3} {
    set sum [expr {$sum + [pin_arrival u_part$partition/$clock $clock $scene]}]
  }
  expr {$sum / 4}
}
proc report_balance {label} {
  foreach clock {core_clk cfg_clk} {
    set pins {}
    foreach partition {0 1 2 3} {
      lappend pins [format %.1f [pin_arrival u_part$partition/$clock $clock slow]]
    }
    puts [format "%s: %s top registers %.1f ps, partition pins %s ps, slow corner, placed wires" \
      $label $clock [mean_register_arrival $clock slow] [join $pins " "]]
  }
  if {![catch {pin_arrival cfg_clk_out cfg_clk slow} forward]} {
    puts [format "%s: cfg_clk_out at %.1f ps" $label $forward]
  }
}
report_balance "tree as built"

# Partition registers sit about 242 ps behind the partition core_clk pin at the slow corner. The
# routed partition clock report gives a mean of 237 ps, 12 ps more than before the clock slew limit.
# Both trunks get the same delays, which keeps the cfg_clk lag at the pins, until the partition
# registers fall within 10 ps of 15 ps after the top registers. Where the partitions come late, the
# top tree is delayed instead. Extracted, the top tree read 11 ps earlier and the pins 10 ps later
# than on placed wires, which leaves the planned 40 ps between them.
set inside 242.0
set lead 15.0

# The top cfg_clk tree is delayed only while the mean of its registers stays within 400 ps on
# placed wires, because they lag core_clk by the divider and the mux (about 90 ps). With the trees
# built for the clock slew limit, a mean of 402 ps became 448.6 ps routed with OCV, against the
# 450 ps limit.
set cfg_aim 400.0

# The top core_clk registers are likewise held within 350 ps on placed wires. A last delay that took
# them to 353 ps left the latest at 383.8 ps with OCV, against the 380 ps limit. Built for the clock
# slew limit, the top trees are about 25 ps deeper. With an aim of 345 ps the trunk balance ended
# with the cfg_clk registers 80 ps after core_clk, and hold buffers on the AXI4-Lite read paths then
# cost 22 ps of setup.
set core_aim 350.0
lassign $core_trunk core_feed core_delay
lassign $cfg_trunk cfg_feed cfg_delay
for {set round 0} {$round < 12} {incr round} {
  set gap [expr {[partition_arrival core_clk slow] + $inside - [mean_register_arrival core_clk slow] - $lead}]
  puts [format "trunk balance: partition registers %+.1f ps against the plan" $gap]
  if {$gap < -10} {
    foreach root [concat $core_feed $cfg_feed] {
      add_delay $root
    }
  } elseif {$gap > 10} {
    if {[mean_register_arrival core_clk slow] + 16 > $core_aim} {
      break
    }
    add_delay $core_delay
    if {[mean_register_arrival cfg_clk slow] + 16 <= $cfg_aim} {
      add_delay $cfg_delay
    }
  } else {
    break
  }
  estimate_parasitics -placement
}
report_balance "trunk balanced"

add_shift_mode

estimate_parasitics -placement
report_clock_skew > $out/cts_skew.rpt
report_worst_slack -max > $out/cts_before_repair.rpt
report_worst_slack -min >> $out/cts_before_repair.rpt
report_tns >> $out/cts_before_repair.rpt
puts "stage cts before repair"
report_worst_slack -max
report_worst_slack -min

# buffers on switching ports
buffer_ports -inputs
buffer_ports -outputs

# The scan_en tree is repaired with its case analysis lifted. The timer gives a net under case
# analysis no slew, but sign-off still checks the scan_en pins against their slew limit.
unset_case_analysis [get_ports scan_en]
repair_design_all_nets
set_case_analysis 0 [get_ports scan_en]

# Setup repair without sizing down or threshold swaps, then hold with a margin for flat timing.
# Sized freely, the repair took slack from 24,000 passing cells to save area because the miss on the
# scan outputs looked out of reach.
repair_timing -setup -skip_size_down -skip_vt_swap
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

report_stage cts
save_stage cts

estimate_parasitics -placement
report_balance "repaired"
report_worst_slack -max > $out/cts_timing.rpt
report_tns >> $out/cts_timing.rpt
report_worst_slack -min >> $out/cts_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $out/cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $out/cts_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out/cts_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $out/cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/cts_electrical.rpt
puts "stage cts timing"
report_worst_slack -max
report_worst_slack -min
report_tns
