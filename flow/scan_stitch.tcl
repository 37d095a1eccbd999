source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
proc um {dbu} { ord::dbu_to_microns $dbu }

# scan flops at their first placement
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [um [$box xMin]] [um [$box yMin]]]
  }
}

# Four chains in a partition. The top has sixteen segments, and segment j leads into chain j mod 4
# of partition j div 4, which orders the segments west to east like the partitions.
set chains [expr {$level eq "sardana_duc" ? 16 : 4}]

# Each chain takes a vertical strip of the die with an equal share of the flops. It goes up the west
# half of the strip and down the east half in bands of 2.16 um to start and end near the south edge.
set band 2.16
proc band_order {members upward} {
  global band
  set keyed {}
  foreach flop $members {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $along $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
}

# register clocked by core_clk alone
proc on_core_clock {inst} {
  set clocks [get_property [sta::find_pin "[string map {\\ {}} [$inst getName]]/CLK"] clocks]
  expr {[lmap clock $clocks {get_name $clock}] eq "core_clk"}
}

set by_x [lsort -real -index 1 $flops]
set total [llength $by_x]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $by_x [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat [band_order [lrange $strip 0 [expr {$half - 1}]] 1] [band_order [lrange $strip $half end] 0]]
  set order [lmap flop $order {lindex $flop 0}]

  # A chain starts and ends on core_clk registers because core_clk clocks the ports in func. It must
  # not end on the first stage of a synchronizer.
  set first 0
  while {![on_core_clock [lindex $order $first]]} {
    incr first
  }
  set order [concat [list [lindex $order $first]] [lreplace $order $first $first]]
  set last [expr {[llength $order] - 1}]
  while {![on_core_clock [lindex $order $last]] ||
         [regexp {\.stage\\?\[0\\?\]} [[lindex $order $last] getName]]} {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  lappend orders $order
}

# port net, created if missing
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# move a cell pin to another net
proc move_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Connects the chain end to an output port that the netlist ties low. A buffer on the port is kept
# and fed from the chain, and a tie cell is replaced by a buffer.
proc drive_port {name net} {
  global block db
  set port_net [port_net $name]
  if {$port_net eq $net} {
    return
  }
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      $iterm disconnect
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_port_$name]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
    } elseif {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          move_pin $input $net
        }
      }
    }
  }
}

# input pin on input_net of the gate that drives net
proc gate_input {net input_net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $input_net} {
        return $iterm
      }
    }
  }
  error "no gate from [$input_net getName] drives [$net getName]"
}

proc stitch {order first_net} {
  set net $first_net
  foreach inst $order {
    move_pin [$inst findITerm SI] $net
    set net [[$inst findITerm QN] getNet]
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set port [port_net "scan_in\[$chain\]"]
  set end [stitch $order $port]
  if {$level eq "sardana_duc"} {
    # The segment ends at the input of the scan_en gate that already drives the scan_in pin of the
    # partition.
    set partition [$block findInst "u_part[expr {$chain / 4}]"]
    set pin [$partition findITerm "scan_in\[[expr {$chain % 4}]\]"]
    move_pin [gate_input [$pin getNet] $port] $end
  } else {
    drive_port "scan_out\[$chain\]" $end
  }
  puts "chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# unused tie cells, spares excepted
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
}
global_connect

report_stage stitch
save_stage stitch
