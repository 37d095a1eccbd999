source flow/load.tcl

set block [ord::get_db_block]
set least 90.0

# core_clk registers without clock gates and dividers, and without those reached only in test mode
# (the ingest write side behind its mux)
set registers {}
foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  set cell [$pin instance]
  set drives_clock 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set drives_clock 1
    }
  }
  if {!$drives_clock} {
    dict set registers [get_full_name $cell] 1
  }
}

# registers below each carrier gate
set gated 0
set lines {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gate [string map {\\ {}} [$inst getName]]
  set count 0
  foreach cell [get_fanout -from [get_pins $gate/GCLK] -only_cells -endpoints_only] {
    if {[dict exists $registers [get_full_name $cell]]} {
      incr count
    }
  }
  lappend lines [format "%-28s %6d registers" $gate $count]
  incr gated $count
}

set total [dict size $registers]
if {$total == 0} {
  error "core_clk reaches no register"
}
set share [expr {100.0 * $gated / $total}]
puts [join [lsort $lines] \n]
puts [format "core_clk registers %d, behind a carrier gate %d, %.1f%% (at least %.0f%%)" $total $gated $share $least]
puts [expr {$share >= $least ? "GATING SHARE PASS" : "GATING SHARE FAIL"}]
