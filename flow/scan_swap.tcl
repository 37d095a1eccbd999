source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# Rising-edge flops become mux-D scan flops of the same size, name, place and nets. Flops with an
# asynchronous reset (reset synchronizers) have no scan version and stay off the chains. Registers
# that generate a clock (the cfg_clk divider) and spare flops are left as they are.
set clock_registers {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      foreach cell [get_fanin -to $source -startpoints_only -only_cells] {
        dict set clock_registers [get_full_name $cell] 1
      }
    }
  }
}

set flops {}
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[dict exists $clock_registers [string map {\\ {}} [$inst getName]]]} {
    incr kept
    continue
  }
  lappend flops $inst
}

set swapped 0
foreach inst $flops {
  regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> size vt
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]

  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}
global_connect

puts "scan: $swapped flops swapped, $kept clock registers kept"
report_stage scan
save_stage scan
