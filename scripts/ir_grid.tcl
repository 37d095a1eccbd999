# Static drop of one supply net, fed at the chip model's points, for grids and modes that sign-off
# does not measure. Layer resistances come from the platform's RC settings: a metal's per-length
# figure at its minimum width gives its sheet resistance, and a via's figure is per cut.
foreach file $::env(LEF) {
  read_lef $file
}
read_def $::env(DEF)

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set rc [open $::env(RC_SCRIPT)]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name kohm_per_um]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$kohm_per_um * 1000.0 * [ord::dbu_to_microns [$layer getWidth]]}]
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name kohm]} {
    [$tech findLayer $name] setResistance [expr {$kohm * 1000.0}]
  }
}
close $rc

# IDEAL_LAYERS gives layers next to no resistance, to show each layer's share of a drop
foreach name [expr {[info exists ::env(IDEAL_LAYERS)] ? $::env(IDEAL_LAYERS) : {}}] {
  [$tech findLayer $name] setResistance 0.0001
}

set volts $::env(VOLTS)
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $volts
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# instance power, by the name without the escapes that DEF adds to hierarchical names
set scene [sta::cmd_scene]
set watts [dict create]
set power [open $::env(POWER)]
while {[gets $power line] >= 0} {
  lassign [split $line "\t"] name figure
  dict set watts $name $figure
}
close $power
set attached 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst $scene [dict get $watts $name]
    dict unset watts $name
    incr attached
  }
}
puts "ir grid: power on $attached instances"
if {[dict size $watts]} {
  error "[dict size $watts] instances of the power file are not in the layout, such as [lindex [dict keys $watts] 0]"
}

# Without FEEDS the supply pins are the sources, as for a partition. With FEEDS the pins become plain
# straps and the feed points the only sources.
set net [$block findNet $::env(NET)]
if {[info exists ::env(FEEDS)] && $::env(FEEDS) ne ""} {
  set straps [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $straps [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net feed]
  }
  set pin [odb::dbBPin_create $port]
  set half [expr {[ord::microns_to_dbu $::env(FEED_SIZE)] / 2}]
  set feeds 0
  set points [open $::env(FEEDS)]
  while {[gets $points line] >= 0} {
    lassign $line layer x y
    set feed_layer [$tech findLayer $layer]
    if {[llength $line] != 3 || $feed_layer eq "NULL" || ![string is double -strict $x] || ![string is double -strict $y]} {
      error "unparsed feed point: $line"
    }
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $pin $feed_layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    incr feeds
  }
  close $points
  $pin setPlacementStatus FIRM
  puts "ir grid: $feeds feed points on $::env(NET)"
} else {
  puts "ir grid: the pins of $::env(NET) are the sources"
}

analyze_power_grid -net $::env(NET) -voltage_file $::env(OUT)/$::env(NET).voltage.csv -enable_em \
  -em_outfile $::env(OUT)/$::env(NET).current.csv
