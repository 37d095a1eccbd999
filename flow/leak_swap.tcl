set ::clock_tree_built 1
source flow/corners.tcl
set_propagated_clock [all_clocks]

# Sign-off's extraction of the released layout, whose wires the swaps keep. The flow's own
# extraction read some top paths 16 ps faster, and a swap judged on it missed sign-off.
read_spef $::env(SPEF)

set block [ord::get_db_block]
set margin $::env(LEAK_MARGIN)
set higher {SL L L R}
set kept_patterns {spare_* FILLER* DECAP* TAPCELL* TAP_*}

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    return $vt
  }
  return ""
}

# clock cells: every cell on a clock net, found from the ports through buffers, inverters and gates
set clock_cells [dict create]
set queue {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend queue $net
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [$block findNet [get_full_name $source]]
    if {$net ne "NULL"} {
      lappend queue $net
    }
  }
}
set seen [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    dict set clock_cells [$inst getName] 1
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$cell eq ""} {
      continue
    }
    set cell [lindex $cell 0]
    set passes [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter] \
      || [string match ICG* [[$inst getMaster] getName]]}]
    if {!$passes || ![$iterm isInputSignal]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# worst setup slack through a cell, at its outputs
proc cell_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc leakage_report {label} {
  puts "leakage $label"
  report_power -corner slow
}

# which cells may change flavour, and why the others keep theirs
set reasons [dict create]
set candidates {}
set start_master [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set start_master $name $master
  set reason ""
  foreach pattern $kept_patterns {
    if {[string match $pattern $name] || [string match $pattern $master]} {
      set reason fixed
    }
  }
  if {$reason eq "" && [[$inst getMaster] isBlock]} {
    set reason macro
  }
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$reason eq "" && $cell eq ""} {
    set reason no_liberty
  }
  if {$reason eq "" && [get_property $cell is_sequential]} {
    set reason sequential
  }
  if {$reason eq "" && [string match ICG* $master]} {
    set reason clock_gate
  }
  if {$reason eq "" && [dict exists $clock_cells $name]} {
    set reason clock
  }
  if {$reason eq "" && [$inst isDoNotTouch]} {
    set reason dont_touch
  }
  if {$reason eq "" && [flavour $master] eq "R"} {
    set reason highest
  }
  if {$reason eq ""} {
    lappend candidates $inst
  }
  dict set reasons $name [expr {$reason eq "" ? "candidate" : $reason}]
}
set counts [dict create]
dict for {name reason} $reasons {
  dict incr counts $reason
}
puts "leak cells: $counts"
report_worst_slack -max
report_worst_slack -min
leakage_report before

# the same cell one flavour higher, if it exists with a view at both corners
proc target_master {master} {
  global higher
  set vt [flavour $master]
  if {![dict exists $higher $vt]} {
    return ""
  }
  set target [regsub "_ASAP7_75t_${vt}\$" $master "_ASAP7_75t_[dict get $higher $vt]"]
  if {[[ord::get_db] findMaster $target] eq "NULL" || [llength [get_lib_cells -quiet */$target]] < 2} {
    return ""
  }
  return $target
}

# Cells change one at a time, from the most slack down. A cell stays changed only if its worst
# path keeps the margin and no cell within two levels after it loses slack under the margin. The
# second rule is needed because the timer carries the worst slew of all inputs to a cell's output,
# so a slower side input can slow a path that does not pass through the changed cell.
set history [dict create]

proc downstream {inst depth} {
  set cells {}
  set front [list $inst]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach sink [[$iterm getNet] getITerms] {
          set load [$sink getInst]
          if {$load eq $cell || ![$sink isInputSignal] || [[$load getMaster] isBlock]} {
            continue
          }
          set lib [lindex [get_lib_cells -quiet */[[$load getMaster] getName]] 0]
          if {$lib eq "" || [get_property $lib is_sequential]} {
            continue
          }
          lappend next $load
        }
      }
    }
    set front [lsort -unique $next]
    lappend cells {*}$front
  }
  return [lsort -unique $cells]
}

proc try_swap {inst target} {
  global history margin
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set watched [downstream $inst 2]
  set before {}
  foreach cell $watched {
    lappend before [cell_slack $cell]
  }
  replace_cell $name $target
  set ok [expr {[cell_slack $inst] >= $margin}]
  foreach cell $watched slack $before {
    if {!$ok} {
      break
    }
    if {[cell_slack $cell] < min($margin, $slack) - 0.01} {
      set ok 0
    }
  }
  if {!$ok} {
    replace_cell $name $master
    return 0
  }
  if {![dict exists $history $name]} {
    dict set history $name [list $master]
  }
  dict lappend history $name $target
  return 1
}

# endpoints within a few ps of the margin
proc near_endpoints {limit} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}
set start_endpoints [near_endpoints [expr {$margin + 5}]]

foreach {from to} {SL L L R} {
  set ordered {}
  foreach inst $candidates {
    set master [[$inst getMaster] getName]
    if {[flavour $master] ne $from} {
      continue
    }
    set target [target_master $master]
    set slack [cell_slack $inst]
    if {$target ne "" && $slack >= $margin} {
      lappend ordered [list $slack $inst $target]
    }
  }
  set kept 0
  set start [clock milliseconds]
  foreach entry [lsort -real -decreasing -index 0 $ordered] {
    lassign $entry slack inst target
    incr kept [try_swap $inst $target]
  }
  puts "leak swap $from to $to: [llength $ordered] tried, $kept kept, [expr {[clock milliseconds] - $start}] ms"
}

# An endpoint that lost slack under the margin gets back the cells changed on its worst path and
# in the cones of that path's side inputs, nearest first and one at a time until it has its slack
# again, one level deeper each round. Most losses are a few tens of fs from a merged slew, which
# one or two cells undo.
proc undo {name} {
  global history
  set masters [dict get $history $name]
  replace_cell $name [lindex $masters 0]
  dict unset history $name
}

proc fanin {cells depth} {
  set found [lsort -unique $cells]
  set front $found
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal]} {
            lappend next [$driver getInst]
          }
        }
      }
    }
    set front {}
    foreach cell [lsort -unique $next] {
      if {$cell ni $found} {
        lappend front $cell
      }
    }
    lappend found {*}$front
  }
  return $found
}

for {set round 1} {$round <= 8} {incr round} {
  set losses {}
  dict for {endpoint slack} [near_endpoints [expr {$margin + 5}]] {
    set was [expr {[dict exists $start_endpoints $endpoint] ? [dict get $start_endpoints $endpoint] : $margin + 5}]
    if {$slack < min($margin, $was) - 0.01} {
      lappend losses $endpoint
      puts "leak loss $endpoint: [format %.2f $was] to [format %.2f $slack] ps"
    }
  }
  puts "leak round $round: [llength $losses] endpoints lost slack under the margin"
  if {![llength $losses]} {
    break
  }
  set undone 0
  foreach endpoint $losses {
    set pin [sta::find_pin $endpoint]
    set was [expr {[dict exists $start_endpoints $endpoint] ? [dict get $start_endpoints $endpoint] : $margin + 5}]
    set path [find_timing_paths -path_delay max -to $pin]
    set cells {}
    foreach point [get_property $path points] {
      set cell [$block findInst [get_full_name [get_property [get_property $point pin] instance]]]
      if {$cell ne "NULL"} {
        lappend cells $cell
      }
    }
    foreach suspect [fanin $cells [expr {$round + 1}]] {
      if {[get_property [find_timing_paths -path_delay max -to $pin] slack] >= min($margin, $was) - 0.01} {
        break
      }
      if {[dict exists $history [$suspect getName]]} {
        undo [$suspect getName]
        incr undone
      }
    }
  }
  puts "leak round $round: $undone cells changed back"
}
if {[llength $losses]} {
  error "[llength $losses] endpoints still lose slack under the margin"
}

# no swapped cell may sit on a path under the margin, by the slack of its worst path
proc path_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set path [find_timing_paths -path_delay max -through [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]
      if {$path ne "" && [get_property $path slack] < $worst} {
        set worst [get_property $path slack]
      }
    }
  }
  return $worst
}
for {set round 1} {$round <= 10} {incr round} {
  set low {}
  dict for {name masters} $history {
    set inst [$block findInst $name]
    if {[cell_slack $inst] < $margin} {
      puts "leak check $name: pin slack [format %.2f [cell_slack $inst]], path slack [format %.2f [path_slack $inst]]"
      if {[path_slack $inst] < $margin} {
        lappend low $name
      }
    }
  }
  foreach name $low {
    undo $name
  }
  puts "leak check $round: [llength $low] swapped cells on paths under the margin changed back"
  if {![llength $low]} {
    break
  }
}
if {[llength $low]} {
  error "[llength $low] swapped cells lie on paths with less than $margin ps"
}

# what changed
set moves [dict create]
set table [open $out/leak_cells.tsv w]
puts $table "instance\tstart\tfinal\tslack_ps\tstatus"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set start [dict get $start_master $name]
  set final [[$inst getMaster] getName]
  set status [dict get $reasons $name]
  if {$start ne $final} {
    set status "[flavour $start]_to_[flavour $final]"
    dict incr moves $status
  } elseif {$status eq "candidate"} {
    set status "kept_[flavour $final]"
  }
  if {$status in {fixed macro}} {
    continue
  }
  set slack [cell_slack $inst]
  puts $table "$name\t$start\t$final\t[expr {$slack > 1e29 ? "none" : [format %.1f $slack]}]\t$status"
}
close $table
puts "leak moves: $moves"

leakage_report after
report_worst_slack -max
report_worst_slack -min
report_tns

# both modes, with the parasitics read again after the second mode
add_shift_mode
read_spef $::env(SPEF)
report_worst_slack -max > $out/leak_timing.rpt
report_worst_slack -min >> $out/leak_timing.rpt
foreach mode {func shift} {
  set_mode $mode
  puts "leak timing $mode"
  report_worst_slack -max
  report_worst_slack -min
}
set_mode func
report_checks -path_delay max -group_path_count 10 -format end >> $out/leak_timing.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $out/leak_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out/leak_paths.rpt
report_checks -path_delay min -group_path_count 3 -corner fast -digits 1 >> $out/leak_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/leak_electrical.rpt

# endpoints near the margin
set histogram [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$margin + 20}]] {
  set bin [expr {int(floor([get_property $path slack] / 2.0)) * 2}]
  dict incr histogram $bin
}
set file [open $out/leak_slack.txt w]
foreach bin [lsort -integer [dict keys $histogram]] {
  puts $file "$bin [dict get $histogram $bin]"
}
close $file

report_stage final
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAPx*_ASAP7_75t_*} $out/final.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
