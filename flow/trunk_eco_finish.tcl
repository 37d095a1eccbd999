set ::clock_tree_built 1
source flow/corners.tcl
set_propagated_clock [all_clocks]
add_shift_mode
set block [ord::get_db_block]

# The routing blockages that kept the tracks beside the new trunk wire free go.
set file [open $out/trunk_blockages.txt]
set listed [split [string trim [read $file]] "\n"]
close $file
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set entry "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {$entry in $listed} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != [llength $listed]} {
  error "$removed of [llength $listed] trunk blockages found"
}
puts "trunk eco: $removed routing blockages removed"

# Flavour swaps on the paths that the rerouted nets slowed, each to a faster threshold voltage of
# the same cell: the flavours share footprint, pins and wiring and differ in implant layers only.
set swapped 0
foreach {name master_name} $::env(TRUNK_SWAPS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set old [$inst getMaster]
  if {[regsub {_(L|R|SL)$} [$old getName] {}] ne [regsub {_(L|R|SL)$} $master_name {}]
      || [$old getName] eq $master_name} {
    error "$master_name is no other flavour of [$old getName] ($name)"
  }
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "$master_name and [$old getName] differ in size"
  }
  if {![$inst swapMaster $master]} {
    error "$name could not take $master_name"
  }
  puts "trunk eco: $name [$old getName] to $master_name"
  incr swapped
}
puts "trunk eco: $swapped flavour swaps"

# cells in their places, fill and decap as release 1.6 left them
check_placement

# wiring checks
set opens [check_routed_layout $out/final_drc.rpt]
set antennas [check_antennas -report_file $out/final_antenna.rpt]
puts "final checks: $opens wiring faults, $antennas antenna violations"

# the new trunk wire and the wires of the rerouted nets, for the picture
set file [open $::env(ECO_NETS)]
set eco_nets [split [string trim [read $file]] "\n"]
close $file
set marks [open $out/eco_marks.txt w]
set shape [odb::dbShape]
foreach name [concat [list $::env(TRUNK_NET)] $eco_nets] {
  set kind [expr {$name eq $::env(TRUNK_NET) ? "trunk" : "wire"}]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [[$block findNet $name] getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      puts $marks "$kind $name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}
close $marks

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAPx*_ASAP7_75t_*} $out/final.v
report_stage final
