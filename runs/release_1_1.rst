Release 1.1: decap, spares and the clock slew limit
===================================================

Release 1.1 adds decap at both levels, spare cells at the top and a clock slew limit of 60 ps to
every SDC, on the footprint of release 1.0 (commit 1e42b90). The RTL is unchanged (bf4ffa1). The
partition was rebuilt as runs G to I and the top as runs N to W. Partition run I and top run W are
the layouts of this release.

Footprint
---------

Synthesis gave the same partition netlist as release 1.0, byte for byte, so the outline script
sized the same partition (102.816 x 165.780 um). The hand-off abstract of ``duc_partition``
(``views/duc_partition.lef``) of run I is identical to release 1.0's (``diff`` prints nothing),
obstructions and antenna figures included. The top's die, core, pins and partition places were
compared in the final DEFs of release 1.0 and of runs U and W: DIEAREA, all 712 pins with their
layers, shapes and places, the 792 row origins and the places of ``u_part0`` to ``u_part3`` and of
the seven SRAMs are the same. The top's spares and decap stand in the strip, inside the rows.

Decap and the repair after routing
----------------------------------

Partition run G placed 17,813 decap cells (2,566 um2, 43.5 pF) before detailed routing. The repair
on extracted wires then undid its round::

    [WARNING] Round 1 failed: DPL-0002
    Round 1 undone: DPL-0002.
    The rounds end short of the target (setup, hold, limits), since round 1 was undone.

The legalizer takes spacer cells for fill (DECAP is CLASS CORE SPACER), and fill in the rows stops
it. The top's run N lost both repair rounds the same way and ended at -22.3 ps in ``cfg_clk``. The
decap is now a plain core cell until the final stage, which makes it a spacer again before the
filler goes in. Run H's repair kept its round, and the top's run O its three.

.. list-table:: Decap placed
   :header-rows: 1

   * - level
     - run
     - cells
     - area (um2)
     - capacitance
     - wanted
   * - ``duc_partition``
     - I
     - 17,879
     - 2,569
     - 43.5 pF
     - 433 pF
   * - ``sardana_duc``
     - W
     - 16,292
     - 2,693
     - 47.2 pF
     - 2,284 pF

Clock slew
----------

The check (``make clock-slew-LEVEL``) on release 1.0's layouts passed the partition in both modes
(57.0 ps at SS) and failed the top on 13 pins of its trunks, up to 110.6 ps at the ``cfg_clk``
branch buffer, since one BUFx12f drove each 250 um feed. The trees built for the SDC limit came
about 14 ps deeper in the partition and 28 ps at the top's ``cfg_clk`` registers, which made the
partition's registers later and the skew between any two registers of the block 133.6 ps (run O,
limit 120). The tree builder is now given 75 ps, of which it aims at four fifths.

.. list-table:: Top trunk, slow corner
   :header-rows: 1

   * - run
     - trunk
     - worst trunk slew
     - any two registers
     - ``cfg_clk`` top insertion
   * - 1.0 (M)
     - one BUFx12f root buffer for both halves, branch points 20 um up
     - 110.6 ps
     - 107.8 ps
     - 419.0 ps
   * - O
     - a repeater halfway to each branch point, branch points 10 um below the pins
     - 64.1 ps
     - 133.6 ps (fail)
     - 443.7 ps
   * - Q
     - a root buffer for each half, no repeater, partition inside 242 ps
     - 86.6 ps
     - 113.4 ps
     - 434.1 ps
   * - R, S
     - BUFx24 root and branch buffers, branch points halfway up (R), 40% up and a ``cfg_clk``
       repeater (S)
     - 73.1, 62.1 ps
     - 118.5 ps (S)
     - 448.6 ps (S)
   * - T
     - ``core_clk`` roots 12 um each side of the port, branch points halfway up
     - 57.8 ps
     - 113.6 ps
     - 455.3 ps (fail)
   * - U
     - as T, the top's ``cfg_clk`` registers held to a mean of 400 ps on placed wires
     - 59.3 ps
     - 113.6 ps
     - 436.6 ps
   * - V
     - as U, ``cfg_clk``'s branch points 60% of the way up
     - 58.3 ps
     - 113.1 ps
     - 437.9 ps
   * - W
     - as V, trunk buffers on the nearest free sites outside the SRAMs' halos
     - 57.0 ps
     - 113.5 ps
     - 438.3 ps

Equalizer paths
---------------

Release 1.0's worst setup paths ran in the equalizer from its latest registers to its earliest.
Run W's do too.
The routed trees are now evened to 10 ps instead of 20, and the tree builder was given 15 ps of
useful skew (run B, not kept), which it could not use: with a skew limit of 20 ps it kept 37 ps back
for routing. Neither brought the registers together.

.. list-table:: Worst equalizer path, slow corner with OCV
   :header-rows: 1

   * - run
     - path
     - launch clock
     - capture clock
     - reconvergence credit
     - slack (flow)
   * - 1.0 (M)
     - ``tap[9][1]`` to ``row_q[0][9][14]``
     - 349.3 ps
     - 302.8 ps
     - 21.1 ps
     - +5.7 ps
   * - U
     - ``operand_i[4][8]`` to ``row_i[1][4][21]``
     - 365.2 ps
     - 317.1 ps
     - 28.9 ps
     - +5.7 ps

The nominal gap between the two registers is 14 ps in both runs. The rest is the 5% OCV on the
branches that the two registers do not share below ``clkbuf_0``. This item stays open.

Run V placed each SRAM's clock buffer on the nearest free site, which lay inside the SRAM's halo of
1 um, and the floorplan check failed six SRAMs (``FAIL halo_u_ramp0.u_sram.u_ram: 1 cells within 1
um of it``). Run W keeps the buffers outside the halos. Its flow figures are setup +5.3 ps and hold
+13.0 ps, and its flat timing gives +5.3 ps and +11.5 ps between registers.

Sign-off
--------

Whole sign-off runs with ``--record`` on the layouts of partition run I and top run W
(``make signoff-duc_partition signoff-sardana_duc SIGNOFF_FLAGS="--record -j 6"``, ``-j 12`` at the
top) passed at both levels::

    SIGNOFF PASS duc_partition: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS sardana_duc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off figures against release 1.0
   :header-rows: 1

   * - figure
     - 1.0 partition (F)
     - 1.1 partition (I)
     - 1.0 top (M)
     - 1.1 top (W)
   * - setup, worst of SS, TT, FF, both modes
     - +17.3 ps
     - +10.6 ps
     - +8.3 ps
     - +7.6 ps
   * - hold
     - +10.9 ps
     - +8.6 ps
     - +12.7 ps
     - +12.7 ps
   * - cell area (no fill, decap or tap)
     - 11,250 um2
     - 11,176 um2
     - 11,295 um2
     - 11,181 um2
   * - power at TT, workload (estimate)
     - 15.86 mW
     - 15.66 mW
     - 147.26 mW
     - 145.69 mW
   * - static IR drop, VDD and VSS
     - 0.14%, 0.13%
     - 0.14%, 0.14%
     - 1.80%, 1.73%
     - 1.80%, 1.72%

The top's worst setup path is ``u_equalizer.operand_q[5][2]`` to ``u_equalizer.row_q[0][5][20]``
(+7.6 ps at SS), its worst hold ``u_ramp3.gain_now[0][3]`` to the scan input of
``u_ramp3.gain_now[0][14]`` at FF. Sign-off's electrical check holds every pin, clock pins
included, to the library's 320 ps, so the clock slew limit rests on ``make clock-slew-LEVEL``
alone.

The project's own checks on these layouts: clock report and clock slew pass at both levels, the
floorplan check passes (partition 67.86%), flat timing gives +5.3 ps setup and +11.5 ps hold
between registers, both routed netlists are proved equal to the RTL, the scan shift passes on 4
and 16 chains, the gating share is 96.1%, SLVT 17.8% and 21.5%, and the three proofs pass. The
four-state reset check passes on the RTL and fails on the final netlists with ten checks, as listed
in ``signoff/pending``.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit 13deb13 with an empty
build folder, on 15 cores, in 3,384 s (56 min). It rebuilt both levels to GDS and their views. The
final DEFs are byte-identical to those of partition run I and top run W (sha256 ``cbea4f73...``
and ``c04e0db9...``), so the figures above are the release's. Both sign-off runs passed with the
release bars, the record compared::

    SIGNOFF PASS duc_partition: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS sardana_duc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every project check passed but one. The make run ended with exit code 2 on the listed miss::

    RESET XCHECK PASS: no control output unknown in 1827 core cycles after the resets, dac_i and dac_q known within 21, carrier 0 live for 1201
    FATAL: tb/reset_xcheck_tb.sv:499: RESET XCHECK FAIL: 10 checks failed
    failed: check-reset-xprop

The clock reports, clock slew (52.5 and 57.0 ps), SLVT and gating shares, flat timing (+5.3 ps
setup, +11.5 ps hold between registers), equivalence of both levels, both floorplan checks, the
scan shift on 4 and 16 chains, the three proofs and the hand-off all passed. The figures equal
those of the README.
