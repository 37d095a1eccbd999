Release 1.5: static drop at SS, scan shift and the partitions in context
======================================================================

Release 1.4 signed off the static drop at full load at TT. At SS, the specification's corner, its
top dropped 2.27% at the queue SRAM's node against 2.0%. Release 1.5 adds a strip stage on release
1.4's routed top (``flow/grid_strip.tcl``, ``make strip``) with M7 straps over that SRAM, signs off
both levels at full load at TT and SS, measures scan shift and its drop, and times the partitions
with the top's straps above them. The plan and its derivation are in ``doc/slow_corner.rst``. The
partition ships as release 1.3's layout, and the top as release 1.4's with the strip stage.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - run
     - what
     - result
   * - B1
     - sign-off's power and drop of ``full_load_edge`` at SS on release 1.4's released top
     - 2.27% on VDD and 2.17% on VSS at the queue SRAM's node, failed; 335.63 mW
   * - A1
     - project grid analysis (``scripts/ir_grid.tcl``) on release 1.4's top with B1's power
     - 2.27% on VDD and 2.17% on VSS at the queue SRAM's node, 0.615715 V against sign-off's
       0.615714 V
   * - A2
     - A1 with one layer at a time made ideal
     - M7 and M6 each carry about 6.4 of the node's 14.3 mV, M5 4.5, M4 3.7 (``doc/slow_corner.rst``)
   * - T1
     - strip straps on every free track over the queue SRAM, at least 2.4 um from other new
       straps of the net (three VDD, two VSS)
     - 1.59% on VDD, 1.64% on VSS at SS (project analysis); a VDD strap 0.664 um from the block's
       strap added no path (review finding V10)
   * - T2
     - T1 with the 2.4 um counted from the block's straps too (two VDD, one VSS)
     - 1.65% on VDD, 1.79% on VSS
   * - T3
     - the released rule: 1.8 um from any strap of the net (two VDD, three VSS, 33 via arrays)
     - 1.64% on VDD at the queue SRAM's node, 1.64% on VSS at ``u_part2``
   * - F1
     - T3 with the strip's feed row at y = 19.5 and 20.5 um, and with the new straps unfed
     - 1.70% and 1.72%; unfed 2.23% on VDD and 2.14% on VSS
   * - P2
     - sign-off's power and drop of the strip top, each operating mode (``make power-1.5``)
     - the tables below
   * - S3
     - whole sign-off of the partition at full load at SS (``signoff/duc_partition_full_ss.toml``,
       ``--record``); a first run without ``--record`` failed the lock, since two locked bench files
       then held the shift activity option that now stands in ``tb/shift_activity_*.sv``, and the
       missing record row, and passed every other check
     - SIGNOFF PASS, 27 checks: drop 0.23% on VDD and 0.22% on VSS at SS, 59.32 mW, setup +10.776 ps, hold +8.616 ps
   * - S4
     - whole sign-off of the strip top at full load at TT (``signoff/sardana_duc_strip.toml``,
       ``--record``)
     - SIGNOFF PASS, 30 checks: drop 1.56% on VDD at ``u_part0`` and 1.61% on VSS at ``u_part2`` at TT, 394.61 mW, setup +7.752 ps, hold +12.748 ps, 0 cells added, removed or moved, 2 nets rerouted (VDD and VSS), 0 DRC violations
   * - S5
     - whole sign-off of the strip top at full load at SS (``signoff/sardana_duc_strip_ss.toml``,
       ``--record``)
     - SIGNOFF PASS, 30 checks: drop 1.64% on VDD at the queue SRAM's node and 1.64% on VSS at ``u_part2`` at SS, 335.63 mW, setup +7.752 ps, hold +12.748 ps, 0 cells added, removed or moved, 2 nets rerouted, 0 DRC violations
   * - K1
     - the strip stage's project checks (``make strip-checks``)
     - all pass but ``strip-timing``, which is open (below)
   * - H1
     - scan shift power, both levels, SS and TT (``make shift-power``)
     - the table below
   * - H2
     - shift against full load tile by tile (``make shift-drop``)
     - fails in 56 and 57 partition tiles and 86 and 90 top tiles at SS and TT; open as
       ``shift_drop_bound``
   * - H3
     - shift against full load node by node on the grid (``make shift-ir``)
     - the top passes; the partition's ingest band is over (open as ``shift_drop_bound``)
   * - C1
     - each partition instance extracted with the top's M7 above it and timed
       (``make context-timing``)
     - CONTEXT TIMING PASS for all four instances
   * - C2
     - flat timing with each instance on its context extraction (``make context-flat-timing``)
     - +7.7 ps setup and +11.5 ps hold between registers, release 1.4's figures

Static drop
-----------

B1, release 1.4's top at SS::

    FAIL  ir           0 of 2 items passed, 1149 s
    drop/VDD  2.2676 % (at most 2), 14.3 mV at u_queue.u_ram.u_ram (292.524, 15.552)
    drop/VSS  2.1738 % (at most 2), 13.7 mV at u_queue.u_ram.u_ram (292.524, 15.552)

S5, release 1.5's top at SS::

    PASS  ir           2 of 2 items passed, 1889 s
    drop/VDD  1.6352 % (at most 2), 10.3 mV at u_queue.u_ram.u_ram (292.524, 15.552)
    drop/VSS  1.6429 % (at most 2), 10.3 mV at u_part2 (282.048, 137.584)
    note: static, with ideal supplies: VDD at the 639 points of power.sources; VSS at the 635 points of power.sources

.. list-table:: Drop at full load by level, rail and corner (sign-off)
   :header-rows: 1
   :widths: 24 12 32 32

   * - level
     - corner
     - release 1.4
     - release 1.5
   * - partition
     - SS
     - 0.23% VDD, 0.22% VSS
     - the same layout; S3: 0.23% VDD, 0.22% VSS
   * - partition
     - TT
     - 0.23% VDD, 0.23% VSS
     - the same layout
   * - partition
     - FF
     - 0.25% VDD, 0.25% VSS
     - the same layout
   * - top
     - SS
     - 2.27% VDD, 2.17% VSS, at the queue SRAM's node (B1)
     - 1.64% VDD at the queue SRAM's node, 1.64% VSS at ``u_part2`` (S5)
   * - top
     - TT
     - 1.87% VDD, 1.80% VSS, at the queue SRAM's node (S2)
     - 1.56% VDD at ``u_part0``, 1.61% VSS at ``u_part2`` (S4)
   * - top
     - FF
     - 1.70% VDD at ``u_part0``, 1.76% VSS at ``u_part2`` (power run of the grid stage with
       filler kept near clock wires, see below)
     - 1.70% VDD at ``u_part0``, 1.76% VSS at ``u_part2`` (P2)

At SS the queue SRAM's node on VDD falls from 14.3 mV to 10.3 mV. The strip's worst VSS node is
now ``u_part2``'s, which the stage does not touch, and the partitions' nodes set the top's drop at
TT and FF.

The new shapes, from the GDS (``make strip-picture``): release 1.4's M7 in grey, the five new
straps in orange, over the queue SRAM (x 288.3 to 296.7 um, y 1.6 to 29.6 um). The straps stop
where the track meets a signal wire on M7.

.. image:: pictures/sardana_duc_strip_straps.png
   :width: 300

Release 1.4's record (``full_load_1_4.rst``, run G2) gives the power and drop of its top from runs
made on the grid stage in its variant with filler kept near clock wires (11,881 decap cells), not
on the released stage (27,746). The two differ in decap and filler only, which draw no dynamic
power, and sign-off's own TT run of the released stage (S2) gave the same 1.87%. B1 measures the
released stage at SS.

Strip stage checks
------------------

Sign-off's worst setup slack of the strip top is +7.752 ps, 29 fs above release 1.4's +7.723 ps and
above release 1.3's +7.725 ps, and hold stays +12.748 ps, so the 2 fs note of release 1.4 no
longer applies.

``make strip-checks`` on the strip top:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``strip-netlist``
     - the netlist equals release 1.4's
   * - ``strip-wires``
     - 87,054 nets, 0 differ
   * - ``strip-feeds``
     - the committed list (639 points on VDD, 635 on VSS) is the one that the DEF gives
   * - ``strip-check-floorplan``
     - FLOORPLAN CHECK PASS
   * - ``strip-clock-report``
     - CLOCK REPORT PASS in both modes, within 0.1 ps of release 1.4's on every line
   * - ``strip-clock-slew``
     - 57.0 ps at the top, 52.5 ps in the partition, limit 60 ps
   * - ``strip-flat-timing``
     - +7.7 ps setup, +11.5 ps hold between registers
   * - ``strip-xor``
     - 4 layers differ, all allowed (M7, its pin and label layers, V6)
   * - ``strip-timing``
     - open: the worst slack of each mode, check and corner holds to 0.1 ps or rises (setup at
       SS +7.70 to +7.72 ps in the project's timing), but ten of the 1,600 endpoints compared lose
       0.11 to 0.25 ps, the most at ``u_overrange.power[27]`` (setup, SS, func), whose M6 wires
       cross the SRAM under the new straps (``strip_endpoint_loss``)

Power
-----

Sign-off's power check on the strip top (P2), in mW with leakage in parentheses; the partition
figures are its own runs of the same state and corner. They are estimates, because each SRAM
counts with its typical-only model and the specification's 3 mW.

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - state
     - corner
     - partition
     - top, release 1.5
   * - full load, NCOs near the band edges
     - TT
     - 71.75 (0.09)
     - 394.61 (1.02)
   * - full load, NCOs near the band edges
     - SS
     - 59.32 (0.72)
     - 335.63 (1.82)
   * - full load, NCOs near the band edges
     - FF
     - 94.77 (0.05)
     - 504.15 (0.98)
   * - workload, whole run
     - TT
     - 15.31 (0.13)
     - 143.95 (1.04)
   * - workload, whole run
     - SS
     - 13.34 (0.97)
     - 131.24 (1.96)
   * - half carriers
     - TT
     - 36.40 (0.12)
     - 247.61 (1.03)
   * - half carriers
     - SS
     - 30.56 (0.91)
     - 216.03 (1.86)
   * - all dropped
     - TT
     - 2.05 (0.15)
     - 86.06 (1.06)
   * - all dropped
     - SS
     - 2.65 (1.11)
     - 84.63 (2.06)

Every figure of the top equals release 1.4's to the hundredth of a mW. The other full-load windows
of release 1.4 (``make power-variants-1.5``) were not run on release 1.5's top.

Scan shift
----------

H1, 400 shifts of random data through every chain at 200 MHz with ``scan_en`` and ``test_mode`` at
1, from a random start state, power from OpenSTA with the routed parasitics. These are the
project's figures, not sign-off's. The partition's parasitics are the router's extraction of its
layout, and the SRAMs count with their typical-only model and the specification's 3 mW, so the
top's figures are estimates.

.. list-table:: Shift power in mW
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - level, corner
     - internal
     - switching
     - leakage
     - SRAMs
     - partitions
     - total
   * - partition, SS
     - 5.897
     - 3.655
     - 0.726
     -
     -
     - 10.278
   * - partition, TT
     - 6.938
     - 4.783
     - 0.089
     -
     -
     - 11.810
   * - top, SS
     - 6.002
     - 4.759
     - 0.773
     - 26.483
     - 41.110
     - 79.127
   * - top, TT
     - 7.095
     - 6.132
     - 0.098
     - 26.484
     - 47.240
     - 87.050

At full load the partition draws 59.32 mW at SS and the block 335.63 mW. In tiles of 2.16 by 4.32
um (H2) shift draws more than full load in 56 partition tiles at SS and 57 at TT, by a few uA
each, all below y = 13 um: the ingest FIFOs and their write-clock buffers, which run at the 200 MHz
shift clock against 122.88 MHz at full load, and the scan input buffers, idle at full load. At the
top 86 tiles at SS and 90 at TT are over, all in the strip, by a few uA: buffer trees fed by the
register file, the equalizer and the ramp players, which are quiet at full load.

H3 runs the drop of both on the grid. Each full-load run first matches sign-off's own run of the
same layout, corner and rail:

.. list-table:: Drop in shift against full load (project grid analysis)
   :header-rows: 1
   :widths: 20 10 20 20 30

   * - level, corner
     - rail
     - full load (sign-off)
     - shift
     - nodes over full load
   * - partition, SS
     - VDD
     - 0.2263% (0.2263%)
     - 0.0322%
     - 6,386, up to 0.069 mV
   * - partition, SS
     - VSS
     - 0.2229% (0.2229%)
     - 0.0344%
     - 6,504, up to 0.071 mV
   * - partition, TT
     - VDD
     - 0.2281% (0.2281%)
     - 0.0316%
     - 6,477, up to 0.080 mV
   * - partition, TT
     - VSS
     - 0.2266% (0.2266%)
     - 0.0347%
     - 6,714, up to 0.079 mV
   * - top, SS
     - VDD
     - 1.6356% (1.6352%)
     - 0.7386%
     - none, at most 0.516 of full load's
   * - top, SS
     - VSS
     - 1.6417% (1.6429%)
     - 0.7089%
     - none, at most 0.516 of full load's
   * - top, TT
     - VDD
     - 1.5610% (1.5620%)
     - 0.6044%
     - none, at most 0.515 of full load's
   * - top, TT
     - VSS
     - 1.6086% (1.6096%)
     - 0.5801%
     - none, at most 0.515 of full load's

Full load therefore bounds the drop of shift at every node of the top, but not in the partition's
ingest band (x 1 to 102 um, y 1 to 12 um), where shift's drop reaches 0.185 mV against 0.105 mV.
The drop of shift stays at 0.035% in the partition and 0.74% at the top (SS), against 1.0% and 2.0%.
``shift_drop_bound`` in ``signoff/pending`` holds the open item. The tile check was seen to fail
with the activity scaled by 8 (1,729 of 1,851 tiles over), and the node check fails by itself in
the partition.

Partitions under the top's straps
---------------------------------

Every M7 shape of the top over a partition is a supply strap, 0.544 um wide, 3.6 um apart for each
net, covering 29.45% (``u_part0``), 29.46% (``u_part1``), 30.15% (``u_part2``, where a block strap
leaves a 0.184 um sliver over its edge) and 29.98% (``u_part3``) of the partition. No top signal
wire runs on M6 or above over a partition, and nothing of the block lies above M7. Each instance
was extracted with its own shapes, because the straps fall at a different offset over each. The
timing is the project's (the constraints as written, no OCV derate), the same for both extractions.

.. list-table:: Worst slack in ps on the partition's own extraction and under the straps, the worst
   instance of each (C1)
   :header-rows: 1
   :widths: 22 16 16 22 24

   * - check
     - own
     - under the straps
     - largest loss of an endpoint
     - endpoints changed of 200
   * - setup, func, SS
     - 8.51
     - 7.78 (``u_part2``)
     - 1.60 (``u_part0``, ``u_part3``)
     - 185 to 196
   * - setup, func, FF
     - 67.71
     - 67.47
     - 0.69
     - 176 to 187
   * - hold, func, SS
     - 34.23
     - 34.21
     - 0.18
     - 46 to 52
   * - hold, func, FF
     - 11.46
     - 11.46
     - 0.04
     - 15 to 20
   * - setup, shift, SS
     - 673.26
     - 673.27
     - 1.27
     - 191 to 199
   * - setup, shift, FF
     - 676.73
     - 676.74
     - 0.60
     - 197 to 199
   * - hold, shift, SS
     - 34.23
     - 34.21
     - 0.18
     - 46 to 52
   * - hold, shift, FF
     - 11.46
     - 11.46
     - 0.11
     - 16 to 22

No endpoint goes below zero. The largest loss is at ``g_lane[0].u_carrier.u_nco.accumulator[31]``
of ``u_part0`` and ``u_part3``, from 14.01 to 12.41 ps: its net from ``u_cfg`` runs 22.8 um on M4,
8.8 um on M5 and 18.2 um on M6, 21 um of it under 24 straps, and its wire gains 0.24 fF. The
partitions' clock insertion grows by about 1 ps under the straps. C2 times the block flat with each
instance on its own context extraction: +7.7 ps setup and +11.5 ps hold between registers, as
release 1.4 (the worst setup path lies in the top, the worst hold path in ``u_part1``). The port
path from ``sysref`` to ``u_scheduler.sysref_sample``, whose budget flat timing does not judge, goes
from -2.9 to -3.9 ps because the partitions' clocks arrive later. Sign-off times the top with the
partition's own views, so neither sign-off nor the views count the straps. An assumed 1.6 um chip
M8 strap over ``u_part2`` moved the partition's slack by at most 0.10 ps.

Release run
-----------

A fresh clone with an empty build folder. The rebuild of releases 1.1 to 1.5 (the first step of
``make signoff``) ran at ba3f0a8 from 01:34 to 02:28 UTC, and ``make -j 4 power-1.5`` made 8 of the
18 power runs there while the top's record at SS was being made. ``make signoff
SIGNOFF_FLAGS=--release`` started at 75ed7fc and stopped when ``extraction-correlation`` had no rule
outside ``HOLD_FLOW``. It ran again at 5f8b982 from 03:30 to 06:06 and exited 0, with every stage
up to date and the power runs not yet made added. The commits after ba3f0a8 change records,
documents, ``signoff/pending`` and that rule only.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - result
   * - partition, TT (``duc_partition_full``)
     - SIGNOFF PASS, 28 checks, record within 2%: 0.23% / 0.23%, 71.75 mW, +10.776 / +8.616 ps
   * - partition, SS (``duc_partition_full_ss``)
     - SIGNOFF PASS, 28 checks: 0.23% / 0.22%, 59.32 mW
   * - top, TT (``sardana_duc_strip``)
     - SIGNOFF PASS, 31 checks: 1.56% / 1.61%, 394.61 mW, +7.752 / +12.748 ps
   * - top, SS (``sardana_duc_strip_ss``)
     - SIGNOFF PASS, 31 checks: 1.64% / 1.64%, 335.63 mW, +7.752 / +12.748 ps
   * - power-1.5
     - 18 runs, the figures of P2
   * - project checks
     - as K1, H1 to H3, C1 and C2, with ``shift-drop``, ``shift-ir`` (partition) and
       ``strip-timing`` open under their pending rows

Open and unchecked
------------------

- ``shift_drop_bound`` and ``strip_endpoint_loss`` (above).
- No flat grid run adds the top's drop under a partition to the partition's own (review V1).
- Shift with an alternating pattern, which toggles every flop every cycle, was not run.
- The partition's views, its sign-off and the clock report keep its own extraction.
- The release run was made in steps in one fresh clone and build folder, as below.
