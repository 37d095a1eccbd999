Partition placement
===================

``duc_partition`` at two carriers was taken through ``make place-duc_partition`` and
``check-floorplan-duc_partition``. Runs A to E used the package copy of
``runs/first_synthesis.rst`` (70,792 synthesized cells, 9,791 um2), run F the committed package once
it was set to two carriers (70,793 cells, 9,793 um2). Timing is at SS with ideal clocks, 5% derates,
the uncertainty and the scan flops and clock gates in, from ``place_timing.rpt`` and
``place_before_repair.rpt``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
   * - A
     - enable registers fixed beside the carrier gates
     - -46.9
     - -254.5
   * - B
     - enable registers placed freely
     - -14.8
     - -217.3
   * - C
     - chains start and end on ``core_clk`` registers
     - -15.9
     - -129.0
   * - D
     - the layout bars the same cells as synthesis
     - -57.1
     - -152.9
   * - E
     - setup repair after the electrical repair
     - +18.2 (-94.7 before it)
     - 0
   * - F
     - the committed RTL, with the flow as in E
     - +21.4 (-41.7 before it)
     - 0

Enable registers
----------------

In run A the worst paths ran from ``enable_input[1]``, fixed beside carrier 1's gate at the centre
of its region, to ``u_sum.pair_i[0][17]`` in the strip, 75 um away and 17 cells deep:

::

    u_sum.pair_i[0][17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  626.82  673.69  -46.87 (VIOLATED)

The register both drives the gate's enable and masks the carrier in the partial sum. Left to the
placer (run B) it moved into the strip, the sum's path met, and the gate's enable kept 271 ps
(carrier 0) and 297 ps (carrier 1) of slack. That is above the 150 ps by which the gate sees the
clock earlier than the leaves, and the floorplan therefore fixes only the gate. A second copy of the
register for the sum mask would let both stand where they serve, but that is a change of the RTL.

Chain ends
----------

In run B the worst endpoint was ``scan_out[3]``, whose chain ended on ``u_cfg.write_data[0]``, a
``cfg_clk`` register 80 ps late by its source latency. Another chain ended on an ingest FIFO word.
The stitching now starts and ends each chain on a ``core_clk`` register (run C), and the worst path
became ``u_ingest_reset.read_hold`` to ``g_lane[0].u_fifo.sample[26]``, 10 cells deep, -15.9 ps.

Barred cells and setup repair
-----------------------------

Run C's repair used HB1xp67 delay cells on data paths, which synthesis bars with the other weak
cells. With the same list barred in the layout (run D), the placement came out 40 ps worse, and the
slack before repair moved between -15.9 and -94.7 ps over runs with small changes, by the
placement alone. The worst paths were wire-bound. A full adder (FAx1) driving 4.4 fF took 132 ps
inside ``g_lane[1].u_carrier.u_poly``. A setup repair on the placed wires (run E) resized 9,909
cells (8,604 of them to another threshold), added 282 buffers and removed 254, and met the clock
with 18.2 ps to spare.

Figures of run F
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 103.68 x 167.40 um, 101.52 x 165.24 um
   * - cells, area
     - 73,453, 10,854 um2
   * - utilization of the core
     - 64.7%
   * - SLVT cells
     - 14.6%
   * - carrier cells inside their regions
     - 99.9%
   * - scan flops, chains
     - 11,397 in four chains of 2,849 and 2,850
   * - worst setup slack
     - +21.4 ps, -41.7 ps before the setup repair
   * - worst hold slack, ideal clocks
     - -38.4 ps (input budgets of -30 ps and the 80 ps of ``cfg_clk``, for the hold repair after the tree)
   * - setup repair
     - 33,946 cells resized (29,864 to another threshold), 351 buffers added, 445 removed
   * - global route
     - 18.8% of the tracks used, no overflow, tightest gcell 88% at (74, 50) um

Before the setup repair the worst path ran from ``g_lane[1].u_fifo.sample_valid`` in the strip to
``g_lane[1].u_carrier.u_hb1.line[0][0][0]``, 8 cells deep, a wide enable that crosses from the strip
into the carrier. After it all paths met, and the worst were carrier paths of 17 to 20 cells, such
as in run E:

::

    core_clk  18.2  depth 20  g_lane[0].u_carrier.u_poly.pattern[3] -> ...u_poly.g_pair[1].g_channel[0].u_product.g_slice[1].partial[21]
    core_clk  18.5  depth 17  g_lane[0].u_carrier.u_nco.sine[9] -> ...u_mixer.g_product[2].u_product.g_slice[1].partial[23]

The floorplan check passed on runs E and F (``check_floorplan.log``). On a copy of the placed
database with ``scan_out[2]`` moved to the north edge and one chain cut at an SI pin, it failed as it must:

::

    FAIL pin_side: 1 pins off the south edge or its layer {scan_out[2] on M5 at 90.0 167.0}
    FAIL chain_1: 2656 flops to scan_out[1], ends on g_lane\[0\].u_fifo.sample_valid$_SDFF_PP0_
    FAIL chains_cover: 11202 of 11395 scan flops on a chain
    FLOORPLAN CHECK FAIL: 3 checks failed

``signoff run --early`` on run E's DEF, from a configuration in the build folder that gave the
partition's port budgets of ``doc/physical.rst``, passed lock, placement, constrained, exceptions
and sdc in both modes (SIGNOFF PARTIAL, 5 passed). Not run: the clock tree, routing, hold repair,
and any timing with extracted parasitics. The partition at four carriers was not laid out.
