Release 1.7: the west core_clk feed laid again on release 1.6's top
===================================================================

Sign-off's electrical check, run with the SDC's limit on clock paths, finds one pin of release
1.6's top over the 60 ps clock slew limit at SS, in both modes::

    sardana_duc_reset:electrical:slew/func/SS: 1 pins over; worst core_clk_west_buffer/A 0.06202 ns (at most 0.06)
    sardana_duc_reset:electrical:slew/shift/SS: 1 pins over; worst core_clk_west_buffer/A 0.06202 ns (at most 0.06)

and the same two items for ``sardana_duc_reset_ss``. The sign-off command on this machine passed
its electrical check on that layout in release 1.6's record runs (S3 and S4 of
``runs/reset_eco_1_6.rst``, 13 of 13 items), so the project's own clock slew check
(``scripts/clock_slew.tcl``) is the one that must hold the SDC's clock limit. It read 57.0 ps at
the top, because it timed the layout on the flow's own extraction. Release 1.7 mends both: the
check reads the open extractor's parasitics, which give sign-off's figures, and the west feed of
the ``core_clk`` trunk is laid again. The partition is release 1.3's and the RTL release 1.6's; the
netlist is release 1.6's with three cells swapped to a faster flavour. Every figure below comes from the build of this record's commits, rebuilt from an empty
build folder (releases 1.1 to 1.6 in 35 minutes).

Cause
-----

The trunk runs from a root buffer for each half beside the ``core_clk`` port to a branch buffer
near a quarter and three quarters of the width (``flow/cts_top.tcl``). Release 1.1's router laid
the west feed, ``core_clk_west_trunk``, in eight M6 and M7 pieces with twelve M6-M7 vias through
the top's logic; the east feed is one M6 run and one M7 run. The trunk's rule asks for double width
on M4 to M7, which the width tables of M6 and M7 do not allow (0.032 um, then 0.160 um and up), so
both feeds run at the default width over their whole length. On the open extractor's parasitics:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - net
     - wire on M6 and M7
     - resistance
     - capacitance (coupling)
     - slew at the branch buffer, SS / FF
   * - ``core_clk_west_trunk``, release 1.6
     - 131.7 um, 12 vias
     - 1,850 ohm
     - 20.1 fF (6.5)
     - 62.0 / 58.4 ps
   * - ``core_clk_east_trunk``
     - 125.8 um, 1 via
     - 1,688 ohm
     - 15.2 fF (4.4)
     - 50.5 / 47.3 ps
   * - ``core_clk_west_trunk``, release 1.7
     - 128.5 um, 2 vias
     - 1,729 ohm
     - 17.2 fF (6.8)
     - 58.4 / 55.1 ps

The west feed's branch buffer is a BUFx24 with 2.27 fF of input, so the wire sets the slew. The
west partitions also had their clock pins 11 ps after the east ones at SS (the clock report's
spread of the partitions' pins, 11.4 ps against the plan's 5 ps).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - run
     - what
     - result
   * - C1
     - ``make reset-eco-clock-slew`` with the check reading the open extractor's SPEF
       (``build/reset_eco/sardana_duc/final.spef``) in place of the flow's extraction
     - CLOCK SLEW FAIL in func and shift: 1 pin over at slow, ``core_clk_west_buffer/A`` 62.0 ps
       rise (sign-off's item: 0.06202 ns); 58.4 ps at fast. The partition passes at 51.0 ps
   * - C2
     - the same check on the tops of releases 1.2 to 1.5 (``eco-clock-slew``, ``leak-``,
       ``grid-``, ``strip-clock-slew``)
     - the same failure on each, 62.0 ps at ``core_clk_west_buffer/A``: none of the later stages
       touched the trunk
   * - W1
     - a trial: the west feed's M6 and M7 pieces at 0.160 um, the next width that the layer allows,
       extracted in place (no routing, no rule check)
     - 81.2 ps at the branch buffer: the wide wire's capacitance grows faster than its
       resistance falls; dropped
   * - W2
     - the west feed laid as one M6 run on the root stub's track (y = 2.192 um) and one M7 run
       at x = 112.400 um to the branch stub, with the 12 nets that had metal on those tracks, beside
       them or on a cut in between routed again, blockages on the track each side while they were
       (``flow/trunk_eco_edit.tcl``)
     - 58.4 ps at SS; router markers 0, wiring faults 0, antennas 0
   * - W3
     - as W2 with the M6 run on the track of the east feed (y = 1.36 um), reached by M7 beside the
       root stub; 10 nets routed again
     - 61.7 ps at SS; dropped
   * - T1
     - sign-off of W2's top at SS, ``--only slack,electrical,clocks`` (its own ``--out``)
     - PASS, PASS, PASS: setup +6.332 ps, hold +12.748 ps (release 1.6: +7.807, +12.748); the four
       paths under +7.807 ps all run through nets that W2 routed again or that lost neighbours'
       distance (below)
   * - W4
     - W2 with two cells on those paths swapped in place to the SLVT flavour of the same cell
       (``u_overrange._3233_``, OR2x2 RVT, and ``rebuffer5741``, BUFx3 RVT; ``TRUNK_SWAPS``);
       whole sign-off at TT and SS, stopped after 19 (TT) and 25 (SS) checks had passed
     - frozen, electrical, clocks, lvs and the rest passed; slack 42 of 42: setup +7.5 ps, still
       ``u_equalizer.dac_i[3]`` to
       ``u_overrange.i_low_product[19]``; the capture path left the worst ones. Flat timing +7.5 ps
       between registers
   * - W5
     - W4 with the full adder of those three paths swapped as well (``u_overrange._4214_``, FAx1
       LVT, 85.4 ps at SS on W2)
     - the layout of release 1.7: 58.4 ps at the branch buffer; router markers 0, wiring faults 0,
       antennas 0; flat timing +7.5 ps between registers
   * - W6
     - W5 with ``net7331`` and ``net6596`` kept on their tracks beside the new wire, at the layer's
       own spacing, and only the capture path's swap
     - not built: the edit stage, with an option to keep them that is not in the repository,
       stopped, since ``net7331``'s via landings on M6 would stand 0.021 um from the new wire, under
       the 0.032 um spacing
   * - S1, S2
     - sign-off of release 1.3's partition at full load, TT and SS
     - SIGNOFF PASS, 28 checks each; run again with ``--record`` before S3 and S4, 27 checks each
       and record not applicable, figures unchanged in ``runs/signoff.csv``
   * - S3
     - sign-off of release 1.7's top at full load at TT (``--record``)
     - SIGNOFF PASS, 30 checks (antenna, rebuilt, faults and record not applicable): setup
       +7.546 ps, hold +12.748 ps; 394.62 mW with the partitions (estimate); static drop 1.562% on
       VDD at ``u_part0`` and 1.610% on VSS at ``u_part2``; bench 19 of 19, lines 99.86% and
       branches 98.69%, mutants 28 of 30 and 18 of 20 in control; frozen, goals (0 cells added,
       removed or moved, 3 resized, 13 nets rerouted), equiv, rtl, electrical, clocks and drc
       pass; about 62 minutes on 4 cores
   * - S4
     - sign-off of release 1.7's top at full load at SS (``--record``)
     - SIGNOFF PASS, 30 checks: setup +7.546 ps, hold +12.748 ps; 335.64 mW (estimate); static
       drop 1.635% on VDD at the queue SRAM and 1.643% on VSS at ``u_part2``; mutants 28 of 30 and
       18 of 20; frozen, goals, equiv, rtl and drc pass; about 62 minutes on 4 cores
   * - P1
     - ``make power-1.7``: sign-off's power check on release 1.7's top and release 1.3's
       partition in each operating mode at TT and SS and at the full-load peak at TT, SS and FF
     - power passes in all 18 runs (the nine of release 1.3's partition and nine of the top): every
       mode and corner of the block within 0.01 mW of release 1.6's (table below); static drop at
       full load 1.562% / 1.610% at TT, 1.635% / 1.643% at SS and 1.704% / 1.757% at FF (VDD /
       VSS), as release 1.6; the dropped region draws 0.42% (TT) and 0.39% (SS) of a live one's
       dynamic power

Slack of W2 and W4
------------------

Twelve nets were routed again beside the new wire. Three of them lie on paths with little slack,
which fell (the project's timer with the partition's views, SS; the output ports against the
SDC's output delay):

.. list-table::
   :header-rows: 1
   :widths: 30 35 17 18

   * - net
     - worst path through it
     - release 1.6
     - release 1.7
   * - ``net7331``
     - ``u_equalizer.dac_i[3]`` to ``dac_i[3]``
     - +12.91 ps
     - +4.78 ps
   * - ``net6596``
     - ``u_equalizer.dac_i[4]`` to ``dac_i[4]``
     - +19.77 ps
     - +6.29 ps
   * - ``net7653``
     - ``u_capture.read_stage[1]`` to ``u_capture.read_data[1]``
     - +16.51 ps
     - +7.07 ps

Their lengths hardly change (``net7331`` 59.0 to 59.3 um), but their new tracks carry more
capacitance (``net7331``'s driver sees 19.15 fF against 14.13), and ``net5741``, which was not
routed again, has rerouted neighbours (13.09 to 15.85 fF). Sign-off times output ports from the mean
clock arrival with its port budgets; its four worst setup paths at SS in func on W2 (T1) were
``u_equalizer.dac_i[3]`` through ``net7331`` and ``u_overrange._3233_`` to
``u_overrange.i_low_product[19]``, ``[20]`` and ``[21]`` (+6.3, +6.8, +7.3 ps), and
``u_capture.read_stage[1]`` through ``net5741`` and ``net7653`` to ``u_capture.read_data[1]``
(+7.4 ps), then release 1.6's worst, ``u_equalizer.operand_q[5][2]`` (+7.8 ps). The project's flat
timing on W2 gave +6.3 ps between registers (release 1.6: +7.8) and -3.1 ps on port paths
(release 1.6: -3.4), which sign-off's slack check judges with the port budgets.

W4 swaps the OR2x2 shared by the three overrange paths (51.7 ps at SS) and the BUFx3 of the
capture path (69.2 ps) from RVT to SLVT, in place; W5 adds the LVT full adder that the three
overrange paths share after it. The flavours share footprint, pins and wires, and the GDS differs
from W2's on the implant layer 97/0 only. Flip-flops stay LVT, the one flavour of the sequential
library that the flow loads. On W5 sign-off's worst setup is +7.546 ps at SS in func (S3, S4), still from
``u_equalizer.dac_i[3]`` to ``u_overrange.i_low_product[19]``, now through a sibling branch of the
multiplier (``u_overrange._3248_``, already SLVT, and three LVT full adders): bit 3 of the
equalizer's output feeds many branches of nearly equal delay, so each swap moves the worst path to
the next. Release 1.6's worst path, ``u_equalizer.operand_q[5][2]`` to
``u_equalizer.row_q[0][5][20]``, follows at +7.8 ps. The 0.3 ps between them stays open, with its
cause: ``net7331`` must leave its tracks beside the new wire, since its via landings would stand
0.021 um from it against the layer's 0.032 um (W6).

Project checks on release 1.7's top
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``make trunk-eco-clock-slew``
     - CLOCK SLEW PASS in func and shift: top 58.8 ps at ``core_clk_u_part0_buffer/A`` (its leg,
       unchanged), 58.4 ps at ``core_clk_west_buffer/A``; partition 51.0 ps
   * - ``make trunk-eco-clock-report``
     - CLOCK REPORT PASS in func and shift; spread of the partitions' ``core_clk`` pins 7.2 ps at
       SS (release 1.6: 11.4 ps), ``u_part0`` and ``u_part1`` 4.1 ps earlier; skew between any two
       ``core_clk`` registers 108.6 ps at SS and 74.9 ps at FF (release 1.6: 113.5, 78.8); top
       ``core_clk`` insertion 374.5 ps (373.8), ``cfg_clk`` 439.1 ps (438.4)
   * - ``make trunk-eco-flat-timing``
     - FLAT TIMING PASS: setup +7.5 ps and hold +11.5 ps between registers (release 1.6: +7.8,
       +11.5); port paths -3.1 ps at SS in func, 2 failing, judged by sign-off with the port
       budgets (release 1.6: -3.4)
   * - ``make trunk-eco-netlist``
     - NETLIST SWAPS PASS: the final netlist equals release 1.6's with the three swaps applied, and
       nothing else differs. Given W2's netlist, which lacks them, and W4's two swaps, the
       script failed (2 lines differ beyond the swaps). A flavour swap keeps the cell's function, so release
       1.6's equivalence, scan shift and four-state reset results are taken for release 1.7 and
       were not rerun; sign-off's equiv and rtl checks ran on it (S3, S4)
   * - ``make trunk-eco-wires``
     - ECO WIRES PASS: 13 listed nets (the feed and the 12), 0 faults; every other net keeps its
       wires
   * - ``make trunk-eco-xor``
     - GDS XOR PASS against release 1.6's top: 14 layers differ (M2 to M7 and their vias, and the
       implant layers 97/0 and 98/0 of the swapped cells), all allowed
   * - ``make trunk-eco-check-floorplan``, ``trunk-eco-slvt-share``
     - FLOORPLAN CHECK PASS; SLVT SHARE PASS, 6,013 of 81,001 cells, 7.4% (release 1.6: 6,010)
   * - ``make trunk-eco-handoff``
     - LEF COMPARE PASS: 712 pins and the obstructions identical to release 1.6's, in the same
       order; Liberty views at SS, TT and FF written each in a session of its own

The nets routed again: ``ing_clk1_buffered`` (link 1's clock after its port buffer, 0.8 um of M6
beside the new run), ``net3505``, ``net41611``, ``net41767``, ``net41798``, ``net6596``,
``net7331``, ``net7653``, ``s_axi_rdata[15]``, ``u_capture._0810_``, ``u_equalizer._03232_`` and
``u_ramp1._0333_``.

Sign-off's verdict lines of S3 (S4's are the same, with 30 checks)::

    PASS  frozen       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    figures: ... power_mw=394.62 period_ns=0.67817 setup_slack_ns=0.007546 hold_slack_ns=0.012748
    SIGNOFF PASS sardana_duc_trunk: 30 passed; not applicable: antenna, rebuilt, faults, record

This sign-off command does not hold the SDC's limit on clock paths in its electrical check; the
project's clock slew check above does (58.8 ps, limit 60 ps).

Pictures: ``runs/pictures/sardana_duc_trunk_routed.png`` and ``runs/pictures/sardana_duc_trunk_feed.png``
(``make trunk-eco-picture``), the new feed in red and the rerouted wires in yellow.

What is not covered
-------------------

The new feed keeps 1.6 ps to the limit at SS, and the top's setup 0.3 ps less than release 1.6's. The other trunk nets keep the tapered rule, and the
east feed is not changed. The clock reports come from the flow's own extraction, as before; only
the clock slew check moved to the open extractor. The rerouted nets' coupling is not separately
reported.

Power of each operating mode (P1)
---------------------------------

Sign-off's power check (``make power-1.7``, 3 threads a run) on release 1.7's top (W5), each
partition counted with release 1.3's partition run of the same mode and corner, in mW with
leakage in parentheses. The block's figures count each SRAM with its typical-only model, so they
are estimates.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - block 1.7
     - block 1.6
   * - full load (peak)
     - TT
     - 394.62 (1.02)
     - 394.62 (1.02)
   * - full load (peak)
     - SS
     - 335.64 (1.82)
     - 335.64 (1.82)
   * - full load (peak)
     - FF
     - 504.16 (0.98)
     - 504.16 (0.98)
   * - full workload
     - TT
     - 143.96 (1.04)
     - 143.96 (1.04)
   * - full workload
     - SS
     - 131.24 (1.96)
     - 131.24 (1.96)
   * - half carriers
     - TT
     - 247.62 (1.03)
     - 247.62 (1.03)
   * - half carriers
     - SS
     - 216.04 (1.86)
     - 216.03 (1.86)
   * - all dropped
     - TT
     - 86.06 (1.06)
     - 86.06 (1.06)
   * - all dropped
     - SS
     - 84.64 (2.06)
     - 84.64 (2.06)
