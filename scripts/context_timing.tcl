set started [clock milliseconds]
set level $::env(LEVEL)
set instance $::env(INSTANCE)
set report_file $::env(REPORT)
set endpoint_count $::env(ENDPOINTS)
set_thread_count $::env(THREADS)

# slack changes below this count as unchanged, in ps
set resolution 0.01

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "context timing: $text"
}

# An endpoint that loses more than MAX_LOSS is a fault of its own, which a row PENDING_KEY of the
# pending list PENDING leaves open.
set losses {}
proc loss_fault {text} {
  global losses
  lappend losses $text
  puts "context timing: $text"
}

proc listed {} {
  if {![info exists ::env(PENDING)] || $::env(PENDING) eq ""} {
    return 0
  }
  set channel [open $::env(PENDING)]
  set rows [split [read $channel] \n]
  close $channel
  expr {[lsearch -regexp $rows "^$::env(PENDING_KEY)\\s"] >= 0}
}

proc finish {} {
  global instance faults losses figures started report_file
  set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
  if {[llength $faults]} {
    set verdict FAIL
  } elseif {[llength $losses]} {
    set verdict [expr {[listed] ? "OPEN" : "FAIL"}]
  } else {
    set verdict PASS
  }
  set line "CONTEXT TIMING $verdict $instance:"
  if {[info exists figures]} {
    append line " $figures"
  }
  if {[llength $faults] || [llength $losses]} {
    append line " ([join [concat $faults $losses] {; }])"
  }
  if {$verdict eq "OPEN"} {
    append line ", listed in $::env(PENDING) as $::env(PENDING_KEY)"
  }
  append line [format " in %.0f s" $seconds]
  set channel [open $report_file a]
  puts $channel "\n$line"
  close $channel
  puts $line
  exit [expr {$verdict eq "FAIL" ? 1 : 0}]
}

set channel [open $report_file w]
puts $channel "Timing of $level on its own extraction (before) and under the top's shapes above $instance (after)"
puts $channel ""
foreach name {IN_DB SDC SHIFT_SDC BEFORE_SPEF AFTER_SPEF SHAPES} {
  puts $channel [format "%-12s %s" [string tolower $name] $::env($name)]
}
close $channel

# A parasitics file must be of this level and end with its last net.
proc check_spef {file} {
  global level
  set channel [open $file r]
  set design ""
  for {set count 0} {$count < 20 && [gets $channel line] >= 0} {incr count} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} {
      break
    }
  }
  seek $channel -256 end
  set tail [string trim [read $channel]]
  close $channel
  if {$design ne $level} {
    fault "$file is of design '$design', not $level"
  }
  if {![string match {*\*END} $tail]} {
    fault "$file does not end with a complete net"
  }
}

# inputs
set slow_liberty $::env(LIBERTY)
set fast_liberty $::env(LIBERTY_FAST)
foreach file [concat $slow_liberty $fast_liberty $::env(IN_DB) $::env(SDC) $::env(SHIFT_SDC) $::env(SHAPES)] {
  if {![file readable $file]} {
    fault "missing $file"
  }
}
set spefs [dict create before $::env(BEFORE_SPEF) after $::env(AFTER_SPEF)]
dict for {name file} $spefs {
  if {![file readable $file] || [file size $file] == 0} {
    fault "missing or empty $file"
  } else {
    check_spef $file
  }
}
if {[llength $faults]} {
  finish
}

# M7 straps above the instance, in the partition's coordinates
set straps {}
set channel [open $::env(SHAPES)]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 6 && ![string match #* $line]} {
    lappend straps $line
  }
}
close $channel
if {![llength $straps]} {
  fault "no shape in $::env(SHAPES)"
  finish
}

foreach file [concat $slow_liberty $fast_liberty] {
  read_liberty $file
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fault "the database holds [$block getName], not $level"
  finish
}

# both modes, shift with the carrier gates held open
set ::clock_tree_built 1
set_mode func
if {[catch {read_sdc $::env(SDC)} message]} {
  fault "func constraints: $message"
  finish
}
set_propagated_clock [all_clocks]
if {[catch {read_sdc -mode shift $::env(SHIFT_SDC)} message]} {
  fault "shift constraints: $message"
  finish
}
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

# one scene per mode, corner and extraction
dict for {name file} $spefs {
  if {[catch {read_spef -name $name $file} message]} {
    fault "parasitics $name: $message"
  }
}
if {[llength $faults]} {
  finish
}
set modes {func shift}
foreach mode $modes {
  foreach name {before after} {
    define_scene slow_${mode}_$name -mode $mode -liberty $slow_liberty -spef $name
    define_scene fast_${mode}_$name -mode $mode -liberty $fast_liberty -spef $name
  }
}

# loaded drivers without parasitics in any scene
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing 0
foreach line [split $text \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match Found* $pin_name]} {
    continue
  }
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  set net [$pin net]
  if {$net eq "NULL" || $net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    continue
  }
  incr missing
}
if {$missing} {
  fault "$missing loaded drivers without parasitics in one or both extractions"
  finish
}

# worst slack of an endpoint in one scene, empty if it has no path there
proc endpoint_slack {pin side scene} {
  set worst ""
  foreach path [find_timing_paths -to $pin -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc worst_path_of {side scene} {
  lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0
}

proc figure {value} {
  if {$value eq ""} {
    return none
  }
  format %.2f $value
}

# Routed segments of a net as {layer x0 y0 x1 y1}. The decoder codes are those of OpenDB: 0 to 3
# start a path on a layer, 4 and 5 are points, 6 and 7 are vias to the layer that it then reports.
proc net_segments {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return {}
  }
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set previous {}
  while {[set op [$decoder next]] != 12} {
    if {$op <= 3} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op == 4 || $op == 5} {
      set point [$decoder getPoint]
      if {[llength $previous] && $previous ne $point} {
        lappend segments [list $layer {*}$previous {*}$point]
      }
      set previous $point
    } elseif {$op == 6 || $op == 7} {
      set layer [[$decoder getLayer] getName]
    }
  }
  return $segments
}

proc overlap {low high other_low other_high} {
  expr {max(0, min($high, $other_high) - max($low, $other_low))}
}

# wire length by layer, the length under the straps, and the straps above each net
proc net_layers {name} {
  global straps
  set lengths [dict create]
  set covered [dict create]
  set above [dict create]
  foreach segment [net_segments $name] {
    lassign $segment layer x0 y0 x1 y1
    lassign [lsort -integer [list $x0 $x1]] x0 x1
    lassign [lsort -integer [list $y0 $y1]] y0 y1
    dict incr lengths $layer [expr {$x1 - $x0 + $y1 - $y0}]
    foreach strap $straps {
      lassign $strap net strap_layer sx0 sy0 sx1 sy1
      if {$y0 == $y1} {
        set under [expr {$y0 >= $sy0 && $y0 <= $sy1 ? [overlap $x0 $x1 $sx0 $sx1] : 0}]
      } else {
        set under [expr {$x0 >= $sx0 && $x0 <= $sx1 ? [overlap $y0 $y1 $sy0 $sy1] : 0}]
      }
      if {$under > 0} {
        dict incr covered $layer $under
        dict set above "$net [format %.3f [expr {($sx0 + $sx1) / 2000.0}]]" 1
      }
    }
  }
  set parts {}
  foreach layer [lsort [dict keys $lengths]] {
    set text "$layer [format %.2f [expr {[dict get $lengths $layer] / 1000.0}]]"
    if {[dict exists $covered $layer]} {
      append text " ([format %.2f [expr {[dict get $covered $layer] / 1000.0}]] under M7)"
    }
    lappend parts $text
  }
  list [join $parts ", "] [lsort -dictionary [dict keys $above]]
}

# nets of a path with their layers and the straps above, then the path on both extractions
proc report_path {pin side mode corner why} {
  global report_file
  set path [lindex [find_timing_paths -to $pin -path_delay $side -scenes ${corner}_${mode}_after -group_path_count 1 \
    -endpoint_path_count 1] 0]
  set nets {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $point_pin]
    if {[llength $net] && [get_full_name $net] ni $nets} {
      lappend nets [get_full_name $net]
    }
  }
  set lines {}
  foreach net $nets {
    set capacitance {}
    foreach name {before after} {
      with_output_to_variable text {report_net -scene ${corner}_${mode}_$name -digits 3 $net}
      lappend capacitance [expr {[regexp {Wire capacitance: ([-0-9.e]+)} $text -> value] ? $value : "none"}]
    }
    lassign [net_layers $net] layers above
    lappend lines "  $net: wire [join $capacitance { to }] fF; [expr {$layers eq "" ? "no routed wire" : $layers}]"
    if {[llength $above]} {
      lappend lines "    under [join $above {, }]"
    }
  }
  set channel [open $report_file a]
  puts $channel "\n$why: [get_full_name $pin]\n"
  puts $channel "nets of the path under the straps: wire capacitance before and after, um by layer with the length"
  puts $channel "under the top's M7 in brackets, and the straps above (net and x in um)"
  puts $channel [join $lines \n]
  close $channel
  foreach name {before after} {
    set channel [open $report_file a]
    puts $channel "\npath on the $name extraction"
    close $channel
    report_checks -to $pin -path_delay $side -scenes ${corner}_${mode}_$name -fields {capacitance slew} -digits 2 \
      >> $report_file
  }
}

# The endpoints are the worst on the partition's own extraction, and each is looked up under the
# straps. The worst slack of each extraction covers every endpoint.
set summary {}
set detail_limit 10
foreach mode $modes {
  foreach {check side} {setup max hold min} {
    foreach corner {slow fast} {
      set section $check-$mode-$corner
      set start [clock milliseconds]
      set paths [find_timing_paths -path_delay $side -scenes ${corner}_${mode}_before -group_path_count $endpoint_count \
        -endpoint_path_count 1 -sort_by_slack]
      set paths [lrange $paths 0 [expr {$endpoint_count - 1}]]
      if {[llength $paths] < $endpoint_count} {
        fault "$section: [llength $paths] endpoints, not $endpoint_count"
      }
      set rows {}
      set changed 0
      set loss 0.0
      set loss_at ""
      set gain 0.0
      set lost {}
      foreach path $paths {
        set pin [get_property $path endpoint]
        set before [get_property $path slack]
        set after [endpoint_slack $pin $side ${corner}_${mode}_after]
        if {$after eq ""} {
          fault "$section: no path to [get_full_name $pin] under the straps"
          lappend rows [list [get_full_name $pin] $before "" ""]
          continue
        }
        set difference [expr {$after - $before}]
        lappend rows [list [get_full_name $pin] $before $after $difference]
        if {abs($difference) >= $resolution} {
          incr changed
        }
        if {$difference < $loss} {
          set loss $difference
          set loss_at $pin
        }
        set gain [expr {max($gain, $difference)}]
        if {$after < 0} {
          lappend lost $pin
        }
      }

      set worst [dict create]
      foreach name {before after} {
        set path [worst_path_of $side ${corner}_${mode}_$name]
        if {$path eq ""} {
          fault "$section: no path on the $name extraction"
          dict set worst $name [list "" ""]
        } else {
          dict set worst $name [list [get_property $path slack] [get_property $path endpoint]]
        }
      }
      lassign [dict get $worst after] worst_after worst_after_at
      if {$worst_after ne "" && $worst_after < 0 && $worst_after_at ni $lost} {
        lappend lost $worst_after_at
      }
      lappend summary [list $section [lindex [dict get $worst before] 0] $worst_after $loss $loss_at $gain $changed \
        [llength $rows] [llength $lost]]

      set channel [open $report_file a]
      puts $channel "\nsection $section: worst $endpoint_count endpoints on the partition's own extraction (ps)\n"
      puts $channel [format "%-26s %10s %10s" "" before after]
      puts $channel [format "%-26s %10s %10s" "worst slack" [figure [lindex [dict get $worst before] 0]] [figure $worst_after]]
      puts $channel [format "%-26s %10s %10s" "largest loss" "" [figure $loss]]
      puts $channel [format "%-26s %10s %10s" "largest gain" "" [figure $gain]]
      puts $channel [format "%-26s %10s %10d" "endpoints changed" "" $changed]
      puts $channel [format "%-26s %10s %10d" "below zero slack" "" [llength $lost]]
      puts $channel ""
      puts $channel [format "%10s %10s %10s  %s" before after change endpoint]
      foreach row $rows {
        lassign $row name before after difference
        puts $channel [format "%10.2f %10s %10s  %s" $before [figure $after] [figure $difference] $name]
      }
      puts $channel "\n$section took [expr {([clock milliseconds] - $start) / 1000.0}] s"
      close $channel

      if {$loss_at ne ""} {
        report_path $loss_at $side $mode $corner "largest loss in $section"
      }
      foreach pin [lrange $lost 0 [expr {$detail_limit - 1}]] {
        report_path $pin $side $mode $corner "loses more than its slack in $section"
      }
      if {[info exists ::env(MAX_WORST_LOSS)] && $::env(MAX_WORST_LOSS) ne "" && $worst_after ne ""
          && [lindex [dict get $worst before] 0] ne ""
          && $worst_after < [lindex [dict get $worst before] 0] - $::env(MAX_WORST_LOSS)} {
        fault "$section: worst slack [figure $worst_after] ps, more than $::env(MAX_WORST_LOSS) ps below [figure [lindex [dict get $worst before] 0]] ps"
      }
      if {[info exists ::env(MAX_LOSS)] && $::env(MAX_LOSS) ne "" && $loss < -$::env(MAX_LOSS)} {
        loss_fault "$section: [get_full_name $loss_at] loses [figure [expr {-$loss}]] ps, more than $::env(MAX_LOSS) ps"
      }
      if {[llength $lost]} {
        fault "$section: [llength $lost] endpoints below zero slack under the straps, the worst [figure $worst_after] ps at [get_full_name $worst_after_at]"
      }
    }
  }
}

# Shapes that the extractor counted change some slack. None changed means that it did not see them.
set changed_total [tcl::mathop::+ {*}[lmap row $summary {lindex $row 6}]]
if {!$changed_total} {
  fault "no endpoint changed in any section, so the top's shapes were not extracted"
}

set channel [open $report_file a]
puts $channel "\nsummary (ps)\n"
puts $channel [format "%-18s %10s %10s %8s %8s %10s %8s  %s" section "WNS before" "WNS after" loss gain changed "below 0" \
  "largest loss at"]
foreach row $summary {
  lassign $row section before after loss loss_at gain changed count lost
  puts $channel [format "%-18s %10s %10s %8s %8s %6d/%-3d %8d  %s" $section [figure $before] [figure $after] [figure $loss] \
    [figure $gain] $changed $count $lost [expr {$loss_at eq "" ? "" : [get_full_name $loss_at]}]]
}
close $channel

set parts {}
foreach row $summary {
  lassign $row section before after loss loss_at gain changed count lost
  lappend parts "$section WNS [figure $before]/[figure $after] ps, loss [figure $loss] ps, $changed of $count changed"
}
set figures [join $parts "; "]
finish
