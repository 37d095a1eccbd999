set out $::env(OUT)
set_thread_count $::env(THREADS)
read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The west core_clk feed runs from its root buffer beside the port to the west branch buffer. The
# router laid it in eight M6 and M7 pieces with twelve M6-M7 vias through the top's logic, where
# the east feed has one M6 run and one M7 run. Its wire then holds 20.1 fF against the east
# feed's 15.2 fF, and the branch buffer's input sees 62 ps at the slow corner against the 60 ps
# clock limit. The feed is laid again as the east one is: M6 from the root's M5 stub along the
# stub's track to the M7 track left of the branch buffer's stub, M7 up to the stub's track and M6
# across to it. The pin stubs on M2 to M5 stay. Every other net with a wire on that track, on the
# track beside it or on a cut in between is routed again, and routing blockages keep the track on
# each side free while they are, as the trunk's double spacing asks; the finish removes them.
set name $::env(TRUNK_NET)
set net [$block findNet $name]
if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
  error "no clock net $name"
}
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set via67 [$tech findVia VIA67]
if {$via67 eq "NULL"} {
  error "no via VIA67"
}

# the two M5-M6 vias of the old wire, one at each stub
set driver_box [[[$net getFirstOutput] getInst] getBBox]
set stubs {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
$shapes begin [$net getWire]
while {[$shapes next $shape]} {
  if {![$shape isVia]} {
    continue
  }
  set via [$shape getTechVia]
  if {$via ne "NULL" && [$via getName] eq "VIA56"} {
    lappend stubs [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
  }
}
if {[llength $stubs] != 2} {
  error "$name has [llength $stubs] M5-M6 vias, not 2"
}
# the root's stub is the one nearer the driver
set centre_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
set stubs [lsort -integer -index 0 [lmap stub $stubs {list [expr {abs([lindex $stub 0] - $centre_x)}] $stub}]]
set root_stub [lindex $stubs 0 1]
set branch_stub [lindex $stubs 1 1]
lassign $root_stub root_x root_y
lassign $branch_stub branch_x branch_y

# M7 track at or left of the branch stub, on the layer's track grid
set grid [$block findTrackGrid $m7]
set m7_x {}
foreach x [$grid getGridX] {
  if {$x <= $branch_x} {
    set m7_x $x
  }
}
if {$m7_x eq ""} {
  error "no M7 track left of the branch stub"
}
puts [format "trunk eco: %s from (%.3f %.3f) to (%.3f %.3f) on M6 to M7 at x %.3f" $name \
  [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y] [ord::dbu_to_microns $branch_x] \
  [ord::dbu_to_microns $branch_y] [ord::dbu_to_microns $m7_x]]

# New route as {layer x0 y0 x1 y1} centre lines, and its vias. With TRUNK_Y the long M6 run takes
# that track, reached from the root's stub by M7 on the track left of it.
set run_y $root_y
if {[info exists ::env(TRUNK_Y)] && $::env(TRUNK_Y) ne ""} {
  set run_y [ord::microns_to_dbu $::env(TRUNK_Y)]
}
if {$run_y == $root_y} {
  set route [list [list M6 $m7_x $root_y $root_x $root_y]]
  set vias {}
} else {
  set root_m7_x {}
  foreach x [$grid getGridX] {
    if {$x <= $root_x} {
      set root_m7_x $x
    }
  }
  set route [list \
    [list M6 $root_m7_x $root_y $root_x $root_y] \
    [list M7 $root_m7_x $run_y $root_m7_x $root_y] \
    [list M6 $m7_x $run_y $root_m7_x $run_y]]
  set vias [list [list $root_m7_x $root_y] [list $root_m7_x $run_y]]
}
lappend route [list M7 $m7_x $run_y $m7_x $branch_y] [list M6 $m7_x $branch_y $branch_x $branch_y]
lappend vias [list $m7_x $run_y] [list $m7_x $branch_y]

# Boxes that another net's metal on M6 or M7 may not touch: the new wire grown by the rule's
# spacing, twice the layer's own. Its vias count with their larger landings.
set via_box [$via67 getBBox]
set keep_clear {}
foreach segment $route {
  lassign $segment layer x0 y0 x1 y1
  set tech_layer [$tech findLayer $layer]
  set grow [expr {[$tech_layer getWidth] / 2 + 2 * [$tech_layer getSpacing]}]
  lappend keep_clear [list $layer [expr {min($x0, $x1) - $grow}] [expr {min($y0, $y1) - $grow}] \
    [expr {max($x0, $x1) + $grow}] [expr {max($y0, $y1) + $grow}]]
}
foreach point $vias {
  lassign $point x y
  foreach layer {M6 M7} {
    set grow [expr {2 * [[$tech findLayer $layer] getSpacing]}]
    lappend keep_clear [list $layer [expr {$x + [$via_box xMin] - $grow}] [expr {$y + [$via_box yMin] - $grow}] \
      [expr {$x + [$via_box xMax] + $grow}] [expr {$y + [$via_box yMax] + $grow}]]
  }
}

proc touches {layer x0 y0 x1 y1} {
  global keep_clear
  foreach box $keep_clear {
    lassign $box box_layer bx0 by0 bx1 by1
    if {$layer eq $box_layer && $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Supply wires must already stand clear; signal nets in the way are routed again.
set ripped {}
foreach other [$block getNets] {
  if {$other eq $net} {
    continue
  }
  if {[$other isSpecial]} {
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        foreach layer $layers {
          if {[touches $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            error "supply wire of [$other getName] on $layer in the trunk's way"
          }
        }
      }
    }
    continue
  }
  set wire [$other getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {[touches $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        dict set ripped [$other getName] 1
      }
    }
  }
}
set ripped [lsort [dict keys $ripped]]
foreach other $ripped {
  if {[[$block findNet $other] getSigType] eq "CLOCK"} {
    puts "trunk eco: clock net $other is routed again"
  }
  odb::dbWire_destroy [[$block findNet $other] getWire]
}
puts "trunk eco: [llength $ripped] nets in the way: [join $ripped { }]"

# blockages on the tracks beside the new wire, between its vias and the stubs
set blockages [open $out/trunk_blockages.txt w]
foreach segment $route {
  lassign $segment layer x0 y0 x1 y1
  set tech_layer [$tech findLayer $layer]
  set pitch [$tech_layer getPitch]
  set half [expr {[$tech_layer getWidth] / 2}]
  foreach side {-1 1} {
    if {$x0 == $x1} {
      set box [list [expr {$x0 + $side * $pitch - $half}] [expr {min($y0, $y1)}] [expr {$x0 + $side * $pitch + $half}] [expr {max($y0, $y1)}]]
    } else {
      set box [list [expr {min($x0, $x1)}] [expr {$y0 + $side * $pitch - $half}] [expr {max($x0, $x1)}] [expr {$y0 + $side * $pitch + $half}]]
    }
    if {abs($x1 - $x0) + abs($y1 - $y0) <= 2 * $half} {
      continue
    }
    odb::dbObstruction_create $block $tech_layer {*}$box
    puts $blockages "$layer $box"
  }
}
close $blockages

# Nets to route: the ones in the way. The trunk keeps its rule and gets its new wire in the DEF.
set file [open $out/eco_nets.txt w]
puts $file [join $ripped "\n"]
close $file
set file [open $out/trunk_net.txt w]
puts $file $name
close $file
puts "eco edit: [llength $ripped] nets to route"

set core [$block getCoreArea]
set file [open $out/eco_core.txt w]
puts $file "[$core xMin] [$core yMin] [$core xMax] [$core yMax]"
close $file
write_def $out/eco_edit_old_trunk.def

# The trunk's entry: its pin stubs on M2 to M5 with their vias, and the new M6 and M7 wire.
proc new_entry {lines} {
  global route vias
  set last [string trim [lindex $lines end]]
  if {![regsub {\s*;$} $last {} last]} {
    error "trunk entry does not end with ;"
  }
  lset lines end $last
  set kept {}
  foreach line $lines {
    set text [string trim $line]
    if {[regexp {^(?:\+ ROUTED|NEW) (M6|M7) } $text] || [regexp {VIA67$} $text]} {
      continue
    }
    lappend kept $text
  }
  set first [lindex $kept 0]
  set routed [lsearch -regexp $kept {^\+ ROUTED }]
  if {$routed < 0} {
    if {![string match "- *" $first]} {
      error "trunk entry begins with $first"
    }
    set index 1
    set replaced [regsub {^NEW } [lindex $kept $index] {+ ROUTED } line]
    if {!$replaced} {
      error "trunk entry has no wire line after its header"
    }
    lset kept $index $line
  }
  foreach segment $route {
    lassign $segment layer x0 y0 x1 y1
    if {$x0 == $x1} {
      lappend kept "NEW $layer TAPER ( $x0 $y0 ) ( * $y1 )"
    } else {
      lappend kept "NEW $layer TAPER ( [expr {min($x0, $x1)}] $y0 ) ( [expr {max($x0, $x1)}] * )"
    }
  }
  foreach point $vias {
    lassign $point x y
    lappend kept "NEW M6 TAPER ( $x $y ) VIA67"
  }
  lset kept end "[lindex $kept end] ;"
  set result [list "    [lindex $kept 0]"]
  foreach text [lrange $kept 1 end] {
    lappend result "      $text"
  }
  return $result
}

set source [open $out/eco_edit_old_trunk.def]
set target [open $out/eco_edit.def w]
set entry {}
set replaced 0
while {[gets $source line] >= 0} {
  if {![llength $entry] && [regexp "^    - [string map {[ \\[ ] \\]} $name] " $line]} {
    lappend entry $line
    if {[string match "*;" [string trim $line]]} {
      error "trunk entry of one line"
    }
    continue
  }
  if {[llength $entry] && !$replaced} {
    lappend entry $line
    if {[string match "*;" [string trim $line]]} {
      puts $target [join [new_entry $entry] "\n"]
      set replaced 1
    }
    continue
  }
  puts $target $line
}
close $source
close $target
if {!$replaced} {
  error "no entry of $name in the DEF"
}
file delete $out/eco_edit_old_trunk.def
puts "trunk eco: new wire written"
