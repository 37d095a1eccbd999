Release 1.3: power by operating mode and leakage recovery
========================================================

Release 1.3 is release 1.2 with combinational cells moved to a higher threshold voltage where
slack allows, at both levels, on the routed databases that make rebuilds (partition run I, top
run E1). No cell is added, removed or moved and no wire changes. The plan is ``doc/power.rst``,
and the stage is ``flow/leak_swap.tcl`` (``make leak``). Every power figure below is sign-off's
power check (``signoff run --only power``) with ``signoff/power/*.toml``. The top's figures count
each SRAM with its typical-only model and sign-off's 3 mW, and each partition with its own run of
the same mode and corner, so they are estimates.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - run
     - level
     - what it decided
   * - L1
     - partition
     - swaps judged on the flow's own extraction: 18,775 cells changed, SIGNOFF PASS
       (28 checks), leakage at SS 34.8% below release 1.2's
   * - L2
     - top, on L1
     - swaps judged on the flow's extraction: 17,480 cells changed, leakage at SS 29.8% below
       release 1.2's, and sign-off's slack failed by 1.1 ps (below)
   * - L3
     - partition
     - swaps judged on sign-off's extraction of release 1.2's layout: 19,750 cells changed,
       SIGNOFF PASS (28 checks)
   * - L4
     - top, on L3
     - the same, with lost endpoints repaired one cell at a time: 18,932 cells changed,
       SIGNOFF PASS (30 checks)

L3 and L4 are release 1.3. The partition's final DEF is sha256 ``b94e53b8...`` and the top's
``4efc28ad...``.

Top run L2 missed sign-off's setup
----------------------------------

The stage timed each swap with the flow's stored extraction (``final.spef``). Sign-off extracts
the same wires again, and on L2 it found one path short::

    fail setup/func/SS: -0.001138 ns (at least 0), u_scheduler.commit_drop[1]$_SDFF_PP0_/QN to
      u_scheduler.commit_drop[1]$_SDFF_PP0_/D; 1 of 21600 endpoints miss, by 0.001138 ns in all

A repeat of L2 with the new endpoint repair below kept the same cells on this path. On its
database the path read +14.9 ps with the flow's extraction and -1.4 ps with sign-off's, loaded
into one session. The flow's figure was not that of a different setting: an extraction with
sign-off's via resistances and process corner gave +14.9 ps again. Sign-off's
extraction keeps about seven times as many coupling capacitors, and each of the path's nets came
out 3 to 5% heavier, with the last wire 4 ps slower. The stage now reads sign-off's own extraction
of the released layout (``signoff run --only parasitics``, ``make`` runs it first), which stays
valid after the swaps since they change no wire. With it the top's worst slack in the stage was
+7.58 ps before the swaps, against sign-off's +7.6 ps for release 1.2.

L4 also changed the repair of endpoints that lose slack under the margin. L2 gave back every
swapped cell in the cone of such an endpoint (239 cells for 11 endpoints, most of which had lost
40 fs), and L4 gives them back nearest first, one at a time, until the endpoint recovers. On
sign-off's extraction L4 lost one endpoint, which one cell gave back. The partition lost none in
either run, so the change does not touch it.

Cells changed
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - SLVT to LVT
     - SLVT to RVT
     - LVT to RVT
     - all
   * - partition (L3)
     - 6,157
     - 1,911
     - 11,682
     - 19,750
   * - top (L4)
     - 6,026
     - 5,339
     - 7,567
     - 18,932

Sign-off's ``frozen`` check counts the same numbers as ``cells_resized``, with cells added,
removed and moved and nets rerouted all 0 against release 1.2's final DEF, every metal and via
layer unchanged. The LEF written from each recovered level equals release 1.2's
(``scripts/lef_compare.py``: 298 and 712 pins, obstructions identical), and a layer XOR of each
GDS against release 1.2's (``make leak-xor``) differs on 97/0 (SLVT) and 98/0 (LVT) only: 839 and
1,909 um2 in the partition, 4,537 and 9,173 um2 at the top, which holds the partitions.

The recovered levels by flavour (``make leak-picture``): SLVT implant red, LVT implant yellow,
and RVT, decap and fill cells grey. The SLVT cells that remain gather in the carriers' multipliers
and filters, whose paths lie within the margin, and in the top's equalizer.

.. image:: pictures/sardana_duc_flavours.png

.. image:: pictures/duc_partition_flavours.png
   :width: 40%

The cells that kept their flavour:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - reason
     - partition
     - top
   * - flip-flops and latches
     - 11,402
     - 10,263
   * - clock cells
     - 276
     - 322
   * - already RVT
     - 30,755
     - 40,399
   * - SLVT, worst path within the margin
     - 5,579
     - 6,009
   * - LVT, worst path within the margin
     - 8,857
     - 4,941

Leakage and power
-----------------

Leakage at SS with the full workload, by cell class (``scripts/power_regions.py --classes``), in
mW:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class
     - partition 1.2
     - partition 1.3
     - top 1.2
     - top 1.3
   * - flip-flops
     - 0.274
     - 0.274
     - 0.226
     - 0.226
   * - clock gates and clock-tree cells
     - 0.017
     - 0.017
     - 0.011
     - 0.011
   * - combinational SLVT
     - 0.979
     - 0.429
     - 1.535
     - 0.571
   * - combinational LVT
     - 0.231
     - 0.181
     - 0.154
     - 0.158
   * - combinational RVT
     - 0.050
     - 0.070
     - 0.068
     - 0.090
   * - spare cells
     -
     -
     - 0.002
     - 0.002
   * - SRAMs (typical-only model, estimate)
     -
     -
     - 0.902
     - 0.902
   * - level
     - 1.551
     - 0.971 (-37.4%)
     - 2.898
     - 1.959 (-32.4%)

The top's figure leaves its partitions out, as sign-off's does. With them the block leaks 9.10 mW
at SS in release 1.2 and 5.84 mW in release 1.3 (-35.8%). Of the partition's remaining 0.971 mW,
0.291 mW are in cells that keep their flavour by rule and 0.540 mW in cells whose worst path lies
within the margin. At the top the SRAMs' 0.902 mW is 46% of what is left, and comes from a model
that has no slow corner, so the true figure is higher.

Power by mode, corner and level, release 1.2 and 1.3, in mW (leakage in parentheses):

.. list-table::
   :header-rows: 1
   :widths: 24 10 17 17 16 16

   * - mode
     - corner
     - partition 1.2
     - partition 1.3
     - top 1.2
     - top 1.3
   * - full workload
     - TT
     - 15.660 (0.217)
     - 15.312 (0.126)
     - 145.689 (1.199)
     - 143.950 (1.044)
   * - full workload
     - SS
     - 14.347 (1.551)
     - 13.337 (0.971)
     - 136.555 (2.898)
     - 131.235 (1.959)
   * - half carriers
     - TT
     - 37.201 (0.201)
     - 36.396 (0.118)
     - 251.893 (1.170)
     - 247.611 (1.030)
   * - half carriers
     - SS
     - 32.349 (1.442)
     - 30.556 (0.914)
     - 225.690 (2.707)
     - 216.028 (1.859)
   * - all dropped
     - TT
     - 2.160 (0.251)
     - 2.052 (0.145)
     - 86.674 (1.233)
     - 86.060 (1.058)
   * - all dropped
     - SS
     - 3.328 (1.785)
     - 2.647 (1.107)
     - 88.426 (3.121)
     - 84.632 (2.058)

The table at the end gives each run's internal, switching and clock parts. The full workload is
averaged over its whole run, most of which is configuration, so a partition with half its
carriers live in steady state draws more than it. The top's figures include its four partitions.
With every carrier dropped, a partition of release 1.2 draws 2.2 mW at TT and 3.3 mW at SS, where
over half of it is leakage, and release 1.3 takes the SS figure to 2.6 mW.

The dropped carrier's region
----------------------------

In the half-carrier run at TT, carrier 1's gated region draws 0.41% of the dynamic power that
carrier 0's draws on release 1.2 (0.144 of 35.0 mW, ``make power-gated-duc_partition``) and 0.42%
on release 1.3, well inside the 5% bound. Of the 0.144 mW, 0.133 mW is in repair buffers that the
placer put in the region on nets that it shares with the rest of the partition, 0.010 mW in the
carrier's own logic and 0.001 mW in its clock gate. The clock buffers below the closed gate draw
nothing.

Power by region
---------------

``scripts/power_regions.py`` on the half-carrier runs of release 1.3 at TT, in mW. In the
partition, each carrier's region holds its lane's datapath and every cell behind its clock gate:

.. list-table::
   :header-rows: 1

   * - region
     - cells
     - leakage
     - internal
     - switching
     - total
   * - carrier 0 (live)
     - 35,317
     - 0.043
     - 20.780
     - 13.509
     - 34.331
   * - carrier 1 (dropped)
     - 35,281
     - 0.071
     - 0.016
     - 0.126
     - 0.213
   * - ingest FIFOs, configuration, partial sum, reset and write clock
     - 2,174
     - 0.003
     - 0.962
     - 0.030
     - 0.995
   * - other logic and the shared clock tree
     - 3,847
     - 0.001
     - 0.431
     - 0.425
     - 0.857

At the top the units draw (partitions and SRAMs aside, which draw 145.58 and 51.66 mW):

.. list-table::
   :header-rows: 1

   * - unit
     - total
     - unit
     - total
   * - equalizer
     - 27.379
     - scheduler
     - 4.835
   * - clock tree
     - 7.805
     - partial sum
     - 2.878
   * - overrange monitor
     - 1.907
     - AXI4-Lite registers
     - 1.313
   * - capture
     - 1.040
     - ramp players (four)
     - 2.493
   * - queue
     - 0.222
     - pin buffers, spares, other
     - 0.494

Slack near the margin
---------------------

Endpoints within 20 ps above the margin after the swaps, in 2 ps bins from the stage's extraction
(``leak_slack.txt``; the lowest bins hold paths that were below the margin before the swaps and
kept their cells):

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - 6
     - 8
     - 10
     - 12
     - 14
     - 16
     - 18
     - 20
     - 22
     - 24
     - 26
     - 28
     - 30
     - 32
   * - partition
     -
     - 1
     - 4
     - 174
     - 878
     - 494
     - 318
     - 214
     - 141
     - 112
     - 100
     - 81
     - 80
     - 45
   * - top
     - 1
     - 8
     - 31
     - 189
     - 484
     - 261
     - 154
     - 97
     - 79
     - 76
     - 84
     - 76
     - 59
     - 55

The swaps pile endpoints up just above 13.6 ps, as a greedy recovery does. The worst paths are
those of release 1.2, which kept their cells: in the partition the polyphase filter's
``line[0][4][0]`` to ``operand[0][3][17]`` at +10.8 ps (sign-off, SS), and at the top
the equalizer's ``operand_q[5][2]`` to ``row_q[0][5][20]`` at +7.7 ps, the register balance that
stays open.

Sign-off and checks
-------------------

The record runs (``make signoff-duc_partition_leak signoff-sardana_duc_leak
SIGNOFF_FLAGS="--record -j 8"``), one after the other::

    PASS  frozen       26 of 26 items passed
    PASS  goals        7 of 7 items passed
    figures: ... power_mw=15.312 setup_slack_ns=0.010776 hold_slack_ns=0.008616 ...
    SIGNOFF PASS duc_partition_leak: 28 passed; not applicable: macros, antenna, rebuilt, levels,
      faults, record

    PASS  frozen       26 of 26 items passed
    PASS  drc          3 of 3 items passed, 3834 s
    PASS  levels       1 of 1 items passed
    PASS  goals        9 of 9 items passed
    figures: ... power_mw=143.95 setup_slack_ns=0.007725 hold_slack_ns=0.012748 ...
    SIGNOFF PASS sardana_duc_leak: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - check
     - partition (L3)
     - top (L4)
   * - sign-off, ``--record``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - setup, hold (sign-off, worst of SS and FF, both modes)
     - +10.8 ps, +8.6 ps (1.2: +10.6, +8.6)
     - +7.7 ps, +12.7 ps (1.2: +7.6, +12.7)
   * - power at TT, full workload (goal: 1.2's within 1%)
     - 15.31 mW (1.2: 15.66)
     - 143.95 mW (1.2: 145.69)
   * - SLVT share (``make leak-slvt-share``)
     - 7.3% (1.2: 17.8%)
     - 7.4% (1.2: 21.5%)
   * - clock report (``make leak-clock-report``)
     - PASS, equal to release 1.2's line for line
     - PASS, equal to release 1.2's line for line
   * - clock slew at every tree pin, SS and FF
     - 52.5 ps, as release 1.2
     - 57.0 ps, as release 1.2
   * - gating share
     - 96.1%
     -
   * - floorplan, equivalence, scan shift, reset check
     - all PASS
     - all PASS
   * - layer XOR, LEF comparison
     - PASS
     - PASS

Flat timing between registers on sign-off's extraction of both levels (``make leak-flat-timing``
and, for release 1.2, ``leak-flat-timing-start``) is +7.7 ps setup and +11.5 ps hold, against
+7.6 ps and +11.5 ps for release 1.2 on the same extraction. The release 1.2 target of +5.3 ps
and +11.5 ps was measured on the flow's extraction.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 6d4642e with an empty build
folder took 2 h 53 min. It rebuilt release 1.1 (final DEFs ``cbea4f73`` and ``c04e0db9``), release
1.2's ECO (``ac8b0925``) and release 1.3's recovery of both levels, whose final DEFs equal runs L3
and L4 (``b94e53b8`` and ``4efc28ad``)::

    SIGNOFF PASS duc_partition_leak: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sardana_duc_leak: 31 passed; not applicable: antenna, rebuilt, faults
    GDS XOR PASS: 2 layers differ, all allowed
    LEF COMPARE PASS: 298 pins and the obstructions identical, pins in the same order
    LEF COMPARE PASS: 712 pins and the obstructions identical, pins in the same order
    PASS: carrier 1 draws 0.42 % of carrier 0's dynamic power
    PASS: carrier 1 draws 0.39 % of carrier 0's dynamic power
    make signoff exit 0 after 10350 s

Every project check passed: clock reports, clock slew, gating and SLVT shares, floorplans, flat
timing on sign-off's extraction for both releases, both equivalence proofs, scan shift, the
four-state reset check, the layer XOR of both levels, the five proofs and both LEF comparisons.
The twelve power runs gave the figures of this record to the last digit shown, and the dropped
region drew 0.42% at TT and 0.39% at SS.

What failed or went unchecked
-----------------------------

- On the flow's own extraction, flat timing of the recovered levels reads -19.3 ps setup between
  registers at SS, with 35 endpoints below zero, on the buffered wire from
  ``u_capture.read_data`` to ``u_regs.capture_data``. Sign-off's extraction of the same wires
  gives that path more than the 13.6 ps margin. The two extractions differ by up to 33 ps on such
  long buffered wires, and release 1.3 is closed on sign-off's.
- Flat timing's port paths: ``sysref`` to ``u_scheduler.sysref_sample`` reads -3.1 ps flat and
  +22.6 ps in the top's own timing, because the top's constraints place the outside arrival at
  the mean clock arrival, which the partitions' deeper flops move 26 ps later in the flat design.
  Flat timing holds only paths between registers; sign-off's port budgets pass.
- The SRAMs' leakage and power have a typical view only.
- The stage's slew rule looks two levels ahead (finding P2); sign-off's setup goal bounds the
  rest.

Every power run
---------------

Sign-off's figures of each run (``make power-1.2 power-1.3``). The top's power includes its
partitions' and its SRAMs', and its leakage leaves the partitions out.

.. list-table:: Each power run, in mW
   :header-rows: 1
   :widths: 10 8 18 8 11 11 11 11 12

   * - level
     - release
     - mode
     - corner
     - power
     - leakage
     - internal
     - switching
     - clock
   * - partition
     - 1.2
     - full workload
     - TT
     - 15.660
     - 0.217
     - 9.801
     - 5.642
     - 1.880
   * - partition
     - 1.2
     - full workload
     - SS
     - 14.347
     - 1.551
     - 8.494
     - 4.302
     - 1.493
   * - partition
     - 1.2
     - half carriers
     - TT
     - 37.201
     - 0.201
     - 22.779
     - 14.221
     - 4.000
   * - partition
     - 1.2
     - half carriers
     - SS
     - 32.349
     - 1.442
     - 20.069
     - 10.838
     - 3.152
   * - partition
     - 1.2
     - all dropped
     - TT
     - 2.160
     - 0.251
     - 1.317
     - 0.592
     - 0.560
   * - partition
     - 1.2
     - all dropped
     - SS
     - 3.328
     - 1.785
     - 1.089
     - 0.454
     - 0.462
   * - partition
     - 1.3
     - full workload
     - TT
     - 15.312
     - 0.126
     - 9.593
     - 5.594
     - 1.880
   * - partition
     - 1.3
     - full workload
     - SS
     - 13.337
     - 0.971
     - 8.098
     - 4.269
     - 1.493
   * - partition
     - 1.3
     - half carriers
     - TT
     - 36.396
     - 0.118
     - 22.188
     - 14.090
     - 4.000
   * - partition
     - 1.3
     - half carriers
     - SS
     - 30.556
     - 0.914
     - 18.895
     - 10.747
     - 3.152
   * - partition
     - 1.3
     - all dropped
     - TT
     - 2.052
     - 0.145
     - 1.315
     - 0.592
     - 0.560
   * - partition
     - 1.3
     - all dropped
     - SS
     - 2.647
     - 1.107
     - 1.086
     - 0.454
     - 0.462
   * - top
     - 1.2
     - full workload
     - TT
     - 145.689
     - 1.199
     - 52.427
     - 8.423
     - 7.804
   * - top
     - 1.2
     - full workload
     - SS
     - 136.555
     - 2.898
     - 48.742
     - 6.525
     - 6.159
   * - top
     - 1.2
     - half carriers
     - TT
     - 251.893
     - 1.170
     - 61.901
     - 19.018
     - 7.806
   * - top
     - 1.2
     - half carriers
     - SS
     - 225.690
     - 2.707
     - 57.908
     - 14.678
     - 6.161
   * - top
     - 1.2
     - all dropped
     - TT
     - 86.674
     - 1.233
     - 50.272
     - 5.527
     - 7.805
   * - top
     - 1.2
     - all dropped
     - SS
     - 88.426
     - 3.121
     - 46.704
     - 4.290
     - 6.160
   * - top
     - 1.3
     - full workload
     - TT
     - 143.950
     - 1.044
     - 52.264
     - 8.393
     - 7.804
   * - top
     - 1.3
     - full workload
     - SS
     - 131.235
     - 1.959
     - 48.423
     - 6.504
     - 6.159
   * - top
     - 1.3
     - half carriers
     - TT
     - 247.611
     - 1.030
     - 61.122
     - 18.875
     - 7.806
   * - top
     - 1.3
     - half carriers
     - SS
     - 216.028
     - 1.859
     - 56.367
     - 14.579
     - 6.161
   * - top
     - 1.3
     - all dropped
     - TT
     - 86.060
     - 1.058
     - 50.269
     - 5.526
     - 7.805
   * - top
     - 1.3
     - all dropped
     - SS
     - 84.632
     - 2.058
     - 46.698
     - 4.289
     - 6.160

