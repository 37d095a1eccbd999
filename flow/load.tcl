set level $::env(LEVEL)
set out $::env(OUT)
set_thread_count $::env(THREADS)

foreach file $::env(LIBERTY) {
  read_liberty $file
}

# netlist for the first stage, else the previous database
if {$::env(IN_DB) eq ""} {
  foreach file $::env(LEF) {
    read_lef $file
  }
  read_verilog $::env(NETLIST)
  link_design $level
} else {
  read_db $::env(IN_DB)
}

read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# layers up to M6 in a partition, M7 at the top
proc routing_layers {} {
  global level
  set top_layer [expr {$level eq "sardana_duc" ? "M7" : "M6"}]
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}
if {$::env(IN_DB) ne ""} {
  routing_layers
}

proc save_stage {stage} {
  global out
  write_db $out/$stage.odb
  write_def $out/$stage.def
}

proc report_stage {stage} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts "stage $stage: $cells cells, [format %.1f $area] um2"
}

# fix a cell on the first free sites from x in the row at y
proc fix_near {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set left [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach other [$block getInsts] {
        if {[$other getPlacementStatus] eq "NONE" || $other eq $inst} {
          continue
        }
        set taken [$other getBBox]
        if {[$taken yMin] < [$box yMax] && [$taken yMax] > [$box yMin] && [$taken xMin] < $left + $width && [$taken xMax] > $left} {
          set left [expr {$left + (([$taken xMax] - $left + $site - 1) / $site) * $site}]
          set moved 1
        }
      }
    }
    # no room before the row end cap
    if {$left + $width > [$box xMax]} {
      error "row at [ord::dbu_to_microns [$box yMin]] is full from [ord::dbu_to_microns $x] on"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  error "no row at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] for [$inst getName]"
}
