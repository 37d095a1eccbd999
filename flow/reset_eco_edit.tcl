source flow/load.tcl
set block [ord::get_db_block]

proc inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$name/$pin is not connected"
  }
  return $net
}

proc expect_master {name master} {
  set found [[[inst $name] getMaster] getName]
  if {![string match $master $found]} {
    error "$name is $found, not $master"
  }
}

proc expect_same {name pin net} {
  if {[pin_net $name $pin] ne $net} {
    error "$name/$pin is on [[pin_net $name $pin] getName], not [$net getName]"
  }
}

# the instance that drives a net, and the input pins on it
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "[$net getName] has no driving cell"
}

proc inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

# the output of a register, or of the inverter that its QN drives
proc register_out {name} {
  return [pin_net $name QN]
}

proc inverted {net} {
  foreach load [inputs $net] {
    lassign $load name pin
    if {![string match spare_* $name] && [string match INV* [[[inst $name] getMaster] getName]]} {
      return [pin_net $name Y]
    }
  }
  error "no inverter on [$net getName]"
}

# the register that a net copies through buffers and inverters, and whether it is inverted
proc copied_from {net} {
  set inversions 0
  while 1 {
    set name [driver $net]
    set master [[[inst $name] getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set net [pin_net $name A]
    } elseif {[string match INV* $master] || [string match CKINV* $master]} {
      set net [pin_net $name A]
      incr inversions
    } else {
      return [list [string map {\\ {}} $name] [expr {$inversions % 2}]]
    }
  }
}

proc expect_copy {net register inverted} {
  if {[copied_from $net] ne [list $register $inverted]} {
    error "[$net getName] is not a copy of $register (inverted $inverted): [copied_from $net]"
  }
}

# the input pins that a net reaches through buffers
proc buffered_inputs {net} {
  set found {}
  foreach load [inputs $net] {
    lassign $load name pin
    if {[string match BUF* [[[inst $name] getMaster] getName]] && ![string match spare_* $name]} {
      lappend found {*}[buffered_inputs [pin_net $name Y]]
    } else {
      lappend found $load
    }
  }
  return $found
}

# the input pin of a cell whose net copies a driver
proc pin_copying {name driver inverted} {
  set found {}
  foreach iterm [[inst $name] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [copied_from $net] eq [list $driver $inverted]} {
      lappend found [[$iterm getMTerm] getName]
    }
  }
  if {[llength $found] != 1} {
    error "$name has [llength $found] inputs copying $driver (inverted $inverted)"
  }
  return [lindex $found 0]
}

# clock divider: phase and divider share one next-state gate, an AND of !phase and the
# synchronizer's output, which now takes the reset tree's register instead
set divider_next [pin_net {u_clocks.divider$_SDFF_PP0_} D]
expect_same {u_clocks.phase$_SDFF_PP0_} D $divider_next
set divider_gate [driver $divider_next]
expect_master $divider_gate AND2*
expect_same $divider_gate A [register_out {u_clocks.phase$_SDFF_PP0_}]
set core_sync [inverted [register_out {u_clocks.u_core_sync.stage[2]$_DFF_PN0_}]]
expect_same $divider_gate B $core_sync
set core_tree_n [register_out {u_clocks.core_tree_n$_DFF_P_}]

# cfg_rst_n_core's synchronizer: release 1.2's register becomes the second stage
set sync_local [pin_net spare_7_1 Y]
expect_same spare_20_9 D $sync_local

# QUEUE_LEVEL's register, its next state and clear_request
set level_inputs {}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend level_inputs [pin_net "u_queue.level\[$bit\]\$_DFF_P_" D]
}
set clear_n [register_out {u_queue.clear_request$_DFFE_PP_}]

# commands: command_first of release 1.2, the core reset copy and the command register
set command_first [pin_net u_regs._05437_ Y]
set first_n_gate u_regs._05438_
expect_master $first_n_gate INV*
expect_same $first_n_gate A $command_first
set command_first_n [pin_net $first_n_gate Y]
expect_master u_regs._05437_ AND2*
expect_same u_regs._05437_ A [pin_net spare_20_8 Y]
# The register's own output carries the slave's reset paths with little time to spare, so the
# new gates take the copy after the first buffer of its hold chain to the scan path
set in_reset ""
foreach load [inputs [register_out {u_clocks.core_rst_n_regs$_DFF_P_}]] {
  lassign $load name pin
  if {[string match BUF* [[[inst $name] getMaster] getName]] && ![string match spare_* $name]} {
    if {$in_reset ne ""} {
      error "the core reset register drives more than one buffer"
    }
    set in_reset [pin_net $name Y]
  }
}
if {$in_reset eq ""} {
  error "the core reset register drives no buffer"
}
expect_copy $in_reset {u_clocks.core_rst_n_regs$_DFF_P_} 0
set command_n [register_out {u_regs.command$_SDFF_PP0_}]

# the state decode of STATE_WAIT_RAMP, the two inputs of the ramp answer's AND3 other than
# ramp_finished, and command_seen
set ramp_done_gate u_regs._05774_
expect_master $ramp_done_gate AND3*
set wait_ramp {}
foreach pin {A B C} {
  set net [pin_net $ramp_done_gate $pin]
  if {[copied_from $net] ne [list {u_regs.ramp_finished$_SDFFE_PP1P_} 1]} {
    lappend wait_ramp $net
  }
}
if {[llength $wait_ramp] != 2} {
  error "$ramp_done_gate has [llength $wait_ramp] state inputs"
}
set seen_n [register_out {u_regs.command_seen$_DFF_P_}]

# s_axi_rresp[1]: (enabled value or held value) and the configuration reset; the held value is
# an AND3 of the register with the two terms that no assignment is enabled
set rresp_flop {u_regs.s_axi_rresp[1]$_SDFFE_PP0P_}
set rresp_next [pin_net $rresp_flop D]
set rresp_gate [driver $rresp_next]
expect_master $rresp_gate OA21*
set cfg_reset {u_clocks.cfg_rst_n_regs$_DFF_P_}
expect_copy [pin_net $rresp_gate B] $cfg_reset 1
set rresp_hold ""
foreach pin {A1 A2} {
  set gate [driver [pin_net $rresp_gate $pin]]
  if {[string match AND3* [[[inst $gate] getMaster] getName]] && ![catch {pin_copying $gate $rresp_flop 1}]} {
    set rresp_hold $gate
  }
}
if {$rresp_hold eq ""} {
  error "$rresp_gate has no held term"
}
set rresp_hold_pin [pin_copying $rresp_hold $rresp_flop 1]
set rresp_held [pin_net $rresp_hold $rresp_hold_pin]

# s_axi_bresp[1]: reset and (held value or enabled value), as AO33, with the held value on the
# A term beside the inverted enable
set bresp_next [pin_net {u_regs.s_axi_bresp[1]$_SDFFE_PP0P_} D]
set bresp_gate [driver $bresp_next]
expect_master $bresp_gate AO33*
set bresp_flop {u_regs.s_axi_bresp[1]$_SDFFE_PP0P_}
set bresp_held_pin ""
set enable_n_pin ""
foreach pin {A1 A2 A3} {
  set source [copied_from [pin_net $bresp_gate $pin]]
  if {$source eq [list $bresp_flop 1]} {
    set bresp_held_pin $pin
  } elseif {$source ne [list $cfg_reset 1]} {
    set enable_n_pin $pin
  }
}
if {$bresp_held_pin eq "" || $enable_n_pin eq ""} {
  error "$bresp_gate does not hold its value on the A term"
}
set bresp_held [pin_net $bresp_gate $bresp_held_pin]

# s_axi_rresp[0] and s_axi_bresp[0]: 0 in every response, so each next state is an AND of the
# register with the terms that no assignment is enabled and the configuration reset; the answer
# clears them as the RTL's SLVERR does, also from a value that no reset gave
set low_holds {}
foreach flop {{u_regs.s_axi_rresp[0]$_SDFFE_PP0P_} {u_regs.s_axi_bresp[0]$_SDFFE_PP0P_}} {
  set next [pin_net $flop D]
  set gate [driver $next]
  while {[string match BUF* [[[inst $gate] getMaster] getName]] || [string match HB* [[[inst $gate] getMaster] getName]]} {
    set gate [driver [pin_net $gate A]]
  }
  expect_master $gate AND*
  pin_copying $gate $cfg_reset 1
  set pin [pin_copying $gate $flop 1]
  lappend low_holds [list $flop $gate $pin]
}

# capture_failed's next state
set capture_flop {u_regs.capture_failed$_SDFFE_PP0P_}
set capture_next [pin_net $capture_flop D]

# AXI4-Lite flags: each port is the AND of the slave's flag and the configuration reset
# synchronizer's output, whose fall is asynchronous; the slave's own logic takes the flag
set sync_out [inverted [register_out {u_clocks.u_cfg_sync.stage[2]$_DFF_PN0_}]]
set handshakes {}
foreach port {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid} {
  set port_net [$block findNet $port]
  set gate [lindex [copied_from $port_net] 0]
  expect_copy $port_net $gate 0
  expect_master $gate AND2*
  set gated [pin_net $gate Y]
  if {[pin_net $gate A] eq $sync_out} {
    set flag [pin_net $gate B]
  } elseif {[pin_net $gate B] eq $sync_out} {
    set flag [pin_net $gate A]
  } else {
    error "$gate does not take the configuration reset synchronizer"
  }
  foreach load [buffered_inputs $gated] {
    lappend handshakes [list {*}$load $flag $port]
  }
  set flags($port) $flag
}
# aw_ready's flag is an INVx1 of the register whose wire runs to the port's gate at the block's
# edge; the loads inside the slave take their own copy of the register, so that the flag keeps
# its load and its wires
set aw_flag_gate [driver $flags(s_axi_awready)]
expect_master $aw_flag_gate INV*
set aw_ready_n [pin_net $aw_flag_gate A]
if {[lindex [copied_from $aw_ready_n] 1] != 0 || ![string match {u_regs.aw_ready*} [lindex [copied_from $aw_ready_n] 0]]} {
  error "s_axi_awready's flag is not an inverter of the aw_ready register: [copied_from $aw_ready_n]"
}

# Spare groups 6 to 9, 18, 20 and 21, beside the clock divider, the queue and the register
# file. Group 19 is left alone: the register file's wires wall in the pins of its flop.
# Their gates and nets are do-not-touch, which is lifted while they are rewired.
set spares {TIELOx1 INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 AO22x1 DFFHQNx1 TIEHIx1}
set groups {6 7 8 9 18 20 21}
set changed {}
foreach group $groups {
  set index 0
  foreach master $spares {
    expect_master spare_${group}_$index ${master}_*
    [inst spare_${group}_$index] setDoNotTouch 0
    incr index
  }
  set low [$block findNet spare_${group}_low]
  $low setDoNotTouch 0
  lappend changed [$low getName]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::changed $name
  return $net
}

proc wire {name pin net} {
  set iterm [[inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::changed [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::changed [$net getName]
}

# divider and phase from core_tree_n, through an inverter beside the register, because the
# divider's clock comes from the trunk ahead of the top's tree
set core_tree [new_net eco_core_tree]
wire spare_6_1 A $core_tree_n
wire spare_6_1 Y $core_tree
wire $divider_gate B $core_tree

# u_cfg_core_sync: spare_7_9 is the new stage 0, and release 1.2's spare_20_9 stage 1. In shift
# cfg_clk is core_clk, and stage 0 beside release 1.2's inverter would miss hold, so its input
# passes two more inverting spares of the group.
set stage_n [new_net eco_cfg_core_stage_n]
set stage [new_net eco_cfg_core_stage]
set stage_delay_n [new_net eco_cfg_core_delay_n]
set stage_delay [new_net eco_cfg_core_delay]
foreach pin {A1 A2 B1 B2} {
  wire spare_7_7 $pin $sync_local
}
wire spare_7_7 Y $stage_delay_n
foreach pin {A B} {
  wire spare_7_6 $pin $stage_delay_n
}
wire spare_7_6 Y $stage_delay
wire spare_7_9 D $stage_delay
wire spare_7_9 QN $stage_n
wire spare_7_2 A $stage_n
wire spare_7_2 Y $stage
wire spare_20_9 D $stage

# The level registers take 0 while the queue clears. Their next states come from the queue's
# subtractor, whose full adders drive weakly, so bits 1, 3, 5 and 6 are gated in groups 8 and 20
# beside it, and bits 0, 2 and 4, whose next states have stronger drivers, in groups 9 and 21.
# Each gate is a NAND2, or an AOI22 used as one, followed by an inverter, or a NOR2 used as one.
# !clear_request comes from the BUFx4 of the register's hold chain, which drives them all.
set clear_copy_n ""
set net $clear_n
while {$clear_copy_n eq ""} {
  set next ""
  foreach load [inputs $net] {
    lassign $load name pin
    if {![string match spare_* $name] && [string match BUF* [[[inst $name] getMaster] getName]]} {
      set next [pin_net $name Y]
      if {[string match BUFx4* [[[inst $name] getMaster] getName]]} {
        set clear_copy_n $next
      }
      break
    }
  }
  if {$next eq ""} {
    error "clear_request's hold chain has no BUFx4"
  }
  set net $next
}
expect_copy $clear_copy_n {u_queue.clear_request$_DFFE_PP_} 0
set gates {{9 3 9 2} {20 3 8 5} {21 3 21 1} {20 4 20 5} {21 4 21 2} {20 7 20 6} {8 7 8 2}}
for {set bit 0} {$bit < 7} {incr bit} {
  set fill [lindex $level_inputs $bit]
  lassign [lindex $gates $bit] group_a index_a group_b index_b
  set next_n [new_net eco_level_next_n_$bit]
  set next [new_net eco_level_next_$bit]
  set first spare_${group_a}_$index_a
  if {[string match AOI22* [[[inst $first] getMaster] getName]]} {
    foreach pin {A1 B1} {
      wire $first $pin $fill
    }
    foreach pin {A2 B2} {
      wire $first $pin $clear_copy_n
    }
  } else {
    expect_master $first NAND2*
    wire $first A $fill
    wire $first B $clear_copy_n
  }
  wire $first Y $next_n
  set inverter spare_${group_b}_$index_b
  if {[string match INV* [[[inst $inverter] getMaster] getName]]} {
    wire $inverter A $next_n
  } else {
    foreach pin {A B} {
      wire $inverter $pin $next_n
    }
  }
  wire $inverter Y $next
  wire "u_queue.level\[$bit\]\$_DFF_P_" D $next
}

# command_cut in spare_9_9, set by the core reset and cleared by command_first, whose inverted
# copy it takes so that command_first keeps its load; spare_9_1 (INVx2) drives command_cut to
# the answer beside the responses
set cut_n [new_net eco_command_cut_n]
set cut [new_net eco_command_cut]
set cut_next [new_net eco_command_cut_next]
wire spare_9_9 QN $cut_n
wire spare_9_1 A $cut_n
wire spare_9_1 Y $cut
wire spare_9_8 A1 $in_reset
wire spare_9_8 A2 $in_reset
wire spare_9_8 B1 $cut
wire spare_9_8 B2 $command_first_n
wire spare_9_8 Y $cut_next
wire spare_9_9 D $cut_next

# command_cut && (command_seen || STATE_WAIT_RAMP) enters both responses where they hold their
# value, so that the state's own assignments come first. It is made in group 18 beside the
# responses; command_seen reaches it through spare_20_2 (INVx2), so that its register keeps a
# short load, and spare_18_2 (INVx2) drives the answer.
set seen [new_net eco_command_seen]
set seen_local_n [new_net eco_command_seen_n]
set waiting_n [new_net eco_wait_ramp_n]
set cut_open [new_net eco_cut_open]
set cut_answer_n [new_net eco_cut_answer_n]
set cut_answer [new_net eco_cut_answer]
wire spare_20_2 A $seen_n
wire spare_20_2 Y $seen
wire spare_18_1 A $seen
wire spare_18_1 Y $seen_local_n
wire spare_18_4 A [lindex $wait_ramp 0]
wire spare_18_4 B [lindex $wait_ramp 1]
wire spare_18_4 Y $waiting_n
wire spare_18_3 A $seen_local_n
wire spare_18_3 B $waiting_n
wire spare_18_3 Y $cut_open
foreach pin {A1 B1} {
  wire spare_18_7 $pin $cut
}
foreach pin {A2 B2} {
  wire spare_18_7 $pin $cut_open
}
wire spare_18_7 Y $cut_answer_n
wire spare_18_2 A $cut_answer_n
wire spare_18_2 Y $cut_answer

set rresp_held_cut [new_net eco_rresp_held]
wire spare_18_8 A1 $rresp_held
wire spare_18_8 A2 $rresp_held
wire spare_18_8 B1 $cut_answer
wire spare_18_8 B2 $cut_answer
wire spare_18_8 Y $rresp_held_cut
wire $rresp_hold $rresp_hold_pin $rresp_held_cut

set bresp_held_cut [new_net eco_bresp_held]
wire spare_7_8 A1 $bresp_held
wire spare_7_8 A2 $bresp_held
wire spare_7_8 B1 $cut_answer
wire spare_7_8 B2 $cut_answer
wire spare_7_8 Y $bresp_held_cut
wire $bresp_gate $bresp_held_pin $bresp_held_cut

set low_spares {spare_18_5 spare_7_5}
foreach hold $low_holds spare $low_spares {
  lassign $hold flop gate pin
  set held [new_net eco_[expr {[string match *rresp* $flop] ? "rresp" : "bresp"}]_low_held]
  wire $spare A [register_out $flop]
  wire $spare B $cut_answer
  wire $spare Y $held
  wire $gate $pin $held
}

# a capture read fails at a core reset
set capture_next_cut [new_net eco_capture_failed_next]
wire spare_21_8 A1 $capture_next
wire spare_21_8 A2 $capture_next
wire spare_21_8 B1 $in_reset
wire spare_21_8 B2 $in_reset
wire spare_21_8 Y $capture_next_cut
wire $capture_flop D $capture_next_cut

# the slave's handshakes on its own flags, aw_ready's through spare_7_4
set aw_copy [new_net eco_aw_ready]
foreach pin {A B} {
  wire spare_7_4 $pin $aw_ready_n
}
wire spare_7_4 Y $aw_copy
foreach handshake $handshakes {
  lassign $handshake name pin flag port
  wire $name $pin [expr {$port eq "s_axi_awready" ? $aw_copy : $flag}]
}
puts "eco edit: [llength $handshakes] handshake pins moved to the slave's flags"

# gates and tie nets back to do-not-touch, the flops left free as before
foreach group $groups {
  foreach index {0 1 2 3 4 5 6 7 8 10} {
    [inst spare_${group}_$index] setDoNotTouch 1
  }
  [$block findNet spare_${group}_low] setDoNotTouch 1
}

# Wires of every net whose pins changed are removed, to be routed again. A buffered copy that
# lost its only load keeps its driver alone and has nothing to route.
set changed [lsort -unique $changed]
set routed {}
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend routed $name
  } else {
    puts "eco edit: $name keeps one pin"
  }
}
set file [open $out/eco_nets.txt w]
puts $file [join $routed "\n"]
close $file
puts "eco edit: [llength $routed] nets to route"

# The core area is not in the DEF, so the merge takes it from here.
set core [$block getCoreArea]
set file [open $out/eco_core.txt w]
puts $file "[$core xMin] [$core yMin] [$core xMax] [$core yMax]"
close $file

write_db $out/eco_edit.odb
write_def $out/eco_edit.def
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAPx*_ASAP7_75t_*} $out/eco_edit.v
