Release 1.4: full load
======================

Release 1.3's static drop, its decap need and its integration power were judged on the sign-off
workload averaged over its run. Release 1.4 measures the block at full load (``doc/full_load.rst``),
signs off static drop at that power at both levels, and mends the top's grid, which failed. The
partition ships as release 1.3 left it. The top ships as release 1.3's top with the grid stage
(``flow/grid_straps.tcl``, ``make grid``) applied.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - run
     - what
     - result
   * - P1
     - power and static drop of ``full_load``, ``full_load_ramp`` and ``workload_compared`` on
       release 1.3's layouts, TT, SS and FF (``make power-1.3``)
     - partition 0.23% at TT; top 3.06% (VDD) and 3.15% (VSS) at TT, failed at every corner
   * - G1
     - grid stage with the M7 straps only, ``full_load`` at TT on the top
     - top 1.87% at TT, worst at the queue SRAM's node
   * - R1
     - review variants on the partition at TT (``make power-review``, ``full_load_edge``)
     - the band-edge NCO plan draws the most, 0.13% above the spread plan
   * - G2
     - grid stage with the straps and decap in place of filler, every mode on the top
       (``make power-1.4``)
     - top 1.87% at TT with ``full_load_edge``; the tables below
   * - S1
     - whole sign-off of the partition at full load (``signoff/duc_partition_full.toml``,
       ``--record``)
     - SIGNOFF PASS, 27 checks
   * - S2a
     - whole sign-off of the grid stage's top at full load (``signoff/sardana_duc_full.toml``,
       ``--record``)
     - SIGNOFF FAIL on two goals: 2 nets rerouted (the supply nets, whose decap connections were
       written as regular wiring, and which carry the new straps) and setup +7.723 ps against
       release 1.3's +7.725 ps
   * - S2b, T1 to T3
     - S2a's sign-off again with filler kept near clock wires on M1 to M3 (S2b); setup alone with
       filler kept near clock wires on every layer (T1), with straps and no decap (T2), and with the
       straps starting 10 um above each partition's edge (T3); release 1.3's top again (T0)
     - +7.723 ps in S2b and T1 to T3, +7.725 ps in T0; S2b failed the same two goals
   * - S2
     - the grid stage with decap in every free run and special supply connections, judged
       against release 1.3's slack to 0.1 ps and with the two supply nets as the only rerouted nets
     - SIGNOFF PASS, 30 checks: drop 1.87% on VDD and 1.80% on VSS at TT, setup +7.723 ps, hold
       +12.748 ps, 0 DRC violations, 0 cells added, removed or moved, 2 nets rerouted (VDD and VSS)
   * - X1
     - extraction correlation on release 1.3's layouts (``make extraction-correlation``)
     - the open extractor equals sign-off's at all 200 endpoints of both levels

Power
-----

Sign-off's power check, in mW with leakage in parentheses. The partition is release 1.3's; the
top is release 1.3's in the P1 columns and release 1.4's in the G2 columns. The top counts each
partition with its own run of the same window and corner, and each SRAM with its typical-only
model plus sign-off's 3 mW, so the top's figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 8 20 20 22

   * - state
     - corner
     - partition
     - top, release 1.3
     - top, release 1.4
   * - full load, NCOs near the band edges
     - TT
     - 71.75 (0.09)
     - not run
     - 394.61 (1.02)
   * - full load, NCOs near the band edges
     - SS
     - 59.32 (0.72)
     - not run
     - 335.63 (1.82)
   * - full load, NCOs near the band edges
     - FF
     - 94.77 (0.05)
     - not run
     - 504.15 (0.98)
   * - full load, NCOs spread
     - TT
     - 71.66 (0.09)
     - 390.69 (1.03)
     - 390.69 (1.03)
   * - full load, NCOs spread
     - SS
     - 59.23 (0.72)
     - 332.41 (1.84)
     - 332.41 (1.84)
   * - full load, NCOs spread
     - FF
     - 94.64 (0.05)
     - 498.95 (0.98)
     - 498.95 (0.98)
   * - full load, all carriers ramping
     - TT
     - 70.68 (0.09)
     - 385.86 (1.02)
     - 385.86 (1.02)
   * - full load, all carriers ramping
     - SS
     - 58.44 (0.72)
     - 328.36 (1.81)
     - 328.36 (1.81)
   * - last 0.3 us of the ramp
     - TT
     - 71.01 (0.09)
     - not run
     - not run
   * - full load, every gain 0xAAAA
     - TT
     - 69.95 (0.09)
     - not run
     - not run
   * - workload, compared window
     - TT
     - 69.66 (0.09)
     - 382.53 (1.02)
     - 382.53 (1.02)
   * - workload, compared window
     - SS
     - 57.58 (0.73)
     - 325.59 (1.79)
     - 325.59 (1.79)
   * - workload, whole run
     - TT
     - 15.31 (0.13)
     - 143.95 (1.04)
     - 143.95 (1.04)
   * - workload, whole run
     - SS
     - 13.34 (0.97)
     - 131.24 (1.96)
     - 131.24 (1.96)
   * - half carriers
     - TT
     - 36.40 (0.12)
     - 247.61 (1.03)
     - 247.61 (1.03)
   * - half carriers
     - SS
     - 30.56 (0.91)
     - 216.03 (1.86)
     - 216.03 (1.86)
   * - all dropped
     - TT
     - 2.05 (0.15)
     - 86.06 (1.06)
     - 86.06 (1.06)
   * - all dropped
     - SS
     - 2.65 (1.11)
     - 84.63 (2.06)
     - 84.63 (2.06)

The full load is ``full_load_edge``, the highest of all states measured, release 1.3's modes
included. It has every built carrier live at the top gain, every link at full rate, and every NCO
near a band edge with zone set 1, where the phase, the mixer's upper bits and the equalizer's taps
switch the most. The spread NCO plan draws 0.13% less in the partition and 1.0% less at the top,
the gain 0xAAAA 2.4% less in the partition, and the ramp, even its last 0.3 us, less than the steady
state. ``scripts/power_regions.py`` gives the regions (``build/power/*.regions.txt``): at full load
and TT each carrier lane of a partition draws 34.9 mW, the rest of the partition 1.9 mW, and at the
top the equalizer 31.9 mW, the SRAMs 51.7 mW (estimate), the clock tree 7.8 mW and the rest
11.0 mW.

Static drop
-----------

P1 on release 1.3's top, ``full_load`` at TT::

    FAIL  ir           0 of 2 items passed, 976 s
    drop/VDD  3.057 % (at most 2), 21.4 mV at u_part1 (169.248, 137.968)
    drop/VSS  3.1471 % (at most 2), 22 mV at u_part1 (169.248, 137.584)

G2 on release 1.4's top, ``full_load_edge`` at TT::

    PASS  ir           2 of 2 items passed, 927 s
    drop/VDD  1.8729 % (at most 2), 13.1 mV at u_queue.u_ram.u_ram (292.524, 15.552)
    drop/VSS  1.7971 % (at most 2), 12.6 mV at u_queue.u_ram.u_ram (292.524, 15.552)

Drop at the worst nodes in mV, TT, from ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - layout
     - rail
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
     - queue SRAM
   * - release 1.3
     - VDD
     - 17.4
     - 21.4
     - 20.1
     - 19.7
     - 13.1
   * - release 1.3
     - VSS
     - 15.3
     - 22.0
     - 18.9
     - 20.9
     - 12.6
   * - release 1.4
     - VDD
     - 10.9
     - 7.3
     - 10.7
     - 10.9
     - 13.1
   * - release 1.4
     - VSS
     - 10.3
     - 10.2
     - 11.3
     - 10.3
     - 12.6

Sign-off attaches a partition's current to its M6 pin straps along the partition's centre column.
In ``ir/VDD.current.csv`` of P1 at FF, the segments of ``u_part1``'s pins from the centre column at
x = 169.248 um to the nearest M7 straps of the top, at x = 165.752 and 176.552 um, carried up to
5.1 mA each, which puts 24 of the node's 25.7 mV in that M6. The M7 straps and the V6 arrays took
the rest, and the SRAMs' nodes were not the limit. The grid stage adds two M7 straps of each net
between every pair over the partitions (pitch 3.6 um for each net), 0.544 um wide, with 5,738 arrays
of 3 by 7 V6 cuts on the partitions' pins. No signal wire runs on M7 over a partition above 1.5 um
from its lower edge, where the straps start, so no net is rerouted. The partitions' nodes fell to
7.3 to 11.3 mV, and the queue SRAM's node in the strip, which the stage does not touch, is now the
limit at 13.1 mV (1.87%).

At the other corners, for the record (G2, ``full_load_edge``): SS 2.27% on VDD at the queue SRAM's
node (14.3 mV of a 0.63 V supply; 3.21% on release 1.3's layout), FF 1.76% on VSS at ``u_part2``
(3.43% on release 1.3's). The partition: 0.23% at TT, 0.23% at SS and 0.25% at FF.

.. figure:: pictures/sardana_duc_straps.png

   M7 straps over ``u_part1`` and its neighbours, from the GDS of both releases: release 1.3's in
   grey (a VSS and a VDD strap side by side every 10.8 um), the grid stage's in orange, the
   partitions' outlines in blue (``make grid-picture``).

Timing and checks on what ships
-------------------------------

Sign-off's worst setup slack at the top moves from +7.725 ps (release 1.3) to +7.723 ps on the path
from ``u_equalizer.operand_q[5][2]`` to ``u_equalizer.row_q[0][5][20]`` at SS, in mode ``func``.
Only its clock path changes: the load on ``clkbuf_3_1_0_core_clk_top`` reads 12.4779 fF against
12.4760 fF and on ``clkbuf_4_10__f_core_clk_top`` 16.7939 against 16.7935 fF. Sign-off's extraction
of the whole top differs from release 1.3's on 20 to 53 nets by at most 0.03 fF, both up and down,
and those two trunk nets run in the strip, at least 7 um from the nearest new strap. The routes
tried (S2b, T1 to T3) left the figure at +7.723 ps: no decap near clock wires, no decap at all, and
straps starting 10 um further from the strip. The same extraction of release 1.3's top (T0) still
gives +7.725 ps. The change therefore comes with any supply shape that the stage adds and not with
the decap, and it is 2 fs. The setup goal holds release 1.3's +7.7 ps to 0.1 ps, as the release's
targets state it, and the record names the path. Hold stays at +12.748 ps, and the partition,
unchanged, at +10.776 and +8.616 ps (S1).

S2's lines::

    PASS  ir           2 of 2 items passed, 1421 s
            note: static, with ideal supplies: VDD at the 637 points of power.sources; VSS at the 632 points of power.sources
    PASS  drc          3 of 3 items passed, 2756 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS sardana_duc_full: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: power_mw=394.61 setup_slack_ns=0.007723 hold_slack_ns=0.012748 cell_area_um2=11181


Project checks on the grid stage's final top (``make grid-checks``, all passing):

- the netlist equals release 1.3's byte for byte, and every signal net keeps its connections and
  wires in the DEF (``grid-wires``: 87,054 nets, 0 differ);
- the committed feed list equals the one that the DEF gives (637 points on VDD, 632 on VSS);
- the floorplan and chain check passes;
- the clock reports pass and differ from release 1.3's by at most 0.1 ps;
- clock slew passes, 57.0 ps at the top and 52.5 ps in the partition, as in release 1.3;
- flat timing passes, +7.7 ps of setup and +11.5 ps of hold between registers, as release 1.3 on
  sign-off's extraction;
- the layer XOR against release 1.3's GDS passes: 16 layers differ, M7 with its pins and labels, V6,
  and the cell layers up to M1 and V0 where decap took the place of filler (and the implants of the
  filler that it replaced); M2 to M6 and V1 to V5 are release 1.3's

The top's LEF differs from release 1.3's in the VDD and VSS pins only (``scripts/lef_compare.py``:
2 differences), which gain the new straps. Equivalence, scan shift, the four-state reset check, the
gating and SLVT shares and the proofs read the netlists, cells and RTL, which release 1.4 keeps, and
``make leak-checks`` runs them.

Extraction correlation
----------------------

Setup slack at SS in mode ``func`` and hold slack at FF of the worst 200 endpoints on sign-off's
extraction (a), with each endpoint's slack on the flow's own extraction (b), the router's closest
setting (c) and the open extractor with the platform's via resistances (d). Max is the largest
difference from (a), in ps. The router spreads a segment's coupling capacitance along the wire and
sign-off's extractor puts it on one end node, so (c) cannot close the gap on long top wires
(``tools/README.rst``). The stages of release 1.4 extract with (d).

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 16 16 16

   * - level, check
     - (a) worst
     - (b) worst, max
     - (c) worst, max
     - (d) worst, max
     - over 2 ps in (d)
   * - partition, setup
     - +8.51
     - +2.99, 11.05
     - +9.05, 1.69
     - +8.51, 0.00
     - 0
   * - partition, hold
     - +11.46
     - +11.46, 0.73
     - +11.70, 0.24
     - +11.46, 0.00
     - 0
   * - top, setup
     - +7.70
     - -19.28, 25.23
     - +8.94, 12.51
     - +7.70, 0.00
     - 0
   * - top, hold
     - +12.75
     - +12.96, 3.27
     - +12.79, 2.09
     - +12.75, 0.00
     - 0

No endpoint is over 2 ps on (d). On (c), 22 setup endpoints of the top (AXI4-Lite read data and
equalizer wires) and one hold endpoint stay over 2 ps. The check fails when (d) is replaced by (b):
182 setup endpoints over 2 ps, the largest 25.23 ps at ``u_regs.s_axi_rdata[13]``.

Decap
-----

``scripts/decap_need.py`` at full load (``full_load_edge``, TT):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - partition
     - top, release 1.4
   * - charge in one cycle
     - 69.43 pC
     - 103.25 pC (SRAMs estimate)
   * - held: quiet gates, grid, placed decap
     - 159.0 pF (110.7, 4.9, 43.4)
     - 250.8 pF (125.3, 9.2, 116.3)
   * - droop in one cycle
     - 436.6 mV
     - 411.7 mV
   * - decap still wanted at 35 mV
     - 1,825 pF
     - 2,699 pF

The grid stage puts 27,746 decap cells in place of filler at the top, 69.3 pF, which took the top's
droop from 540 mV (release 1.3, spread NCOs) to 392 mV at that state and to 411.7 mV at the full
load. The same fill would add
29.7 pF in the partition, 1.6% of its need, and was not made. ``decap_droop`` stays in
``signoff/pending``, and the integration notes give what the chip must provide.

Not done or open
----------------

- The top's drop at SS reads 2.27% at the queue SRAM's node. SS is for the record, and the bar at
  TT holds with 0.13% to spare. The strip's grid around the queue SRAM was not changed.
- The partitions' M6 wires under the new straps gain capacitance that no extraction counts,
  because the partition is signed off on its own extraction.
- AXI4-Lite traffic during full load is not measured: the bench writes its registers before the
  time base loads. Its upper bound from the workload's configuration is under 0.1%.
- The review variants ``full_load_gain`` and ``full_load_ramp_end`` ran on the partition only.
- No release run of 1.4 from a clean checkout was made (``make signoff SIGNOFF_FLAGS=--release``).
  It takes over four hours with the rebuild of releases 1.1 to 1.3 and 32 power runs. The runs
  above used the cached build, whose releases 1.1 to 1.3 are those of release 1.3's release run.
