set started [clock milliseconds]
set corner $::env(CORNER)
set mode $::env(MODE)
set report_file $::env(REPORT)
set_thread_count $::env(THREADS)

# faults that fail the run regardless of slack
set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "flat timing: $text"
}

proc finish {} {
  global corner mode faults figures started report_file
  set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
  set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
  set line "FLAT TIMING $verdict $corner $mode:"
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

# INSTANCE_SPEFS, as INSTANCE=FILE pairs, gives each partition instance its own parasitics in place
# of PARTITION_SPEF.
set instance_spefs [dict create]
if {[info exists ::env(INSTANCE_SPEFS)]} {
  foreach pair $::env(INSTANCE_SPEFS) {
    if {![regexp {^([^=]+)=(.+)$} $pair -> instance file]} {
      fault "INSTANCE_SPEFS entry '$pair' is not INSTANCE=FILE"
      continue
    }
    dict set instance_spefs $instance $file
  }
}
set spef_names [expr {[dict size $instance_spefs] ? {TOP_NETLIST TOP_SPEF PARTITION_NETLIST SDC} :
  {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF SDC}}]

set channel [open $report_file w]
puts $channel "Flat timing of sardana_duc, $corner corner, $mode mode"
puts $channel ""
foreach name $spef_names {
  puts $channel [format "%-18s %s" [string tolower $name] $::env($name)]
}
dict for {instance file} $instance_spefs {
  puts $channel [format "%-18s %s" "spef of $instance" $file]
}
close $channel

# inputs
set partition_spefs [expr {[dict size $instance_spefs] ? [dict values $instance_spefs] : $::env(PARTITION_SPEF)}]
foreach file [concat $::env(LEF) $::env(LIBERTY) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_NETLIST) \
    $partition_spefs $::env(SDC)] {
  if {![file readable $file]} {
    fault "missing $file"
  }
}
if {[llength $faults]} {
  finish
}

# views of this corner only
foreach file $::env(LEF) {
  read_lef $file
}
foreach file $::env(LIBERTY) {
  read_liberty $file
}

# both netlists, linked with -hier to keep each partition an instance for its parasitics
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design -hier sardana_duc} message]} {
  fault "the top does not link ($message, see the log)"
  finish
}

# The linker gives each partition copy after the first a renamed module.
set partitions {}
foreach cell [get_cells *] {
  set module [get_property $cell ref_name]
  if {$module eq "duc_partition" || [string match duc_partition_* $module]} {
    lappend partitions [get_full_name $cell]
  }
}
if {![llength $partitions]} {
  fault "no instance of duc_partition in the top"
}
set partition_cells {}
foreach partition $partitions {
  if {![get_property [get_cells $partition] is_hierarchical]} {
    fault "$partition is not linked to the partition netlist"
    continue
  }
  dict set partition_cells $partition [llength [get_cells $partition/*]]
}

# cells without a timing view, except tap cells without signal pins
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $masters $name]} {
    continue
  }
  dict set masters $name 1
  if {[llength [get_lib_cells -quiet */$name]]} {
    continue
  }
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      fault "no timing view of $name"
      break
    }
  }
}

# top parasitics, then the partition parasitics at each copy
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  fault "top parasitics: $message"
}
dict for {instance file} $instance_spefs {
  if {$instance ni $partitions} {
    fault "INSTANCE_SPEFS names $instance, which is no partition instance"
  }
}
foreach partition $partitions {
  set file $::env(PARTITION_SPEF)
  if {[dict size $instance_spefs]} {
    if {![dict exists $instance_spefs $partition]} {
      fault "INSTANCE_SPEFS gives no parasitics of $partition"
      continue
    }
    set file [dict get $instance_spefs $partition]
  }
  if {[catch {read_spef -path $partition $file} message]} {
    fault "parasitics of $partition: $message"
  }
}

# With the hierarchy kept, the timer treats inputs of a gate on different nets as switching together
# (about 11 ps more at an adder carry output), unlike the same netlist linked flat. A layout hook
# turns this off where the tool supports it.
source $::env(LAYOUT_HOOKS)
set joint_inputs "as switching together"
if {[info commands time_inputs_apart] ne ""} {
  time_inputs_apart
  set joint_inputs apart
}

set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  fault "constraints: $message"
  finish
}
set_propagated_clock [all_clocks]

# The link crossings are bounded to one core_clk cycle without a hold check, as in the partition
# constraints. The top constraints leave those paths to the partition timing view, and flat timing
# needs the bound restated for each link clock, which reaches only one partition.
set core_period [get_property [get_clocks core_clk] period]
foreach link_clock [get_clocks -quiet ing_clk*] {
  set_max_delay -ignore_clock_latency $core_period -from $link_clock -to [get_clocks core_clk]
  set_false_path -hold -from $link_clock -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to $link_clock
  set_false_path -hold -from [get_clocks core_clk] -to $link_clock
}

# The top parasitics are read again because the port loads of the constraints are timed wrongly
# until then.
read_spef $::env(TOP_SPEF)

# drivers without parasitics, except those without a load
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
set unloaded 0
foreach partition [concat $partitions top] {
  dict set missing $partition 0
}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fault "unread line of the parasitics report: $name"
    continue
  }
  set net [$pin net]
  if {$net eq "NULL" || $net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unloaded
    continue
  }
  set level top
  foreach partition $partitions {
    if {[string match $partition/* $name]} {
      set level $partition
    }
  }
  dict incr missing $level
}
set missing_total [tcl::mathop::+ {*}[dict values $missing]]
if {$missing_total} {
  fault "$missing_total nets without parasitics"
}

# clocks and constraints
with_output_to_variable text {check_setup -no_clock -generated_clocks -unconstrained_endpoints -loops}
set setup_checks {}
foreach {all count what} [regexp -all -inline {There (?:are|is) (\d+) ([^.]+)\.} $text] {
  lappend setup_checks "$count $what"
  if {[string match *unclocked* $what] || [string match *generated* $what]} {
    fault "$count $what"
  }
}
set clock_pins 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
  incr clock_pins
  if {![sta::is_clock $pin]} {
    incr unclocked
  }
}
if {$unclocked} {
  fault "$unclocked of $clock_pins register clock pins without a clock"
}
set endpoints [sta::endpoint_count]
if {!$endpoints} {
  fault "no timed endpoint"
}

# whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set setup_failing [sta::endpoint_violation_count max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set hold_failing [sta::endpoint_violation_count min]

# registers of each level and top ports
set partition_registers {}
set top_registers {}
foreach register [all_registers] {
  set name [get_full_name $register]
  set inside 0
  foreach partition $partitions {
    if {[string match $partition/* $name]} {
      set inside 1
    }
  }
  if {$inside} {
    lappend partition_registers $register
  } else {
    lappend top_registers $register
  }
}
set top_starts [concat $top_registers [all_inputs -no_clocks]]
set top_ends [concat $top_registers [all_outputs]]

# worst path as {slack start end}, empty if there is none
proc worst_path {from to side} {
  set ends [find_timing_paths -from $from -to $to -path_delay $side -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  list [expr {[$end slack] * 1e12}] [$end startpoint] [$end endpoint]
}

set kinds [list \
  "partition to top" $partition_registers $top_ends \
  "top to partition" $top_starts $partition_registers \
  "inside a partition" $partition_registers $partition_registers \
  "inside the top" $top_starts $top_ends]
set crossings {}
foreach {kind from to} $kinds {
  foreach side {max min} {
    dict set crossings $kind $side [worst_path $from $to $side]
  }
}

# report
set channel [open $report_file a]
puts $channel ""
foreach partition $partitions {
  if {[dict exists $partition_cells $partition]} {
    puts $channel "$partition linked, [dict get $partition_cells $partition] cells"
  }
}
set by_level [join [lmap {level count} $missing {string cat "$level $count"}] ", "]
puts $channel "nets without parasitics: $missing_total ($by_level); drivers without load: $unloaded"
puts $channel "register clock pins: $clock_pins, $unclocked without a clock; timed endpoints: $endpoints"
puts $channel "inputs of a gate on different nets timed $joint_inputs"
foreach line $setup_checks {
  puts $channel "check_setup: $line"
}

puts $channel ""
puts $channel [format "%-8s %10s %12s %10s" check "WNS (ps)" "TNS (ps)" failing]
puts $channel [format "%-8s %10.1f %12.1f %10d" setup $setup_wns $setup_tns $setup_failing]
puts $channel [format "%-8s %10.1f %12.1f %10d" hold $hold_wns $hold_tns $hold_failing]

puts $channel ""
puts $channel [format "%-20s %-6s %10s  %s" paths check "slack (ps)" "start, end"]
dict for {kind sides} $crossings {
  dict for {side path} $sides {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {![llength $path]} {
      puts $channel [format "%-20s %-6s %10s" $kind $check none]
      continue
    }
    lassign $path slack start end
    puts $channel [format "%-20s %-6s %10.1f  %s, %s" $kind $check $slack [get_full_name $start] [get_full_name $end]]
  }
}
close $channel

dict for {kind sides} $crossings {
  dict for {side path} $sides {
    if {![llength $path]} {
      continue
    }
    lassign $path slack start end
    set channel [open $report_file a]
    puts $channel "\nworst $kind, [expr {$side eq "max" ? "setup" : "hold"}]\n"
    close $channel
    report_checks -from $start -to $end -path_delay $side -fields {slew capacitance} -digits 1 >> $report_file
  }
}

# The verdict is taken on register-to-register paths only. Port paths are reported here and judged
# by sign-off at the top because a port budget counts from the mean clock arrival at the registers.
# Flat, those are mostly partition registers, about 50 ps later than the top registers.
set all_starts [concat [all_registers] [all_inputs -no_clocks]]
set all_ends [concat [all_registers] [all_outputs]]
foreach side {max min} {
  set path [worst_path [all_registers] [all_registers] $side]
  set register_slack($side) [expr {[llength $path] ? [lindex $path 0] : "none"}]
  set ports {}
  foreach path [list [worst_path [all_inputs -no_clocks] $all_ends $side] [worst_path $all_starts [all_outputs] $side]] {
    if {[llength $path]} {
      lappend ports [lindex $path 0]
    }
  }
  set port_slack($side) [expr {[llength $ports] ? [tcl::mathfunc::min {*}$ports] : "none"}]
}
set channel [open $report_file a]
puts $channel ""
foreach side {max min} check {setup hold} {
  puts $channel "$check between registers: $register_slack($side) ps; on port paths: $port_slack($side) ps"
}
close $channel

foreach side {max min} check {setup hold} {
  if {$register_slack($side) eq "none"} {
    fault "no $check path between registers"
  } elseif {$register_slack($side) < 0} {
    fault "$check slack between registers below 0"
  }
}
proc slack_text {value} {
  expr {$value eq "none" ? "none" : [format %.1f $value]}
}
set figures [format "setup WNS %s ps between registers, %s ps on ports, %d failing; hold WNS %s ps between registers, %s ps on ports, %d failing; %d nets without parasitics" \
  [slack_text $register_slack(max)] [slack_text $port_slack(max)] $setup_failing \
  [slack_text $register_slack(min)] [slack_text $port_slack(min)] $hold_failing $missing_total]
finish
