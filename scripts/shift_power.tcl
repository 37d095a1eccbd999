set out $::env(OUT)
file mkdir $out

# layout, timing views and parasitics
foreach lef $::env(LEF) {
  read_lef $lef
}
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# shift activity of the netlist simulation
read_saif -scope $::env(SCOPE) $::env(SAIF)

# The timer takes the activity of clock network pins from the clock definition, whatever the
# simulation gave them, so every clock must run at the simulated shift rate. A generated clock
# follows its master.
set period [expr {$::env(SHIFT_PERIOD_NS) * 1e-9}]
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    continue
  }
  if {abs([$clock period] - $period) > 1e-3 * $period} {
    puts "Error: clock [get_name $clock] has a period of [format %.3f [expr {[$clock period] * 1e9}]] ns, not the shift period"
    exit 1
  }
}

# Every other signal pin of a cell with a timing view must take its activity from the simulation.
# Pins that the shift constraints hold constant (test_mode, scan_en) may be left out.
set pins 0
set clocked 0
set constant 0
set missing {}
foreach pin [get_pins -hierarchical *] {
  if {[[$pin instance] liberty_cell] eq "NULL" || [$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
    continue
  }
  incr pins
  set origin [lindex [get_property $pin activity] 2]
  if {$origin eq "clock"} {
    incr clocked
  } elseif {$origin eq "constant"} {
    incr constant
  } elseif {$origin ne "saif"} {
    lappend missing "[get_full_name $pin] $origin"
  }
}
set report [open $out/unannotated.txt w]
puts $report [join $missing \n]
close $report
set annotated [expr {$pins - $clocked - $constant - [llength $missing]}]
puts "activity: $pins signal pins, $annotated from the simulation, $clocked from the clocks, $constant constant,\
  [llength $missing] without activity"
if {[llength $missing] > 0} {
  puts "Error: [llength $missing] pins have no activity from the simulation (first: [lindex $missing 0]), see $out/unannotated.txt"
  exit 1
}

# Macros count as sign-off counts them: Liberty power plus a fixed figure per instance of a master
# (MACRO_MW, as "master=mW ..."), which for a partition at the top is the power of its own run.
set macro_mw [dict create]
foreach item [split [string trim [expr {[info exists ::env(MACRO_MW)] ? $::env(MACRO_MW) : ""}]]] {
  if {$item eq ""} {
    continue
  }
  lassign [split $item =] master figure
  dict set macro_mw $master $figure
}

# per-instance power with the footprint, and totals by group
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set groups {cells sram partition}
foreach group $groups {
  dict set totals $group {0.0 0.0 0.0 0.0 0.0}
  dict set counts $group 0
}
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tx0_um\ty0_um\tx1_um\ty1_um"
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set db_inst [sta::sta_to_db_inst $inst]
  set master [[$db_inst getMaster] getName]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  set box [$db_inst getBBox]
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}]
  puts $table [join [list [string map {\\ {}} $name] $master $internal $switching $leakage $total {*}$corners] \t]

  set added [expr {[dict exists $macro_mw $master] ? [dict get $macro_mw $master] * 1e-3 : 0.0}]
  if {[string match fake* $master]} {
    set group sram
  } elseif {$master eq "duc_partition"} {
    set group partition
  } else {
    set group cells
  }
  lassign [dict get $totals $group] sum_internal sum_switching sum_leakage sum_added sum_total
  dict set totals $group [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
    [expr {$sum_leakage + $leakage}] [expr {$sum_added + $added}] [expr {$sum_total + $total + $added}]]
  dict incr counts $group
}
close $table

# totals in watts; added_w is the fixed macro figure
set summary [open $out/totals.tsv w]
puts $summary "group\tinstances\tinternal_w\tswitching_w\tleakage_w\tadded_w\ttotal_w"
set all {0.0 0.0 0.0 0.0 0.0}
foreach group $groups {
  set row [dict get $totals $group]
  puts $summary [join [list $group [dict get $counts $group] {*}$row] \t]
  set all [lmap a $all b $row {expr {$a + $b}}]
}
puts $summary [join [list all [tcl::mathop::+ {*}[dict values $counts]] {*}$all] \t]
close $summary
puts "shift power: [format %.3f [expr {[lindex $all 4] * 1e3}]] mW in [tcl::mathop::+ {*}[dict values $counts]] instances"

report_power > $out/power.rpt
