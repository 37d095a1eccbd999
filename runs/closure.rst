Closure at 68% partition utilization
====================================

The updated sign-off limits changed the static IR drop to a share of 1.0% for the partition and 2.0% for the
top, made the periods and uncertainties exact, and added a goal of at most 102,950 um2 for the
block's die. The partition of run D stood at 67.0% utilization. The floorplan check accepted any
figure up to 68% and could not catch a partition sized too large. The check now holds the
routed partition to a band of 67.5 to 68.5%, and the outline follows the routed growth of the
partition's cells.

Partition runs E and F
----------------------

Run E took the growth of run D (11,240 um2 routed from 9,793 um2 synthesized, 14.8%) and rounded
the partition's width up to the M5 pitch and its height to the nearest row pair. It routed with
fewer cells than run D and failed the band::

    outline: synthesized area 9792.8 um2, core 16532.6 um2, die 103.248 x 166.320 um
    FAIL utilization: 67.41% of the core, wanted 67.5 to 68.5%

Run F takes run E's growth (11,186 um2, 14.2%) and rounds both sides to the nearest step::

    outline: synthesized area 9792.8 um2, core 16446.2 um2, die 102.816 x 165.780 um
    PASS utilization: 68.31% of the core, wanted 67.5 to 68.5%

Run F's whole sign-off passed all checks but ``record``, because its figures differ from those
recorded for run D (312 excepted endpoints against 300)::

    SIGNOFF FAIL duc_partition (not signed off): 26 passed; failed: record

Top runs L and M
----------------

Run L was the first top on the new outline (451.264 x 225.780 um, 101,886 um2). Its picture still
showed the two grey columns across ``u_part0`` and ``u_part3`` of run K. They were the fences of
the ramp players of ``u_ramp0`` and ``u_ramp3``, and not a drawing artifact. The grid script, which
the floorplan sources, set the ``margin`` variable to 2,000 database units. The fences that the
floorplan drew after it therefore ran from y = 45 to 2,000 um instead of from the core's edge to
45 um::

    region ramp0: 71.24 2000.00 93.24 45.00, 1178 cells

During global placement those players were therefore held in the channel rows above the strip,
away from their SRAMs, and were released there. The grid script now uses a separate name for the
gap, and the floorplan check fails on any region outside the core (it fails on run L). Run M is
the top with the fences in the strip::

    region ramp0: 71.24 1.08 93.24 45.00, 1178 cells

.. list-table::
   :header-rows: 1

   * - figure
     - run K
     - run L
     - run M
   * - flow's setup / hold, final (ps)
     - +7.7 / +9.6 (sign-off)
     - +5.4 / +10.0
     - +5.7 / +13.0
   * - core_clk any two registers, SS with OCV (ps)
     - 114.7
     - 105.5
     - 107.8
   * - spread of the partitions' core_clk pins, SS nominal (ps)
     - 13.1
     - 6.4
     - 1.4
   * - u_part3 cfg_clk lag behind core_clk, SS nominal (ps)
     - 61.8
     - 51.7
     - 57.4
   * - SLVT share at the top
     - 23.5%
     - 22.2%
     - 30.0%

With the trunk rebuilt on the new outline, the spread of the partition pins and ``u_part3``'s
``cfg_clk`` lag both fall within the clocking plan's 5 ps and 60 ps. The SLVT share of the top rose with
the ramp players beside their SRAMs, within the limit of 35%.

Run M's whole sign-off passed all checks of the top, the IR drop among them, and failed only
``levels`` (the partition's report of run F said FAIL, on its record) and ``record``::

    PASS  ir           2 of 2 items passed, 1130 s
    PASS  slack        42 of 42 items passed, 454 s
    PASS  mutants      2 of 2 items passed, 2019 s
    PASS  drc          3 of 3 items passed, 2063 s
    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 5.8292e+05, recorded as 5.9484e+05 (within 1.19e+04)
    figures: synth_cells=60817 die_area_um2=1.0189e+05 cell_area_um2=11295 power_mw=147.26
      setup_slack_ns=0.008251 hold_slack_ns=0.012661

The IR items read 1.80% on VDD and 1.73% on VSS at the queue SRAM's node, within the top's 2.0%.

Checks on the layouts of runs F and M
-------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - +5.9 ps setup and +10.8 ps hold between registers, ports +17.3 / +9.9 ps, in each corner and mode
   * - ``make clock-report-LEVEL``
     - top insertion 354.6 ps, top skew 38.5 ps, cfg_clk 419.0 ps, partitions 395.7 to 402.5 ps
       with skew 43.0 ps, partition cfg_clk up to 451.7 ps, any two registers 107.8 ps
   * - ``make check-floorplan``
     - pass, partition 68.31%, channels 4.92 to 10.08 um
   * - ``make check-scan-shift``
     - pass on the final netlists, with 4 chains of 2,849 and 2,850 flops in the partition and 16 of
       3,490 and 3,491 at the top
   * - ``make gating-share-duc_partition``
     - 96.1%
   * - ``make slvt-share-LEVEL``
     - 18.0% partition, 30.0% top
   * - ``make handoff``
     - all views built, and the partition views that the top's stages recorded match those handed off

The first scan shift run on the final top netlist failed. The chain tracer knew inverters by the
prefix ``INV`` only, and repair had put a ``CKINVDCx20`` on one chain::

    scan chains: chain 0: after 15 flops (\u_capture.sample_delay[4][31]$_DFF_P_) the chain reaches nothing

The tracer now also follows ``CKINVDC`` cells. The gating share of the top level was also part of
``make signoff`` and failed (0 of 8,904 top registers behind a carrier gate). ``make signoff`` now
runs the partition's share alone, because the specification counts only the partitions' flops.

``make equiv`` was not run on the layouts of runs F and M outside their sign-off runs, whose
``equiv`` and ``rtl`` checks passed.
