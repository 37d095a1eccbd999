Top placement
=============

``sardana_duc`` at two carriers, with the placed partition's abstract for ``u_part0`` to
``u_part3`` and no Liberty view for them yet, was taken through ``make place-sardana_duc`` and
``check-floorplan-sardana_duc``. The floorplan faults below were found while the top's units were
still being written. The figures are those of the committed RTL (50,637 synthesized cells). Timing
is at SS with ideal clocks, 5% derates, 10% on the SRAMs and the uncertainty in. Paths into and out
of the partitions are not timed at this level yet.

Floorplan faults found and mended
---------------------------------

.. list-table::
   :header-rows: 1

   * - fault
     - seen as
     - fix
   * - rows in the side channels carried taps under placement blockages
     - ``DPL-0033``, 7,409 fixed cells under a blockage
     - rows there and above the partitions are removed, and row pieces under 14 um are cut
   * - the hold-buffer bands at the SRAM pins were partial blockages over endcaps
     - ``DPL-0033``, 1,041 cells
     - soft blockages of 4 um
   * - ramp SRAMs of ``u_part1`` and ``u_part2`` faced away from their logic
     - ``FAIL sram_u_ramp1...: R0, its logic at 157.8 um against its centre 140.7 um``
     - both face the centre, each with a 17 um column before its capture SRAM
   * - the ramp SRAM of ``u_part0`` stood 60 um from its logic at the die's west end
     - its logic centroid at 106 um against 14 um
     - it stands east of the link feed-through, and that of ``u_part3`` mirrors it
   * - link 2's pins stood a third of Wp east of its partition's ingest pins
     - 689 overflowing gcell edges, the worst below ``u_part2``
     - the centre group takes only the room it needs east of ``core_clk``, and overflow fell to 341
   * - the ``cfg_clk`` divider was swapped for a scan flop
     - ``scan: 8970 flops swapped, 0 clock registers kept``
     - registers in the fan-in of a generated clock's source stay plain

Timing
------

Before the setup repair the worst slack was -403.5 ps (TNS -291,033 ps), and after it -281.1 ps
(TNS -101,712 ps). The repair added 5,888 buffers, removed 4,897 and resized 42,071 cells, and the
design grew from 50,637 to 61,919 cells. The misses stand in the RTL. The worst path of each unit
after the repair, with its depth in cells:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - depth
     - slack (ps)
   * - ``u_scheduler.time_ahead[3][0]``
     - ``u_scheduler.front_behind[15]``
     - 30
     - -281.1
   * - ``u_sum.west_q[0]``
     - ``u_sum.sum_q[21]``
     - 22
     - -182.7
   * - ``u_equalizer.tap[10][9]``
     - ``u_equalizer.high_q[10][26]``
     - 32
     - -180.2
   * - ``u_overrange.energy[7]``
     - ``u_overrange.power_hit``
     - 22
     - -154.4

Before the repair the worst were ``u_equalizer.history_q[2][0]`` to
``u_equalizer.operand_q[2][21]`` (27 cells, -403.5 ps) and ``u_equalizer.low_q[1][0]`` to
``u_equalizer.group_q[0][39]`` (40 cells, -398.7 ps). Each needs another pipeline stage or a
shorter operation in its unit. The ``cfg_clk`` paths met (worst +99.6 ps, into
``u_regs.s_axi_rdata``), and the scheduler's commit reaches the ramp players with +41.1 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 454.72 x 227.40 um, 2:1
   * - partitions
     - x = 4.992, 118.704, 232.368, 346.032 um, y = 55.08 um, R0
   * - channels and margins
     - 4.92 to 10.08 um
   * - cells, cell area
     - 61,919, 8,908 um2
   * - utilization of the strip's rows
     - 47.6%
   * - SLVT cells
     - 19.4%
   * - scan flops, segments
     - 9,217 in sixteen segments of 576 or 577, the divider left out
   * - worst setup slack
     - -281.1 ps, -403.5 ps before the setup repair
   * - worst hold slack, ideal clocks
     - -10.8 ps
   * - global route
     - 13.5% of the tracks used, 4,787 overflowing gcell edges on M2, M4 and M6, 2.9% of the die
       above capacity, tightest 234% at (333, 58) um

Congestion
----------

The overflow lies between x = 280 and 340 um, from the strip's bottom to the pins of ``u_part2``'s
east third. Capture SRAM 1, the column and ramp SRAM 2 there close M2 to M4 over 50 um of the
strip. Traffic between the centre and the east (``u_ramp3``, ``u_part3``, the sum's east half)
therefore has M6 alone above them and the channel beside. With the placement density lowered from
0.70 to 0.55 the overflow grew to 7,366 edges, and spreading does not cure it. A run on the top's
earlier RTL had 11 overflowing edges with the same floorplan. This stays open until the top's long paths are
mended, which moves its largest unit, the equalizer (3,665 of the top's 7,290 um2 of cells).

The floorplan check passed, with all SRAMs facing their logic and each segment running through its
partition's chain to its ``scan_out`` port. ``signoff run --early`` on the previous run's DEF passed
lock, placement, constrained, exceptions and sdc in both modes. The partitions, which have no
Liberty view yet, were not judged. Not run: clock tree, routing, hold repair, timing across the
boundary.
