Release 1.6: core reset fixes on the spares of release 1.5's top
================================================================

Release 1.5's top RTL had three faults around a core reset alone: ``QUEUE_LEVEL`` read up to 127
in the first ``cfg_clk_out`` cycles after the reset, a ramp access or capture read cut by the
reset was answered OKAY without being carried out, and the ``cfg_clk`` divider took the core reset
synchronizer's output, whose fall is asynchronous, into its next state. Release 1.6 mends them in
``eco/reset_rtl.patch`` and wires the change from release 1.1's spare cells on release 1.5's routed
top (``flow/reset_eco_edit.tcl``, ``make reset-eco``). The partition is release 1.3's. The plan,
the patched logic and the spares are in ``doc/reset_eco.rst``. Every figure below comes from the
build of this record's commits, rebuilt from an empty build folder (releases 1.1 to 1.5 in 47
minutes).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - run
     - what
     - result
   * - R1
     - the lock's bench (``eco/tb.patch``) on release 1.5's RTL, sign-off's bench check
       (``signoff/sardana_duc_strip.toml --only bench``)
     - bench FAIL, 18 of 19 runs passed; ``r2_axi_core_reset`` reported 18 errors: ``QUEUE_LEVEL``
       read at ``cfg_clk_out`` edge 1 answered 0x7e and 0x7c and at edge 2 0x79, and a core reset
       swept over the access answered OKAY and not carried out at +4 and +5 core cycles for the
       ramp write, +4 to +7 for the ramp read and +3 to +11 for the capture read
   * - R2
     - ``make check-reset-crossing`` and ``check-reset-crossing-1.5``
     - release 1.6's top: RESET CROSSING PASS, 6 asynchronously cleared registers; release 1.5's
       top: FAIL, 57 registers take the output of ``u_clocks.u_cfg_sync.stage[2]`` (56:
       ``cfg_rst_n_core``, ``cfg_tree_n`` and the slave's registers through its gated flags) or
       ``u_clocks.u_core_sync.stage[2]`` (``core_tree_n``, ``divider``, ``phase``) beyond the
       registered copy; the partition passes
   * - M1
     - the ECO as commit 2cc9cb6 left it (62 nets), project equivalence (``make
       reset-eco-equiv``, release 1.6's synthesis stages as hints), run before this record's
       rebuild
     - INCONCLUSIVE: "no relation between the registers was found; name the reset"
   * - M2
     - M1 with ``s_axi_rresp[0]`` and ``s_axi_bresp[0]`` cleared by the cut answer (68 nets);
       sign-off ``--only slack,equiv,rtl,frozen,goals``
     - equiv and rtl PASS, frozen PASS; slack FAIL: setup -4.154 ps at SS in func,
       ``u_clocks.core_rst_n_regs`` to ``u_regs.capture_data[13]``; hold -2.175 ps at TT and
       -8.313 ps at FF in shift, ``u_clocks.u_cfg_sync.stage[2]`` to ``spare_7_9``
   * - M3
     - M2 with the AO22s of ``command_cut`` and ``capture_failed`` on the core reset's buffered
       copy and two inverting spares before ``spare_7_9`` (70 nets); sign-off ``--only
       slack,frozen,goals``
     - slack PASS at every corner and mode: setup +7.730 ps, hold +12.748 ps (release 1.5:
       +7.752, +12.748); frozen PASS
   * - S0
     - whole sign-off of M3 at TT, stopped after 24 of its checks
     - electrical FAIL: 23 pins over the 320 ps slew limit at SS, worst ``spare_21_4/A``
       0.497 ns and ``spare_7_3/A`` 0.490 ns; the other 23 checks passed (bench 19 of 19,
       equiv, rtl, slack, power, lvs, routing among them)
   * - M4
     - M3 with no weak driver on a long wire (72 nets); sign-off ``--only
       slack,electrical,frozen,goals``
     - electrical PASS, 13 of 13; slack PASS: setup +7.807 ps, hold +12.748 ps; frozen PASS
   * - T1
     - a trial between M3 and M4 with ``command_cut`` and the answer in group 19
     - did not route: 51 violations left, the flop's QN walled in by the register file's wires
   * - E1
     - M2's final netlist against release 1.6's RTL, project equivalence with release 1.6's stages
       alone
     - INCONCLUSIVE: 12 registers of ``u_equalizer.slice_i[0]`` without partner, no relation found
   * - E2
     - M3, and then M4, project equivalence with release 1.6's and release 1.2's stages as hints
     - EQUIVALENT (exit 0) in about three minutes each, mode replace, registers free, the Lean
       checker accepting the certificate
   * - S1, S2
     - sign-off of release 1.3's partition at full load, TT and SS
     - SIGNOFF PASS, 28 checks each (the TT run, repeated with ``--record``, 27 and record not
       applicable); setup +10.776 ps, hold +8.616 ps; 71.754 mW at TT and
       59.315 mW at SS, as in release 1.5
   * - S3
     - sign-off of release 1.6's top at full load at TT (``--record``)
     - SIGNOFF PASS, 30 checks (antenna, rebuilt, faults and record not applicable): setup
       +7.807 ps, hold +12.748 ps; 394.62 mW with the partitions (estimate); static drop 1.562% on
       VDD at ``u_part0`` and 1.610% on VSS at ``u_part2``; bench 19 of 19, lines 99.86% and
       branches 98.69%, mutants 28 of 30 and 18 of 20 in control; frozen, goals (0 cells added,
       removed or moved, 72 nets rerouted), equiv, rtl and drc pass; about 63 minutes on 4 cores
   * - S4
     - sign-off of release 1.6's top at full load at SS (``--record``)
     - SIGNOFF PASS, 30 checks: setup +7.807 ps, hold +12.748 ps; 335.64 mW (estimate); static
       drop 1.635% on VDD at the queue SRAM and 1.643% on VSS at ``u_part2`` (release 1.5: 1.64% /
       1.64%); mutants 28 of 30 and 18 of 20; frozen, goals, equiv, rtl and drc pass; 71 minutes
       on 4 cores
   * - P1
     - ``make power-1.6`` at commit 65cc0a1: sign-off's power check on release 1.6's top and
       release 1.3's partition in each operating mode at TT and SS and at the full-load peak at
       TT, SS and FF, with the static drop at full load
     - power passes in all 18 runs; every mode and corner of the block within 0.01 mW of
       release 1.5's (table below); drop at FF 1.70% / 1.76%; the dropped region draws 0.42% (TT)
       and 0.39% (SS) of a live one's dynamic power

M1 to M3
--------

In M1 the answer to a cut access set bit 1 of each response where the response holds its value.
The RTL writes SLVERR, ``2'b10``, so it also writes 0 to bit 0, which the netlist held. Both bits 0
are 0 in every response, so this differs only from a power-up value, but the project's
equivalence check compares from any power-up state and could not relate them. M2 adds a NOR2 to
each bit 0 (``spare_18_5``, ``spare_6_5``), which clears the held value with the answer.

Sign-off's slack check on M2 found two misses:

- The AO22s that set ``command_cut`` and ``capture_failed`` took ``!core_rst_n`` from the QN of
  ``u_clocks.core_rst_n_regs``. Four more pins and about 80 um of wire raised its load to
  17.6 fF and its slew to 229 ps at SS, and the slave's reset path through ``rebuffer5697`` to
  ``u_regs.capture_data[13]`` missed by 4.154 ps. M3 takes the copy after ``hold53111``, the
  first buffer of the hold chain that the core reset drives to a scan input, which leaves the
  register with its three loads of release 1.5.
- In shift ``cfg_clk`` is ``core_clk``. ``spare_7_9``, the synchronizer's new first stage, sits
  beside ``spare_7_1``, release 1.2's inverter of ``cfg_sync_n``: at FF its D arrived at
  227.3 ps, 11.1 ps after its own clock, against 8 ps of uncertainty and 11.4 ps of hold time. M3 puts ``spare_7_7`` (AOI22) and ``spare_7_6``
  (NOR2), each used as an inverter, between them.

M3 to M4
--------

S0 found every slew fault on new wiring, where a weak driver had a long wire:

- Level bits 1, 3 and 5 took their next state straight from a full adder of the queue's
  subtractor (``FAx1``, output ``SN``, at about x = 310 um) to gates in groups 9, 21 and 7, 37 to
  52 um away: 0.382, 0.497 and 0.490 ns at the gates. M4 gates bits 1, 3, 5 and 6 in groups 8
  and 20 beside the subtractor, and bits 0, 2 and 4, whose next states come from an ``AO21x1``
  or an ``INVx1``, in groups 9 and 21.
- The copy of ``!clear_request`` came from an AOI22x1 in group 20 with seven gates in four
  groups (0.375 ns). M4 takes the BUFx4 of the register's own hold chain.
- The answer came from a NOR2x1 in group 20, with its loads in groups 6 and 18, 60 to 80 um
  away (0.41 ns). M4 makes it in group 18 beside the responses, drives ``command_cut`` there
  from an INVx2 (``spare_9_1``), ``command_seen`` from an INVx2 beside its register
  (``spare_20_2``), and the answer from an INVx2 (``spare_18_2``); the gates of
  ``s_axi_bresp`` moved from group 6 to group 7.
- ``aw_ready``'s flag, an INVx1 whose wire runs to the port's AND gate at x = 197 um, had lost
  its M5 wire to the reroute and taken the two moved loads (0.342 ns at the gate). In M4 those
  loads take ``spare_7_4``'s copy, and the flag keeps its wires.

T1 tried ``command_cut`` and the whole answer in group 19, between the command's registers and the
responses. The router left 51 violations: the register file's wires wall in the QN pin of the
group's flop, as the trial routes of the first mapping had found.

E1 and E2
---------

The project's equivalence job with release 1.6's synthesis stages alone (E1, on M2's netlist)
ended without an answer: it found no partner for 12 of the equalizer's registers. The layout's
netlist comes from release 1.1's synthesis and release 1.2's ECO, whose synthesis stages pair
them; given both folders of stages as hints, the checker proved M3's final netlist equal to
release 1.6's patched RTL (E2), and then M4's. ``make reset-eco-equiv`` now passes both folders.

Project checks on release 1.6's top
-----------------------------------

On M4's layout (``make reset-eco-checks``, ``reset-eco-handoff``, ``check-reset-crossing-cases``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``make reset-eco-clock-report``
     - CLOCK REPORT PASS in func and shift; every figure within 0.2 ps of release 1.5's (top
       ``core_clk`` insertion 373.8 ps and skew 49.7 ps, ``cfg_clk`` insertion 438.4 ps at the top
       and 519.4 ps in a partition). M3's layout had put the whole ``cfg_clk`` tree 1.0 to 1.1 ps
       later; the cause was not traced
   * - ``make reset-eco-clock-slew``
     - CLOCK SLEW PASS, worst 57.0 ps at the top and 52.5 ps in the partition, both modes, on the
       flow's own extraction, which the check read then. On the open extractor's parasitics, which
       give sign-off's figures, the same layout fails: ``core_clk_west_buffer/A`` 62.0 ps at SS
       against 60 ps (``runs/trunk_eco_1_7.rst``, run C1; release 1.7 mends it)
   * - ``make reset-eco-slvt-share``
     - SLVT SHARE PASS, 6,010 of 81,001 cells, 7.4%
   * - ``make reset-eco-check-floorplan``
     - FLOORPLAN CHECK PASS: outline, channels, SRAMs and halos as release 1.5, 16 chains of 641 top
       flops
   * - ``make reset-eco-flat-timing``
     - FLAT TIMING PASS: setup +7.8 ps and hold +11.5 ps between registers (release 1.5: +7.7,
       +11.5); on port paths, which the check reports and sign-off's slack check judges with the
       port budgets, -3.4 ps with 2 failing at SS in func, worst ``sysref`` to
       ``u_scheduler.sysref_sample`` (release 1.5's top in ``make strip-flat-timing`` in this build: -2.9 ps, 1 failing)
   * - ``make reset-eco-equiv``
     - EQUIV PASS (E2)
   * - ``make reset-eco-scan-shift``
     - SCAN SHIFT PASS, 16 chains of 3,490 or 3,491 flops, 0 of 256 bits wrong, four-state
   * - ``make reset-eco-reset-xprop``, ``reset-eco-reset-xprop-rtl``
     - RESET XCHECK PASS on the netlists and on the patched RTL
   * - ``make reset-eco-wires``
     - ECO WIRES PASS: 72 listed nets, 0 faults; nine listed nets lost wires on M5 to M7
       (``_2234_``, ``net16861``, ``net16894``, ``net16895``, ``net16896``, ``net4525``,
       ``u_regs._01373_``, ``u_regs._01810_``, ``u_regs._01822_``)
   * - ``make reset-eco-xor``
     - GDS XOR PASS: 12 layers differ (M2 to M7 and their vias), all allowed
   * - ``make reset-eco-handoff``
     - LEF COMPARE PASS: 712 pins and the obstructions identical to release 1.5's, in the same
       order
   * - ``make check-reset-crossing-cases``
     - the four hand-written cases exit 0, 1, 1 and 2 as expected
   * - ``make check-core-reset-sweep`` (commit c9d02c7, on the patched RTL)
     - CORE RESET SWEEP PASS, 132 points: ``STATUS``, ``CONTROL`` and ``CAPTURE_CONTROL`` 22 OKAY
       and 2 SLVERR each, ``QUEUE_HI`` 18 and 10, ramp high half 24 and 8, every OKAY carried out
       where the effect survives the reset; a response first at core edge +1 once in each kind
   * - ``make check-core-reset-sweep-1.5``
     - release 1.5's RTL fails as it must: ``CONTROL``, ``CAPTURE_CONTROL`` and ramp writes cut at
       +0 to +2 answered OKAY and not carried out; ``cfg_clk_out`` stops one edge earlier and
       restarts at edge 4

Sign-off's verdict lines of S3 (S4's are the same, with 30 checks)::

    PASS  frozen       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  bench        19 of 19 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    figures: ... power_mw=394.62 period_ns=0.67817 setup_slack_ns=0.007807 hold_slack_ns=0.012748
    SIGNOFF PASS sardana_duc_reset: 30 passed; not applicable: antenna, rebuilt, faults, record

Pictures: ``runs/pictures/sardana_duc_reset_routed.png`` and
``runs/pictures/sardana_duc_reset_spares.png`` (``make reset-eco-picture``), the used spares in red
and the rerouted wires in yellow.

Power of each operating mode (P1)
---------------------------------

Sign-off's power check (``make power-1.6``, commit 65cc0a1, 3 threads a run) on release 1.6's top,
each partition counted with release 1.3's partition run of the same mode and corner, in mW with
leakage in parentheses. The block's figures count each SRAM with its typical-only model, so they
are estimates. Release 1.5's figures are its ``make power-1.5`` runs.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - block 1.6
     - block 1.5
     - partition
   * - full load (peak)
     - TT
     - 394.62 (1.02)
     - 394.61 (1.02)
     - 71.754
   * - full load (peak)
     - SS
     - 335.64 (1.82)
     - 335.63 (1.82)
     - 59.315
   * - full load (peak)
     - FF
     - 504.16 (0.98)
     - 504.15 (0.98)
     - 94.768
   * - full workload
     - TT
     - 143.96 (1.04)
     - 143.95 (1.04)
     - 15.312
   * - full workload
     - SS
     - 131.24 (1.96)
     - 131.24 (1.96)
     - 13.337
   * - half carriers
     - TT
     - 247.62 (1.03)
     - 247.61 (1.03)
     - 36.396
   * - half carriers
     - SS
     - 216.03 (1.86)
     - 216.03 (1.86)
     - 30.556
   * - all dropped
     - TT
     - 86.06 (1.06)
     - 86.06 (1.06)
     - 2.052
   * - all dropped
     - SS
     - 84.64 (2.06)
     - 84.63 (2.06)
     - 2.647

The static drop of the full-load runs equals S3's and S4's (1.562% / 1.610% at TT, 1.635% /
1.643% at SS), and at FF it is 1.70% on VDD at ``u_part0`` and 1.76% on VSS at ``u_part2`` (release 1.5:
1.70% / 1.76%), against 2.0%. ``make power-gated-duc_partition_leak`` on the partition's
half-carrier runs: carrier 1's gated region draws 0.42% (TT) and 0.39% (SS) of carrier 0's
dynamic power, against 5%.

Release run
-----------

A fresh clone of commit 65cc0a1 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release`` from 02:29 to 05:04 UTC (2 h 34 min). The rebuild of releases 1.1 to 1.6
took 35 minutes, and every final DEF equals the record's: partition ``cbea4f73``, release 1.1's top
``c04e0db9``, release 1.2 ``ac8b0925``, release 1.3 ``b94e53b8`` and ``4efc28ad``, release 1.4
``c403c7e7``, release 1.5 ``9d802d99``, release 1.6 ``1202d9cf`` (GDS ``01e80649``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - result
   * - partition, TT (``duc_partition_full``)
     - SIGNOFF PASS, 27 checks: +10.776 / +8.616 ps, 71.754 mW
   * - partition, SS (``duc_partition_full_ss``)
     - SIGNOFF PASS, 27 checks: 59.315 mW
   * - top, TT (``sardana_duc_reset``)
     - SIGNOFF PASS, 30 checks: +7.807 / +12.748 ps, 394.62 mW
   * - top, SS (``sardana_duc_reset_ss``)
     - SIGNOFF PASS, 30 checks: +7.807 / +12.748 ps, 335.64 mW
   * - ``power-1.6``
     - 18 runs, the figures of P1; dropped region 0.42% / 0.39%
   * - project checks
     - every target passed (clock reports and slew, shares, floorplans, flat timing of releases 1.3
       to 1.6, equivalence, scan shift, four-state reset, layer XOR, LEF comparisons, netlist and
       wire checks, reset crossing, extraction correlation, context timing), with ``strip-timing``
       open under ``strip_endpoint_loss``, except ``shift-drop`` and ``shift-ir`` (below)

The clone did not sit beside the locked limits, so sign-off's lock check had nothing to compare
(N/A) and each level counts one check fewer than release 1.5's release run. ``signoff lock`` in a
checkout of 65cc0a1 beside them gave LOCK PASS (46 locked files, none missing or changed).

``shift-drop`` and ``shift-ir`` were not made: the strip top's full-load power runs that they read
stopped at once with "there is no file design.json". Release 1.6 had moved the design file out of
``signoff/sardana_duc_eco_common.toml`` and left ``signoff/power/sardana_duc.toml`` without one,
which commit 355f544 mends (make exit 2). In the same clone and build folder at 355f544, a first
try with ``HOLD_FLOW=1`` failed another way: with held inputs every make call streams the strip
top's GDS again and so restarts its power runs, and the make calls of ``shift-drop`` and
``shift-ir`` started the TT run together (another run using its folder). Commit bc51b53 runs the
two checks in turn in ``make signoff`` (``release-shift``), and ``make release-shift`` there, without
``HOLD_FLOW``, gave:

exit 0 (05:43 to 06:14 UTC). The strip stage was taken again (the netlist and DEF unchanged; GDS
``3e004598`` as before) and its full-load power runs at SS and TT were made. ``shift-drop`` is open
under ``shift_drop_bound`` as in release 1.5 (56 and 57 of 1,851 partition tiles, 86 and 90 of
10,127 top tiles at SS and TT), and ``shift-ir`` gives the top 0.74% / 0.71% at SS and 0.60% /
0.58% at TT, every node at most 0.516 of its full-load drop, with the partition's ingest band open
under the same row::

    SHIFT DROP OPEN: tiles draw more in shift than at full load, listed in signoff/pending as shift_drop_bound
    SHIFT IR PASS sardana_duc SS VDD: shift drops 0.7386% at worst, full load 1.6356%; every node drops less in shift, at most 0.516 of its full-load drop
    SHIFT IR OPEN duc_partition TT VSS: 6714 nodes drop more in shift than at full load, the most by 0.0790 mV at clkbuf_leaf_2__1249_, ...

At 355f544 in the same build, ``make check-core-reset-sweep`` printed CORE RESET SWEEP PASS and
``check-core-reset-sweep-1.5`` failed release 1.5's RTL as it must. Later commits change records
and documents only.

Open
----

- The spare flops ``spare_7_9`` and ``spare_9_9`` join release 1.2's two on no scan chain, so four
  top registers are not scanned; no fault coverage was computed.
- A ramp read answered SLVERR after a core reset returns the data of an earlier ramp access, as
  the interface states; only a capture read returns 0.
- The bench checks the cut accesses at each core cycle of one ramp write, one ramp read and one
  capture read (``r2_axi_core_reset``), and the core reset sweep the cut ``STATUS``, ``CONTROL``,
  ``CAPTURE_CONTROL``, ``QUEUE_HI`` and ramp writes, on the RTL without delays and with the
  ready signals held high (``doc/checks.rst``).
