Runs
====

Each row is a run that decided something, and its record gives the failing paths or report lines,
the diagnosis and the fix. Setup and hold are worst slacks at SS and FF in ps, from the flow's
extraction unless marked as sign-off's. Figures that time a path through an SRAM are estimates,
because the SRAM models have a typical view only.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 9 9 9 10 7 10 16

   * - level
     - run
     - stage reached
     - setup
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - partition
     - synthesis at 4, 3, 2 carriers
     - synthesis
     - estimate
     -
     -
     -
     -
     - 19,521 / 14,674 / 9,791
     - ``first_synthesis.rst``
   * - partition
     - placement A to F
     - placement
     - -46.9 to +21.4
     - 0 at F
     - -38.4 (ideal clocks)
     - 0
     -
     - 10,854
     - ``partition_placement.rst``
   * - partition
     - back end A to C
     - GDS, views
     - +1.4 (sign-off +14.6)
     - 0
     - +10.4 (sign-off +9.2)
     - 0
     - 0
     - 11,203
     - ``partition_backend.rst``
   * - partition
     - whole sign-off
     - sign-off
     - +14.6
     - 0
     - +9.2
     - 0
     - 0
     - 11,203
     - ``partition_backend.rst``, mutants open
   * - partition
     - whole sign-off, bench of 80e6c0b
     - sign-off
     - +14.6
     - 0
     - +9.2
     - 0
     - 0
     - 11,203
     - ``partition_backend.rst``, SIGNOFF PASS
   * - top
     - placement, first RTL
     - placement
     - -281.1
     - -101,712
     - -10.8 (ideal clocks)
     - 4,787 edges
     -
     - 8,908
     - ``top_placement.rst``
   * - top
     - placement, pipelined RTL
     - placement
     - +4.6
     - 0
     - -11.0 (ideal clocks)
     - 16,093 edges
     -
     - not kept
     - ``top_placement.rst``
   * - top
     - congestion runs 0 to 7
     - placement
     - +17.6 at run 7
     - 0
     -
     - 0
     -
     - not kept
     - ``top_congestion.rst``
   * - top
     - back end A to E
     - GDS
     - -68.0 (sign-off -35.9)
     - -4,136
     - +13.2 (sign-off +12.4)
     - 0
     - 0
     - 10,846 at routing
     - ``top_backend.rst``
   * - top
     - whole sign-off
     - sign-off
     - -35.9
     - -2,556
     - +12.4
     - 0
     - 0
     - 10,846 at routing
     - ``top_signoff.rst``
   * - top
     - whole sign-off, run F (7a34650)
     - sign-off
     - +7.2
     - 0
     - +9.4
     - 0
     - 0
     - 11,341
     - ``top_signoff.rst``, IR drop in the band below the partitions open
   * - top
     - back end G (ad5027e)
     - GDS
     - +3.4
     - 0
     - +10.1
     - 0
     - 0
     - 11,281 at routing
     - ``top_backend.rst``, all clock targets met
   * - both
     - flat timing, run G
     - routed levels
     - +3.4
     - 0
     - +3.9 (FF, shift)
     -
     -
     -
     - ``flat_timing.rst``
   * - both
     - equivalence, run G
     - routed levels
     -
     -
     -
     -
     -
     -
     - ``equivalence.rst``, both proved
   * - partition
     - back end D, whole sign-off (eb3571f)
     - sign-off
     - +13.4
     - 0
     - +12.1
     - 0
     - 0
     - 11,240
     - ``partition_backend.rst``, SIGNOFF PASS
   * - top
     - back end H to K
     - GDS
     - +5.7 at K
     - 0
     - +10.1
     - 0
     - 0
     -
     - ``top_backend.rst``
   * - top
     - whole sign-off, run J
     - sign-off
     - -0.9 (a scan input in func)
     -
     - +10.3
     - 0
     - 0
     -
     - ``top_signoff.rst``
   * - top
     - whole sign-off, run K (b068b1f)
     - sign-off
     - +7.7
     - 0
     - +9.6
     - 0
     - 0
     - 11,447
     - ``top_signoff.rst``, IR drop at the queue memory's node open (``tool:``)
   * - partition
     - E, outline with W rounded up
     - GDS
     - flow
     -
     -
     -
     -
     - 11,186
     - ``closure.rst``, 67.41%, below the band
   * - partition
     - F, outline to the nearest step, whole sign-off
     - sign-off
     - +17.3
     - 0
     - +10.9
     - 0
     - 0
     - 11,250
     - ``closure.rst``, 68.31%, failed only the record
   * - top
     - L, new outline
     - GDS
     - +5.4 (flow)
     - 0
     - +10.0 (flow)
     -
     -
     - 11,511
     - ``closure.rst``, ramp fences outside the core
   * - top
     - M, fences in the strip, whole sign-off
     - sign-off
     - +8.3
     - 0
     - +12.7
     - 0
     - 0
     - 11,295
     - ``closure.rst``, failed only levels and the record
   * - partition
     - G to I, decap and the clock slew limit
     - sign-off
     - +10.6 (sign-off, I)
     - 0
     - +8.6 (sign-off, I)
     - 0
     - 0
     - 11,176
     - ``release_1_1.rst``, repair undone by spacer decap in G
   * - top
     - N to W, decap, spares and the new trunk
     - sign-off
     - +7.6 (sign-off, W)
     - 0
     - +12.7 (sign-off, W)
     - 0
     - 0
     - 11,181
     - ``release_1_1.rst``, trunk slew and skew trade-off in O to W
   * - top
     - E1, ECO of release 1.2 on run W's spares
     - sign-off
     - +7.6 (sign-off, E1)
     - 0
     - +12.7 (sign-off, E1)
     - 0
     - 0
     - 11,181
     - ``eco_1_2.rst``, four trial mappings before E1
   * - partition
     - L1, leakage recovery on run I, flow's extraction
     - sign-off
     - +10.8 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0
     - 11,176
     - ``power_1_3.rst``, 18,775 cells changed
   * - top
     - L2, leakage recovery on E1 and L1, flow's extraction
     - sign-off
     - -1.1 (sign-off)
     - -1.1
     - not read
     - 0
     - 0
     - 11,181
     - ``power_1_3.rst``, setup missed on a path that the flow's extraction read 16 ps faster
   * - partition
     - L3, leakage recovery on run I, sign-off's extraction
     - sign-off
     - +10.8 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0
     - 11,176
     - ``power_1_3.rst``, release 1.3
   * - top
     - L4, leakage recovery on E1 and L3, sign-off's extraction
     - sign-off
     - +7.7 (sign-off)
     - 0
     - +12.7 (sign-off)
     - 0
     - 0
     - 11,181
     - ``power_1_3.rst``, release 1.3
   * - partition
     - S1, release 1.3's layout at full load
     - sign-off
     - +10.8 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0
     - 11,176
     - ``full_load_1_4.rst``, release 1.4
   * - top
     - G1 and G2, grid stage on L4: M7 straps 3.6 um apart over the partitions, decap for filler
     - GDS, power and IR
     - as L4
     - 0
     - as L4
     - 0
     - 0 (S2a)
     - 11,181
     - ``full_load_1_4.rst``, drop at full load 3.15% to 1.87%
   * - top
     - S2a and S2, grid stage's top at full load
     - sign-off
     - +7.723 (sign-off)
     - 0
     - +12.748 (sign-off)
     - 0
     - 0
     - 11,181
     - ``full_load_1_4.rst``, release 1.4; S2a failed two goals, S2 SIGNOFF PASS
   * - partition
     - S3, release 1.3's partition at full load at SS
     - sign-off
     - +10.776 (sign-off)
     - 0
     - +8.616 (sign-off)
     - 0
     - 0
     - 11,176
     - ``ir_ss_1_5.rst``, release 1.5; SIGNOFF PASS, 27 checks
   * - top
     - T1 to T3, strip stage on release 1.4's top: M7 straps over the queue SRAM
     - GDS, power and IR
     - as S2
     - 0
     - as S2
     - 0
     - 0 (S4)
     - 11,181
     - ``ir_ss_1_5.rst``, drop at full load at SS 2.27% to 1.64%
   * - top
     - S4 and S5, the strip stage's top at full load at TT and SS
     - sign-off
     - +7.752 (sign-off)
     - 0
     - +12.748 (sign-off)
     - 0
     - 0
     - 11,181
     - ``ir_ss_1_5.rst``, release 1.5; SIGNOFF PASS, 30 checks each; drop 1.56% / 1.61% at TT and 1.64% / 1.64% at SS
   * - top
     - M1 to M4, release 1.6's ECO on the strip stage's top: core reset fixes on the spares
     - GDS, sign-off slack and electrical
     - -4.154 (M2) to +7.807 (sign-off)
     - -4.154 (M2), 0 (M4)
     - -8.313 (M2) to +12.748 (sign-off)
     - 0
     - 0
     - 11,181
     - ``reset_eco_1_6.rst``, 72 nets rerouted, no cell added or moved
   * - top
     - S3 and S4, release 1.6's top at full load at TT and SS
     - sign-off
     - +7.807 (sign-off)
     - 0
     - +12.748 (sign-off)
     - 0
     - 0
     - 11,181
     - ``reset_eco_1_6.rst``, release 1.6; SIGNOFF PASS, 30 checks each; drop 1.562% / 1.610% at TT and 1.635% / 1.643% at SS
   * - top
     - C1, C2, W1 to W6, T1, release 1.7's trunk ECO on release 1.6's top: the west ``core_clk`` feed laid again, three flavour swaps
     - GDS, sign-off slack, electrical and clocks
     - +6.332 (T1) to +7.546 (W5, sign-off)
     - 0
     - +12.748 (sign-off)
     - 0
     - 0
     - 11,181
     - ``trunk_eco_1_7.rst``, 13 nets rerouted, 3 cells resized, no cell added or moved; clock slew 62.0 to 58.4 ps at ``core_clk_west_buffer/A``
   * - top
     - S3 and S4, release 1.7's top at full load at TT and SS
     - sign-off
     - +7.546 (sign-off)
     - 0
     - +12.748 (sign-off)
     - 0
     - 0
     - 11,181
     - ``trunk_eco_1_7.rst``, release 1.7; SIGNOFF PASS, 30 checks each; drop 1.562% / 1.610% at TT and 1.635% / 1.643% at SS

Gate-level and RTL simulation checks are in ``simulation_checks.rst``, the mutant runs in
``mutants.rst``, the rebuild from a clean checkout with its record and release runs in
``signoff_release.rst``, the clock regions of release 1.1 in ``clock_regions_1_1.rst``,
release 1.2's ECO with its release run in ``eco_1_2.rst``, release 1.3's leakage recovery with
the power of each operating mode in ``power_1_3.rst``, and release 1.4's full load, grid stage and
extraction correlation in ``full_load_1_4.rst``, and release 1.5's drop at SS, strip stage, scan
shift and context timing in ``ir_ss_1_5.rst``, release 1.6's core reset fixes in
``reset_eco_1_6.rst``, and release 1.7's trunk ECO in ``trunk_eco_1_7.rst``. The clock slew
figures of the records before release 1.7 come from the flow's own extraction; on the open
extractor's parasitics, which give sign-off's, the tops of releases 1.2 to 1.6 miss the 60 ps
limit at ``core_clk_west_buffer/A`` with 62.0 ps at SS (``trunk_eco_1_7.rst``, C1 and C2).
