source flow/corners.tcl

set block [ord::get_db_block]
set mode $::env(MODE)
set report_file $::env(REPORT)

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

# extracted wires of the final layout, as the open extractor gives them with the platform's via
# resistances (flow/extract.tcl), which matched sign-off's extraction at every endpoint compared
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "$::env(IN_DB) has no routed wires"
}
if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
  error "no SPEF of the final layout given"
}
if {![file isfile $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
  error "no SPEF $::env(SPEF)"
}
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The limits are read back from the timer through write_sdc, which also catches a limit set through
# a variable or a loop.
set unit [sta::unit_scaled_suffix time]
if {$unit ne "ps"} {
  error "the timer's time unit is $unit, not ps"
}
set written [file tempfile written_sdc .sdc]
close $written
write_sdc $written_sdc
set file [open $written_sdc]
set lines [split [read $file] \n]
close $file
file delete $written_sdc
set limit_of {}
foreach line $lines {
  if {![regexp {^set_max_transition\s.*-clock_path} $line]} {
    continue
  }
  if {![regexp {^set_max_transition\s+-clock_path\s+(?:-rise\s+|-fall\s+)?(\S+)\s+\[get_clocks\s+\{([^\}]+)\}\]$} \
      $line -> value names] || ![string is double -strict $value] || $value <= 0} {
    fail "unread limit: $line"
    continue
  }
  # a rise or fall limit binds both edges
  foreach name $names {
    if {![dict exists $limit_of $name] || $value < [dict get $limit_of $name]} {
      dict set limit_of $name $value
    }
  }
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {![llength $clocks]} {
  error "$::env(SDC) defines no clock"
}
foreach clock $clocks {
  if {![dict exists $limit_of $clock]} {
    fail "no set_max_transition -clock_path for $clock in $::env(SDC)"
  }
}
set tightest [expr {[dict size $limit_of] ? [tcl::mathfunc::min {*}[dict values $limit_of]] : 0}]

# region roots at clock ports, clock muxes and carrier gates
if {$level eq "duc_partition"} {
  set port_regions {core_clk shared cfg_clk cfg_clk ing_clk ing_clk}
  set mux_regions {u_write_clock.u_mux ing_clk}
} else {
  set port_regions {core_clk trunk ing_clk0 ing_clk ing_clk1 ing_clk ing_clk2 ing_clk ing_clk3 ing_clk}
  set mux_regions {u_clocks.u_cfg_mux.u_mux cfg_clk}
}
proc plain_name {object} {
  string map {\\ {}} [$object getName]
}
set root_region {}
set gates {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[dict exists $mux_regions $name]} {
    dict set root_region $inst [dict get $mux_regions $name]
  } elseif {$level eq "duc_partition" && [string match ICG* [[$inst getMaster] getName]]} {
    dict set root_region $inst $name
    lappend gates $name
  }
}
foreach name [dict keys $mux_regions] {
  if {$name ni [lmap inst [dict keys $root_region] {plain_name $inst}]} {
    error "no clock mux $name"
  }
}

# clock nets of this mode, each in the region of the root above it
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets $net 1
}
set region_of_net {}
set queue {}
foreach {port region} $port_regions {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {[dict exists $clock_nets $net]} {
    dict set region_of_net $net $region
    lappend queue $net
  }
}
proc drives_clock {inst} {
  global clock_nets
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $clock_nets [$iterm getNet]]} {
      return 1
    }
  }
  return 0
}
for {set next 0} {$next < [llength $queue]} {incr next} {
  set net [lindex $queue $next]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set region [dict get $region_of_net $net]
    if {[dict exists $root_region $inst]} {
      set region [dict get $root_region $inst]
    }
    foreach out [$inst getITerms] {
      set below [$out getNet]
      if {![$out isOutputSignal] || $below eq "NULL" || ![dict exists $clock_nets $below]
          || [dict exists $region_of_net $below]} {
        continue
      }
      dict set region_of_net $below $region
      lappend queue $below
    }
  }
}

# top trunk from the port to the partition pins, the rest of core_clk as the top tree
if {$level eq "sardana_duc"} {
  set trunk_nets {}
  set queue {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "duc_partition"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $region_of_net $net] && [dict get $region_of_net $net] eq "trunk"} {
        lappend queue $net
      }
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $trunk_nets $net]} {
      continue
    }
    dict set trunk_nets $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [dict exists $clock_nets [$iterm getNet]]} {
        lappend queue [$iterm getNet]
      }
    }
  }
  dict for {net region} $region_of_net {
    if {$region eq "trunk" && ![dict exists $trunk_nets $net]} {
      dict set region_of_net $net "top tree"
    }
  }
}

# ports, cell pins and macro pins on clock nets
set pins {}
set partitions {}
set stray {}
foreach net [dict keys $clock_nets] {
  if {![dict exists $region_of_net $net]} {
    lappend stray [plain_name $net]
    continue
  }
  set net_region [dict get $region_of_net $net]
  foreach bterm [$net getBTerms] {
    dict set pins [$bterm getName] [list [get_ports [$bterm getName]] $net_region]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set region $net_region
    if {$master eq "duc_partition"} {
      set region [plain_name $inst]
      lappend partitions $region
    } elseif {[string match fakeram* $master] || [string match fakeregfile* $master]} {
      set region SRAMs
    } elseif {[dict exists $root_region $inst]} {
      set region [dict get $root_region $inst]
    } elseif {$level eq "sardana_duc" && $net_region in {trunk "top tree"} && [$iterm isInputSignal] && ![drives_clock $inst]} {
      set region "top registers"
    }
    dict set pins "[plain_name $inst]/[[$iterm getMTerm] getName]" [list [sta::db_to_sta_pin $iterm] $region]
  }
}

if {[llength $stray]} {
  fail "[llength $stray] clock nets reached from no clock port, such as [lrange $stray 0 4]"
}

# every clock net's driver annotated from the SPEF
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "unread parasitic annotation report: [string range $annotation 0 200]"
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name ne ""} {
    dict set unannotated [string map {\\ {}} $name] 1
  }
}
set bare {}
foreach net [dict keys $clock_nets] {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [dict exists $unannotated [$bterm getName]]} {
      lappend bare [plain_name $net]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [dict exists $unannotated "[plain_name [$driver getInst]]/[[$driver getMTerm] getName]"]} {
    lappend bare [plain_name $net]
  }
}
if {[llength $bare]} {
  fail "[llength $bare] clock nets without parasitics in $::env(SPEF), such as [lrange $bare 0 4]"
}

# The timer leaves the cfg_clk divider output out of the clock network because it reaches the clock
# mux as data. Each mux input that is not a clock net is therefore traced back through buffers and
# inverters. Where it ends at a clocked cell, that leg and the cell clock pin join the mux region.
foreach inst [dict keys $root_region] {
  if {[plain_name $inst] ni [dict keys $mux_regions]} {
    continue
  }
  set region [dict get $root_region $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [dict exists $clock_nets [$iterm getNet]]} {
      continue
    }
    set leg [list $iterm]
    set clock_inputs {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set leg {}
        break
      }
      lappend leg $driver
      set inputs [lmap pin [[$driver getInst] getITerms] {
        expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]}
      }]
      set clock_inputs [lmap pin $inputs {expr {[dict exists $clock_nets [$pin getNet]] ? $pin : [continue]}}]
      if {[llength $clock_inputs]} {
        lappend leg {*}$clock_inputs
        break
      }
      if {[llength $inputs] != 1} {
        set leg {}
        break
      }
      lappend leg [lindex $inputs 0]
      set net [[lindex $inputs 0] getNet]
    }
    if {[llength $leg] && [llength $clock_inputs]} {
      set names {}
      foreach pin $leg {
        set name "[plain_name [$pin getInst]]/[[$pin getMTerm] getName]"
        dict set pins $name [list [sta::db_to_sta_pin $pin] $region]
        lappend names $name
      }
      puts "clock mux leg: [join [lreverse $names] { -> }]"
    }
  }
}

# regions expected in this mode, without the top link clocks in shift
set expected [expr {$level eq "duc_partition" ? [concat $gates shared cfg_clk ing_clk] : {trunk "top tree" "top registers"}}]
if {$level eq "sardana_duc"} {
  lappend expected {*}[lsort -unique $partitions] SRAMs cfg_clk
  set links 0
  foreach {port region} $port_regions {
    if {$region eq "ing_clk" && [dict exists $region_of_net [[$block findBTerm $port] getNet]]} {
      set links 1
    }
  }
  if {$links} {
    lappend expected ing_clk
  } else {
    puts "no clock on the ing_clk ports in mode $mode"
  }
  if {![llength $partitions]} {
    fail "no clock pin of a duc_partition instance"
  }
}
if {$level eq "duc_partition" && ![llength $gates]} {
  fail "no carrier clock gate"
}
set regions $expected
dict for {name entry} $pins {
  if {[lindex $entry 1] ni $regions} {
    lappend regions [lindex $entry 1]
  }
}
foreach region $expected {
  set count 0
  dict for {name entry} $pins {
    if {[lindex $entry 1] eq $region} {
      incr count
    }
  }
  if {!$count} {
    fail "no clock pin in region $region"
  }
}

# limit at a pin, the tightest of its clocks or else the tightest overall
set limit_at {}
dict for {name entry} $pins {
  set limit $tightest
  set reaching [lmap clock [get_property [lindex $entry 0] clocks] {get_name $clock}]
  set own [lmap clock $reaching {expr {[dict exists $limit_of $clock] ? [dict get $limit_of $clock] : [continue]}}]
  if {[llength $own]} {
    set limit [tcl::mathfunc::min {*}$own]
  }
  dict set limit_at $name $limit
}

# worst rise or fall slew at a pin from the late analysis, as {slew edge}
proc slew_at {pin scene} {
  with_output_to_variable text [list report_slews -scenes $scene $pin]
  if {![regexp {\^\s+([-\d.]+):([-\d.]+)\s+v\s+([-\d.]+):([-\d.]+)} $text -> rise_early rise fall_early fall]} {
    return {}
  }
  expr {$rise >= $fall ? [list $rise rise] : [list $fall fall]}
}

set lines {}
proc out {line} {
  global lines
  lappend lines $line
}
out "clock slew, $level, mode $mode, extracted wires, [dict size $pins] pins"
out "limits, set_max_transition -clock_path: [join [lmap clock $clocks {expr {[dict exists $limit_of $clock] ? "$clock [format %g [dict get $limit_of $clock]] ps" : "$clock none"}}] {, }]"
out ""
out [format "%-6s %-24s %6s %6s %8s %-5s %6s  %s" corner region pins over "slew ps" edge limit "worst pin"]

set over_pins {}
set unread {}
set worst_all {0 {} {} {} 0}
foreach scene {slow fast} {
  set worst {}
  set count {}
  set over {}
  dict for {name entry} $pins {
    lassign $entry pin region
    set slew [slew_at $pin $scene]
    if {![llength $slew] || [lindex $slew 0] <= 0} {
      lappend unread "$scene $name"
      continue
    }
    lassign $slew value edge
    set limit [dict get $limit_at $name]
    dict incr count $region
    if {![dict exists $over $region]} {
      dict set over $region 0
    }
    if {$limit > 0 && $value > $limit} {
      dict incr over $region
      lappend over_pins [list $scene $region $name $value $edge $limit]
    }
    if {![dict exists $worst $region] || $value > [lindex [dict get $worst $region] 0]} {
      dict set worst $region [list $value $edge $limit $name]
    }
    if {$value > [lindex $worst_all 0]} {
      set worst_all [list $value $edge $name $scene $limit]
    }
  }
  foreach region $regions {
    if {![dict exists $worst $region]} {
      out [format "%-6s %-24s %6d %6s %8s %-5s %6s  %s" $scene $region 0 - - - - -]
      continue
    }
    lassign [dict get $worst $region] value edge limit name
    out [format "%-6s %-24s %6d %6d %8.1f %-5s %6s  %s" $scene $region [dict get $count $region] \
      [dict get $over $region] $value $edge [expr {$limit > 0 ? [format %g $limit] : "none"}] $name]
  }
}

if {[llength $over_pins]} {
  out ""
  out "pins over the limit, the worst 40 of each corner:"
  foreach scene {slow fast} {
    set listed [lsort -real -decreasing -index 3 [lmap entry $over_pins {expr {[lindex $entry 0] eq $scene ? $entry : [continue]}}]]
    foreach entry [lrange $listed 0 39] {
      lassign $entry scene region name value edge limit
      out [format "  %-6s %-24s %8.1f ps %-4s limit %g ps  %s" $scene $region $value $edge $limit $name]
    }
    if {[llength $listed] > 40} {
      out "  $scene: [expr {[llength $listed] - 40}] more"
    }
  }
  set counts [lmap scene {slow fast} {
    set count [llength [lsearch -all -index 0 $over_pins $scene]]
    expr {$count ? "$count at $scene" : [continue]}
  }]
  fail "[llength $over_pins] pin slews over the limit ([join $counts {, }])"
}
if {[llength $unread]} {
  foreach entry [lrange $unread 0 19] {
    out "no slew: $entry"
  }
  fail "[llength $unread] pin slews not read"
}

out ""
out "slew: the late analysis, the worse of the rising and the falling edge at each pin"
lassign $worst_all value edge name scene limit
set summary [format "worst %.1f ps %s at %s, %s" $value $edge $name $scene]
if {$limit > 0} {
  append summary [format ", limit %g ps" $limit]
}
if {[llength $failures]} {
  foreach failure $failures {
    out "FAIL $failure"
  }
  out "CLOCK SLEW FAIL: $level $mode, [join $failures {; }]; $summary"
} else {
  out "CLOCK SLEW PASS: $level $mode, [dict size $pins] pins in [llength $regions] regions, $summary"
}

set file [open $report_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
