source flow/corners.tcl

set block [ord::get_db_block]
set mode $::env(MODE)
set report_file $::env(REPORT)

# limits, in ps
set limits {
  core_insertion_partition 646
  core_insertion_top 380
  cfg_insertion_top 450
  cfg_insertion_partition 765
  core_skew_region 60
  core_skew_any 120
}

# planned pin spread and cfg_clk lag, aims without a target
set pin_spread_plan 5
set cfg_lag_plan 60

# A partition alone is measured from its pins, and its insertion at the block core_clk port adds a
# nominal trunk delay. The top reads the partition report of the same mode and adds the arrival at
# the pins of each partition copy.
set trunk [expr {[info exists ::env(TRUNK_PS)] ? $::env(TRUNK_PS) : 95.0}]
if {$level eq "sardana_duc"} {
  set trunk 0.0
  set partition_report $::env(PARTITION_REPORTS)/clock_report_$mode.txt
  if {![file exists $partition_report]} {
    error "no partition clock report $partition_report"
  }
}

# routed wires if any, else placed wires
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The carrier gates are measured with scan_en free in shift. The timer reads a gate held open by
# scan_en as passing no rising edge, and the tree is the same in both modes.
if {$mode eq "shift" && $level eq "duc_partition"} {
  unset_case_analysis [get_ports scan_en]
}

# Registers that drive a generated clock source, such as the cfg_clk divider, are not counted as
# sinks of the tree that clocks them.
set generators {}
set test_mode [get_ports -quiet test_mode]
if {[llength $test_mode]} {
  unset_case_analysis $test_mode
}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    foreach cell [get_fanin -to $source -startpoints_only -only_cells] {
      if {[get_property $cell is_sequential]} {
        lappend generators [get_full_name $cell]
      }
    }
  }
}
if {[llength $test_mode]} {
  set_case_analysis [expr {$mode eq "shift"}] $test_mode
}
puts "clock-generating registers: [lsort -unique $generators]"

# rising-edge register clock pins, without clock gates, dividers and macros
proc sinks {clock} {
  global generators
  set found {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_full_name $cell] in $generators} {
      continue
    }
    set drives_clock 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend found $pin
    }
  }
  return $found
}

# early and late rising-edge arrival at a pin, empty if the clock does not reach it
proc arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return {}
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "unread arrival of $clock at $pin: $text"
  }
  list $early $late
}

# {pin {early late}} for the sinks reached in this mode
proc arrivals {clock pins scene} {
  set found {}
  foreach pin $pins {
    set pair [arrival [get_full_name $pin] $clock $scene]
    if {[llength $pair]} {
      dict set found $pin $pair
    }
  }
  return $found
}

# region of a partition sink, the carrier gate above it or shared
set region_of {}
if {$level eq "duc_partition"} {
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [string map {\\ {}} [$inst getName]]
      foreach cell [get_fanout -from [get_pins $gate/GCLK] -only_cells -endpoints_only] {
        dict set region_of [get_full_name $cell] $gate
      }
    }
  }
}
proc region {pin} {
  global region_of level
  set cell [get_full_name [$pin instance]]
  if {[dict exists $region_of $cell]} {
    return [dict get $region_of $cell]
  }
  expr {$level eq "duc_partition" ? "shared" : "top"}
}

# partition report as {corner derate clock region} -> {sinks early late mean}, with the pin
# arrival under the region "pin"
set inside {}
if {$level eq "sardana_duc"} {
  set file [open $partition_report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(slow|fast)\s+(nominal|ocv)\s+(\S+)\s+(.+?)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)$} \
        $line -> corner derate clock name count early late mean]} {
      dict set inside [list $corner $derate $clock $name] [list $count $early $late $mean]
    }
  }
  close $file
  if {![dict size $inside]} {
    error "nothing read from $partition_report"
  }
}
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "duc_partition"} {
    lappend partitions [$inst getName]
  } elseif {[string match fakeram* $master] || [string match fakeregfile* $master]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
        lappend srams "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
set partitions [lsort $partitions]

# clock pins of the DAC output registers, which the DAC datapath balances against
set output_registers {}
if {$level eq "sardana_duc"} {
  foreach cell [get_cells -quiet [get_fanin -to [get_ports dac_*] -startpoints_only -only_cells]] {
    set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $pin]} {
      lappend output_registers [get_full_name $pin]
    }
  }
  if {![llength $output_registers]} {
    error "no register drives a dac_ port"
  }
}

set lines {}
set failures {}
proc out {line} {
  global lines
  lappend lines $line
}
proc check {name value limit} {
  global failures
  set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    lappend failures $name
  }
  out [format "%-4s %-64s %8.1f ps, limit %g ps" $verdict $name $value $limit]
}
# planned figure without a target, reported beside its aim
proc aim {name value target} {
  out [format "%-4s %-64s %8.1f ps, plan %g ps" [expr {$value <= $target ? "aim" : "off"}] $name $value $target]
}
proc row {scene derate clock name count early late insertion mean} {
  out [format "%-8s %-8s %-8s %-34s %6d %8.1f %8.1f %8.1f %10.1f %8.1f" \
    $scene $derate $clock $name $count $early $late [expr {$late - $early}] $insertion $mean]
}
proc mean_of {pairs} {
  expr {[tcl::mathop::+ {*}[lmap pair $pairs {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]] / [llength $pairs]}
}

# Skew within a region takes credit for the clock path that all its registers share, up to the
# output of the deepest common buffer or inverter. That path cannot be early for one register and
# late for another.
proc parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}
proc shared_point {pins} {
  set common {}
  foreach pin $pins {
    set chain {}
    for {set net [[sta::sta_to_db_pin $pin] getNet]} {$net ne ""} {set net [parent_net $net]} {
      set chain [linsert $chain 0 $net]
    }
    if {![llength $common]} {
      set common $chain
      continue
    }
    set length 0
    while {$length < [llength $common] && $length < [llength $chain] &&
           [lindex $common $length] eq [lindex $chain $length]} {
      incr length
    }
    set common [lrange $common 0 [expr {$length - 1}]]
  }
  if {![llength $common]} {
    return ""
  }
  set driver [[lindex $common end] getFirstOutput]
  expr {$driver eq "NULL" ? "" : [get_full_name [sta::db_to_sta_pin $driver]]}
}

set clocks {}
foreach clock {core_clk cfg_clk} {
  if {[llength [get_clocks -quiet $clock]]} {
    lappend clocks $clock
  }
}
set sinks_of {}
set timed_by {}
foreach clock $clocks {
  dict set sinks_of $clock [sinks $clock]
  dict set timed_by $clock $clock
}

# In shift the test-mode mux puts core_clk on the cfg_clk tree. Those registers stay a cfg_clk group
# timed by core_clk to keep the same registers in the core_clk regions in both modes.
if {$level eq "sardana_duc" && "cfg_clk" ni $clocks} {
  set core_sinks {}
  set cfg_sinks {}
  foreach pin [dict get $sinks_of core_clk] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {[set parent [parent_net $net]] ne ""} {
      set net $parent
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getName] eq "u_clocks.u_cfg_mux.u_mux"} {
      lappend cfg_sinks $pin
    } else {
      lappend core_sinks $pin
    }
  }
  dict set sinks_of core_clk $core_sinks
  dict set sinks_of cfg_clk $cfg_sinks
  dict set timed_by cfg_clk core_clk
  lappend clocks cfg_clk
  puts "shift: [llength $cfg_sinks] registers below the cfg_clk mux form the cfg_clk group"
}

out "clock report, $level, mode $mode, [expr {$routed ? {extracted wires} : {placed wires}}], trunk to the pins $trunk ps"
out ""
out [format "%-8s %-8s %-8s %-34s %6s %8s %8s %8s %10s %8s" corner derate clock region sinks early late skew insertion mean]

foreach scene {slow fast} {
  foreach derate {nominal ocv} {
    if {$derate eq "nominal"} {
      set_timing_derate -early 1.0
      set_timing_derate -late 1.0
      set factor 1.0
    } else {
      set_timing_derate -early 0.95
      set_timing_derate -late 1.05
      set factor 1.05
    }
    set ocv [expr {$derate eq "ocv"}]
    set means {}
    set everything {}

    # registers of this level by region
    foreach clock $clocks {
      set by_region [dict create]
      set pins_by_region [dict create]
      dict for {pin pair} [arrivals [dict get $timed_by $clock] [dict get $sinks_of $clock] $scene] {
        dict lappend by_region [region $pin] $pair
        dict lappend by_region all $pair
        dict lappend pins_by_region [region $pin] $pin
        if {$clock eq "core_clk"} {
          lappend everything $pair
        }
      }
      if {![dict size $by_region]} {
        if {$level eq "duc_partition"} {
          error "$clock reaches no register"
        }
        continue
      }
      if {$level eq "sardana_duc"} {
        set by_region [dict remove $by_region all]
      }
      foreach name [lsort [dict keys $by_region]] {
        set pairs [dict get $by_region $name]
        set early [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
        set late [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]
        set insertion [expr {$late + $trunk * $factor}]
        dict set means $clock $name [mean_of $pairs]
        row $scene $derate $clock $name [llength $pairs] $early $late $insertion [mean_of $pairs]
        if {!$ocv} {
          continue
        }
        set key "$scene/$derate/$clock/$name"
        set kind [expr {$level eq "duc_partition" ? "partition" : "top"}]
        set which [expr {$clock eq "core_clk" ? "core" : "cfg"}]
        check "$key insertion" $insertion [dict get $limits ${which}_insertion_$kind]
        if {$clock eq "core_clk"} {
          set credit 0.0
          if {[dict exists $pins_by_region $name]} {
            set shared [shared_point [dict get $pins_by_region $name]]
            if {$shared ne ""} {
              lassign [arrival $shared [dict get $timed_by $clock] $scene] shared_early shared_late
              set credit [expr {$shared_late - $shared_early}]
              out [format "     %s shares the path to %s: %.1f ps of credit" $name $shared $credit]
            }
          }
          check "$key skew, the shared path taken off" [expr {$late - $early - $credit}] [dict get $limits core_skew_region]
        }
      }
    }

    # SRAM clock pins, for the record
    if {[llength $srams]} {
      set pairs {}
      foreach pin $srams {
        set pair [arrival $pin core_clk $scene]
        if {[llength $pair]} {
          lappend pairs $pair
        }
      }
      if {[llength $pairs]} {
        set early [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
        set late [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]
        row $scene $derate core_clk "SRAM clock pins" [llength $pairs] $early $late $late [mean_of $pairs]
      }
    }

    # DAC output registers, for the record
    if {[llength $output_registers]} {
      set pairs {}
      foreach pin $output_registers {
        set pair [arrival $pin core_clk $scene]
        if {![llength $pair]} {
          error "core_clk does not reach $pin"
        }
        lappend pairs $pair
      }
      set early [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
      set late [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]
      row $scene $derate core_clk "dac_ output registers" [llength $pairs] $early $late $late [mean_of $pairs]
    }

    # partition clock pins, as seen from inside
    if {$level eq "duc_partition"} {
      foreach clock $clocks {
        lassign [arrival $clock $clock $scene] early late
        row $scene $derate $clock pin 1 $early $late $late [expr {($early + $late) / 2}]
      }
    }

    # partition copies, pin arrival plus the partition report behind it
    foreach partition $partitions {
      set core_pin [arrival $partition/core_clk core_clk $scene]
      # in shift the top mux puts core_clk on the cfg_clk pins
      set cfg_pin [arrival $partition/cfg_clk cfg_clk $scene]
      if {![llength $cfg_pin]} {
        set cfg_pin [arrival $partition/cfg_clk core_clk $scene]
      }
      if {![llength $core_pin] || ![llength $cfg_pin]} {
        error "no clock at the pins of $partition"
      }
      dict set pins_of $scene $derate $partition $core_pin
      foreach clock {core_clk cfg_clk} pin [list $core_pin $cfg_pin] {
        set key [list $scene $derate $clock pin]
        if {![dict exists $inside $key]} {
          error "the partition's report has no $key"
        }
        lassign [dict get $inside $key] count own_early own_late
        row $scene $derate $clock "$partition pin" 1 {*}$pin [lindex $pin 1] [expr {([lindex $pin 0] + [lindex $pin 1]) / 2}]
        foreach key [dict keys $inside [list $scene $derate $clock *]] {
          set name [lindex $key 3]
          if {$name eq "pin"} {
            continue
          }
          lassign [dict get $inside $key] count early late mean
          set early [expr {[lindex $pin 0] + $early - $own_early}]
          set late [expr {[lindex $pin 1] + $late - $own_late}]
          set mean [expr {([lindex $pin 0] + [lindex $pin 1]) / 2 + $mean - ($own_early + $own_late) / 2}]
          row $scene $derate $clock "$partition $name" $count $early $late $late $mean
          dict set means $clock "$partition $name" $mean
          if {$clock eq "core_clk" && $name eq "all"} {
            lappend everything [list $early $late]
          }
          if {!$ocv} {
            continue
          }
          set label "$scene/$derate/$clock/$partition $name"
          if {$clock eq "core_clk"} {
            check "$label insertion" $late [dict get $limits core_insertion_partition]
            check "$label skew, the pin's path shared" [expr {$late - $early - ([lindex $pin 1] - [lindex $pin 0])}] \
              [dict get $limits core_skew_region]
          } else {
            check "$label insertion" $late [dict get $limits cfg_insertion_partition]
          }
        }
        if {$clock eq "cfg_clk" && [dict exists $means core_clk "$partition all"] && [dict exists $means cfg_clk "$partition all"]} {
          set gap [expr {abs([dict get $means cfg_clk "$partition all"] - [dict get $means core_clk "$partition all"])}]
          aim "$scene/$derate $partition cfg_clk mean against core_clk mean" $gap $cfg_lag_plan
        }
      }
    }

    if {$level eq "duc_partition" && [dict exists $means cfg_clk all] && [dict exists $means core_clk all]} {
      set gap [expr {abs([dict get $means cfg_clk all] - [dict get $means core_clk all])}]
      aim "$scene/$derate cfg_clk mean against core_clk mean" $gap $cfg_lag_plan
    }
    if {[llength $partitions] && !$ocv} {
      set arrivals [lmap partition $partitions {lindex [dict get $pins_of $scene $derate $partition] 1}]
      set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
      aim "$scene/$derate spread of the partitions' core_clk pins" $spread $pin_spread_plan
    }
    if {$ocv && [llength $everything]} {
      set early [tcl::mathfunc::min {*}[lmap pair $everything {lindex $pair 0}]]
      set late [tcl::mathfunc::max {*}[lmap pair $everything {lindex $pair 1}]]
      check "$scene/$derate core_clk skew, any two registers" [expr {$late - $early}] [dict get $limits core_skew_any]
    }
  }
}

out ""
out "skew is the latest late arrival less the earliest early one in the region; under OCV the spread"
out "of the path that the region's registers share (to a partition's pin, or to the deepest buffer"
out "above them all) is taken off; insertion is the latest late arrival, plus the trunk where the"
out "partition is measured alone"
if {[llength $failures]} {
  out "CLOCK REPORT FAIL: [llength $failures] limits missed"
} else {
  out "CLOCK REPORT PASS"
}

set file [open $report_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
