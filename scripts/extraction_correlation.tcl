set started [clock milliseconds]
set level $::env(LEVEL)
set report_file $::env(REPORT)
set endpoint_count $::env(ENDPOINTS)
set tolerance $::env(TOLERANCE)
set_thread_count $::env(THREADS)

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "extraction correlation: $text"
}

proc finish {} {
  global level faults figures started report_file
  set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
  set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
  set line "EXTRACTION CORRELATION $verdict $level:"
  if {[info exists figures]} {
    append line " $figures"
  }
  if {[llength $faults]} {
    append line " ([join $faults {; }])"
  }
  append line [format " in %.0f s" $seconds]
  set channel [open $report_file a]
  puts $channel "\n$line"
  close $channel
  puts $line
  exit [expr {[llength $faults] ? 1 : 0}]
}

proc seconds_since {start} {
  format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]
}

set channel [open $report_file w]
puts $channel "Extraction correlation of $level against sign-off's extraction"
puts $channel ""
foreach name {IN_DB SDC SIGNOFF_SPEF SIGNOFF_FAST_SPEF FLOW_SPEF MATCHED_SPEF OPEN_SPEF} {
  puts $channel [format "%-18s %s" [string tolower $name] $::env($name)]
}
close $channel

# A parasitics file must be of this level and end with its last net. A cut file would leave the
# nets after the cut on whatever was read before.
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
foreach file [concat $slow_liberty $fast_liberty $::env(IN_DB) $::env(SDC)] {
  if {![file readable $file]} {
    fault "missing $file"
  }
}
set spefs [dict create signoff_slow $::env(SIGNOFF_SPEF) signoff_fast $::env(SIGNOFF_FAST_SPEF) flow $::env(FLOW_SPEF) \
  open $::env(OPEN_SPEF)]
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

# both corners' libraries, each scene taking its own
foreach file [concat $slow_liberty $fast_liberty] {
  read_liberty $file
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fault "the database holds [$block getName], not $level"
  finish
}

set ::clock_tree_built 1
set_mode func
if {[catch {read_sdc $::env(SDC)} message]} {
  fault "constraints: $message"
  finish
}
set_propagated_clock [all_clocks]

# extraction with the setting matched to sign-off
source $::env(EXTRACTION_HOOKS)
set matched_spef $::env(MATCHED_SPEF)
file mkdir [file dirname $matched_spef]
file delete -force $matched_spef
set start [clock milliseconds]
if {[catch {
  extract_as_signoff $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $matched_spef
} message]} {
  fault "matched extraction: $message"
  finish
}
set extraction_seconds [seconds_since $start]
check_spef $matched_spef
dict set spefs matched $matched_spef

# one scene per extraction and corner, sign-off's extraction of the fast corner at the fast corner
set start [clock milliseconds]
dict for {name file} $spefs {
  if {[catch {read_spef -name $name $file} message]} {
    fault "parasitics $name: $message"
  }
}
if {[llength $faults]} {
  finish
}
set extractions {signoff flow matched open}
foreach name $extractions {
  set slow_spef [expr {$name eq "signoff" ? "signoff_slow" : $name}]
  set fast_spef [expr {$name eq "signoff" ? "signoff_fast" : $name}]
  define_scene slow_$name -mode func -liberty $slow_liberty -spef $slow_spef
  define_scene fast_$name -mode func -liberty $fast_liberty -spef $fast_spef
}
set reading_seconds [seconds_since $start]

# Drivers without parasitics, except those without a load. The count covers every scene at once,
# a driver being counted when any extraction lacks it.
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
  fault "$missing loaded drivers without parasitics in one or more of the extractions"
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

proc figure {value} {
  if {$value eq ""} {
    return none
  }
  format %.2f $value
}

proc worst_slack_of {side scene} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  get_property [lindex $paths 0] slack
}

# The endpoints are the worst on sign-off's extraction, and each is looked up on the other two.
set summary [dict create]
foreach {check side corner} {setup max slow hold min fast} {
  set start [clock milliseconds]
  set paths [find_timing_paths -path_delay $side -scenes ${corner}_signoff -group_path_count $endpoint_count \
    -endpoint_path_count 1 -sort_by_slack]
  set paths [lrange $paths 0 [expr {$endpoint_count - 1}]]
  if {[llength $paths] < $endpoint_count} {
    fault "$check: [llength $paths] endpoints on sign-off's extraction, not $endpoint_count"
  }
  set rows {}
  set largest [dict create flow 0.0 matched 0.0 open 0.0]
  set largest_at [dict create flow "" matched "" open ""]
  set over 0
  foreach path $paths {
    set pin [get_property $path endpoint]
    set reference [get_property $path slack]
    set row [list [get_full_name $pin] $reference]
    foreach name {flow matched open} {
      set slack [endpoint_slack $pin $side ${corner}_$name]
      if {$slack eq ""} {
        fault "$check: no path to [get_full_name $pin] on the $name extraction"
        lappend row "" ""
        continue
      }
      set difference [expr {$slack - $reference}]
      lappend row $slack $difference
      if {abs($difference) > [dict get $largest $name]} {
        dict set largest $name [expr {abs($difference)}]
        dict set largest_at $name [get_full_name $pin]
      }
      if {$name eq "open" && abs($difference) > $tolerance} {
        incr over
      }
    }
    lappend rows $row
  }
  set worst [dict create]
  foreach name $extractions {
    dict set worst $name [worst_slack_of $side ${corner}_$name]
  }
  dict set summary $check [list $worst $largest $largest_at $over [llength $rows]]

  set channel [open $report_file a]
  puts $channel "\n$check at $corner corner, mode func, worst $endpoint_count endpoints on sign-off's extraction (ps)\n"
  puts $channel [format "%-10s %12s %12s %12s %12s" "worst" signoff flow matched open]
  puts $channel [format "%-10s %12.2f %12.2f %12.2f %12.2f" slack {*}[lmap name $extractions {dict get $worst $name}]]
  puts $channel [format "%-10s %12s %12.2f %12.2f %12.2f" "max |diff|" "" [dict get $largest flow] [dict get $largest matched] \
    [dict get $largest open]]
  puts $channel ""
  puts $channel [format "%10s %10s %10s %10s %10s %10s %10s  %s" "(a)" "(b)" "(b)-(a)" "(c)" "(c)-(a)" "(d)" "(d)-(a)" endpoint]
  foreach row $rows {
    lassign $row name reference flow_slack flow_difference matched_slack matched_difference open_slack open_difference
    puts $channel [format "%10.2f %10s %10s %10s %10s %10s %10s  %s" $reference [figure $flow_slack] [figure $flow_difference] \
      [figure $matched_slack] [figure $matched_difference] [figure $open_slack] [figure $open_difference] $name]
  }
  puts $channel "\n$check took [seconds_since $start] s"
  close $channel

  if {$over} {
    fault "$check: $over endpoints over $tolerance ps on the open extractor's, the largest [format %.2f [dict get $largest open]] ps at [dict get $largest_at open]"
  }
}

set channel [open $report_file a]
puts $channel "\nmatched extraction $extraction_seconds s, reading and scenes $reading_seconds s"
close $channel

set parts {}
dict for {check values} $summary {
  lassign $values worst largest
  lappend parts [format "%s WNS %.2f/%.2f/%.2f/%.2f ps (signoff/flow/matched/open), max |diff| %.2f ps flow, %.2f ps matched, %.2f ps open" \
    $check [dict get $worst signoff] [dict get $worst flow] [dict get $worst matched] [dict get $worst open] \
    [dict get $largest flow] [dict get $largest matched] [dict get $largest open]]
}
set figures [join $parts "; "]
finish
