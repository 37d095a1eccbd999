Partition clock tree, routing and sign-off
==========================================

``duc_partition`` at two carriers was taken from the placed database of ``runs/partition_placement.rst``
(run F, +21.4 ps) through ``make final-duc_partition``, ``views``, ``gds-duc_partition`` and the
project's clock, gating and SLVT checks, then through whole sign-off runs. Each stage after
placement times the slow and the fast corner together, and from the clock tree on both modes. The
flow's figures come from the layout tool's extraction, and those of sign-off are marked.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - A
     - tree, repair in func only, routing, fill
     - sign-off timing: hold in shift at FF -7.4 ps (57 endpoints), 514 scan enable pins over their
       slew limit, 7 input ports without a buffer
   * - B
     - shift joins the repairs, input ports buffered, the scan enable tree repaired with the net
       left free
     - slack and electrical pass, and the clock report fails with ``cfg_clk`` 66.6 ps behind
       ``core_clk`` at FF
   * - C
     - two buffers taken out of the ``cfg_clk`` trunk, unread link bits listed
     - all clock limits met, and sign-off fails only on the bench's mutants and gate-level runs

Shift mode
----------

Run A repaired hold in func alone. In shift ``cfg_clk`` reaches the pin 30 ps after ``core_clk``
rather than 80 ps. The configuration inputs, whose minimum delay counts from ``core_clk``, therefore
lost 50 ps of hold:

::

    fail hold/shift/FF: -0.007396 ns (at least 0), cfg_addr[0] to u_cfg.address[0]$_DFF_P_/D; 57 of 22776 endpoints miss, by 0.2132 ns in all

From the tree on, the stages read the shift constraints as a second mode with a slow and a fast
scene (``flow/corners.tcl``), so that each repair sees all four scenes. The shift mode
joins only after the tree, since its ``scan_en`` holds the carrier gates open, which the timer reads
as gates that pass no rising edge.

Scan enable slew and port buffers
---------------------------------

In run A 514 ``SE`` pins had a slew of up to 475 ps at SS against the 320 ps limit, and a first
layout of run B, repaired with ``scan_en``'s nets taken in, still had 409 (492 ps). Their nets were
driven from single cells placed far from their loads, such as an INVx1 at y = 20 um with nine loads
at y = 115 um and 21.6 fF of wire. The timer gives a net under case analysis no slew, and the repairs
did not see these nets in either mode. With ``scan_en`` free the same database showed over 460
violations, and with it held none. The flow now frees ``scan_en`` for the electrical repair after the
tree and after global routing, and holds it again for timing repair. In run B that added 213
buffers on 209 nets, and sign-off's electrical check passed.

Sign-off also found seven inputs (``cfg_sel``, ``ing_valid``, ``ing_rst_n``, ``nco_sync[0]``,
``sample_tick`` and two link bits) that met logic with no buffer between. The repairs had buffered
the others. Each switching input now gets a dedicated buffer before the tree (151 cells), which
later repairs keep.

``cfg_clk`` against ``core_clk``
--------------------------------

The tree builder delayed the ``cfg_clk`` tree by 132 ps so that it ended with ``core_clk``'s, but
counted without the 80 ps by which ``cfg_clk`` already trails at the pin. Routed, the ``cfg_clk``
registers trailed by 53 ps at SS and by 67 ps at FF, above the clocking plan's 60 ps:

::

    FAIL fast/nominal cfg_clk mean against core_clk mean                66.6 ps, limit 60 ps

The flow now takes buffers out of the trunk from the pin on, while the ``cfg_clk`` registers trail
by more than 5 ps in func on placed wires. A first try to a lead of 20 ps took three buffers out and
met func, but shift, where the pin lags by 30 ps only, then read a lead of 62.7 ps at SS. Two buffers
leave both modes at both corners within 42 ps. The shift figures of run B and the fast shift figure
of the first try were overwritten by the next run and are not given.

.. list-table::
   :header-rows: 1

   * - ``cfg_clk`` mean less ``core_clk`` mean (ps)
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - run B, trunk as built
     - +52.9
     - +66.6
     - not kept
     - not kept
   * - three buffers out
     - -12.7
     - +27.1
     - -62.7
     - not kept
   * - run C, two buffers out
     - +8.8
     - +40.0
     - -41.3
     - -10.1

Stages of run C
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cells
     - area (um2)
     - utilization
     - routing
   * - place (run F)
     - +21.4
     - 0
     - -38.4, ideal clocks
     - 73,453
     - 10,854
     - 64.7%
     - no overflow
   * - tree, before repair
     - -6.2
     - -15.7
     - -66.4
     -
     -
     -
     -
   * - tree, repaired
     - -5.3
     - -10.5
     - +10.0
     - 75,378
     - 11,063
     - 66.4%
     -
   * - global route, repaired
     - +5.4
     - 0
     - +10.0
     -
     -
     - 66.8%
     - no overflow (19 edges before rip-up), 19.0% of tracks
   * - detailed route, repaired on extraction
     - +1.4
     - 0
     - +10.4
     - 77,068
     - 11,203
     - 67.2%
     - 0 markers, 418,774 um
   * - final, filled
     - +1.4
     - 0
     - +10.4
     - 77,068 and 198,276 fillers
     - 11,275
     - 67%
     - 0 markers, 0 wiring faults, 0 antenna violations

The ideal-clock hold figure at placement counts the port budgets and the 80 ps of ``cfg_clk``
source latency against unbuilt trees. The tree had 344 ``core_clk`` buffers, 14 ``cfg_clk``
buffers after the trim and 17 on the ingest write clock. Hold repair added 1,413 buffers after the
tree, 514 after global routing and 913 on extracted wires.

Clocks
------

``make clock-report-duc_partition`` on run C, extracted, with the clocking plan's 95 ps trunk to the pins
added for the insertion at the block's port:

.. list-table::
   :header-rows: 1

   * - figure, func
     - SS
     - FF
     - limit
   * - ``core_clk`` registers, nominal
     - 218.6 to 240.6 ps
     - 126.2 to 144.2 ps
     -
   * - ``core_clk`` insertion at the port, OCV
     - 352.4 ps
     - 251.1 ps
     - 646 ps
   * - ``core_clk`` skew, whole partition, OCV
     - 45.0 ps
     - 31.5 ps
     - 60 ps
   * - skew below carrier gate 0, gate 1, shared, OCV
     - 43.7, 44.2, 35.3 ps
     - 29.7, 29.4, 21.6 ps
     - 60 ps
   * - ``cfg_clk`` insertion at the port, OCV
     - 349.8 ps
     - 281.3 ps
     - 765 ps
   * - ``cfg_clk`` mean against ``core_clk`` mean
     - 8.8 ps
     - 40.0 ps
     - 60 ps

Skew is taken without credit for the shared path and is therefore an upper bound. Shift passed alike.
Behind the two carrier gates stand 10,224 of the 10,634 ``core_clk`` registers (96.1%, at least
90%, ``make gating-share-duc_partition``), and 12,103 of 77,065 cells are SLVT (15.7%, at most 35%,
``make slvt-share-duc_partition``).

Sign-off
--------

Run B's whole run (``signoff run signoff/duc_partition.toml``, 13 min 40 s) passed 23 checks and
failed four: ``structure`` (64 unread inputs), ``gatesim``, ``mutants`` and ``record``. The link
carries four carriers' words, of which a partition of two reads bits 63 to 0. Bits 127 to 64 are
therefore listed under ``[[allow]]``. ``record`` wanted a row in ``runs/signoff.csv``, which run C's whole run
wrote with ``--record`` (14 min 36 s):

::

    FAIL  gatesim      0 of 2 items passed, 576 s
            fail synth/test=workload: fails from seed3, ones: BENCH FAIL, after: ERROR cycle 109 axi: ready high during cfg_rst_n: awready 1 wready 1 arready 0
    FAIL  mutants      1 of 2 items passed, 631 s
            fail all: 66.667 % (at least 85), 20 of 30 caught (2 others proved equivalent, 1 set aside)
    SIGNOFF FAIL duc_partition (not signed off): 24 passed; failed: mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Both misses belong to the bench. The gate-level runs stop in the top's AXI4-Lite slave, which the
bench holds around the partition, from a random start and from all ones. The mutants that survive
lie in the carrier's and the configuration's RTL. Both stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - sign-off figure, run C
     - value
   * - setup slack, worst of both modes and all corners
     - +14.6 ps
   * - hold slack
     - +9.2 ps
   * - cells placed, cell area, utilization
     - 77,068, 11,203 um2, 67.2%
   * - die, core
     - 17,356 um2, 16,775 um2
   * - wire, vias
     - 293,460 um, 640,738
   * - router and DRC markers
     - 0 and 0 (26,082 markers of rules that stock blocks break too)
   * - power at the workload
     - 14.07 mW, 1.91 mW of it in the clock
   * - static drop
     - 0.15% (1.0 mV)

Sign-off read setup 13 ps better than the layout tool's extraction (+1.4 ps) and hold 1 ps
worse (+10.4 ps). The GDS is streamed again without time stamps, so that the same layout gives the
same file. The last whole run, on that file and with both misses in ``signoff/pending``, took
14 min 14 s:

::

    SIGNOFF OPEN duc_partition (not signed off): 25 passed; open: mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Since then the bench's new tests reached the mutants (``runs/mutants.rst``), and the top's AXI4-Lite
slave holds its ready outputs low during ``cfg_rst_n``. The same layout then passed a whole run on
the RTL and bench of commit 80e6c0b (its last check ended 916 s in):

::

    PASS  mutants      2 of 2 items passed, 667 s
    PASS  gatesim      2 of 2 items passed, 591 s
    PASS  rtl          6 of 6 items passed, 804 s
            note: not a full proof: 2259 of 34272 compare points rest on 20000 random cycles
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS duc_partition: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The partition is signed off. Its flat timing inside the top is in ``flat_timing.rst``. Its views
are not compared with its layout, which sign-off does not judge.

Run D: ``cfg_clk`` lag as a range
---------------------------------

Flat timing of the routed block (``flat_timing.rst``, run H of the top) found a path from a
``cfg_clk`` register to a ``core_clk`` register inside ``u_part1`` 2.3 ps short of hold at FF in
shift. The partition's constraints gave ``cfg_clk`` one source latency, 80 ps in func and 30 ps in
shift, while the routed top brings it to the pins 46 to 54 ps after ``core_clk`` at FF and about
100 ps after at SS in func, and 13 to 22 ps after at FF in shift. The constraints now give early
edges the least lag and late edges the most (40 and 110 ps in func, 0 and 45 ps in shift). The
partition's hold repair therefore covers each lag that the top gives. The partition was rebuilt from
synthesis (commit of this record's constraints) and passed a whole run with ``--record`` (its last
check ended 950 s in):

::

    SIGNOFF PASS duc_partition: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run C
     - run D
   * - setup, hold at sign-off
     - +14.6 ps, +9.2 ps
     - +13.4 ps, +12.1 ps
   * - synthesized cells
     - 70,793
     - 70,796
   * - cell area, routed utilization
     - 11,203 um2, 67.2%
     - 11,240 um2, 67.0%
   * - wire
     - 293,460 um
     - 265,572 um
   * - power at the workload
     - 15.85 mW
     - 15.76 mW

The same flow from an empty build folder gave a byte-identical DEF and netlist of the partition
(``make BUILD=build/pcheck final-duc_partition``, before this change). The layout therefore repeats
bit for bit at 8 threads.
