Design review
=============

The specification was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below was
shown with a failing case, and the specification was changed before the RTL
was written. Findings S1 to S5 come from a second reading of the
specification and were handled the same way. Findings C1 to C7 come from the closure at 68%
partition utilization and name the run that shows the fix. Findings D1 to D10 come from release 1.1
(decap, spares and the clock slew limit) and name the run or check that
covers each. Findings E1 to E10 come from the review of the release 1.2 ECO plan
(``doc/eco.rst``), whose reviewer worked every reset release order, a load at
each tick phase and the patched paths in scratch simulations of the patched
RTL, with the same cases failing on release 1.1. Findings P1 to P11 come from the review of the
release 1.3 plan (``doc/power.rst``), whose reviewer had only the specification, the plan and the
kit's Liberty, LEF, cell GDS and DRC deck, and worked each case from the kit's tables in scratch
scripts. Findings F1 to F10 come from the review of the release 1.4 plan (``doc/full_load.rst``),
whose reviewer had only the requirements and the plan, with the datapath chapter and the
specification for the facts that it cites, and recomputed its figures by hand. Findings V1 to V10
come from the review of the release 1.5 plan (``doc/slow_corner.rst``), whose reviewer had only the
requirements and the plan and recomputed its figures in scratch scripts. The last column
names the testbench run (``+test=``) or the script that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Eight adds on one timestamp played one a cycle: event ``k`` reached its
       multiplier at cycle ``5 + k``, beyond the limit of 8 from event 4 on,
       on different cycles in different partitions, and flagged late.
     - high
     - Pending slots for each carrier and the zone, the first ramp word
       fetched ahead, all due slots committed on the match cycle, and four
       cycles from commit to the carrier's gain register.
     - ``r1_same_timestamp`` (16 carriers and a zone event on one timestamp,
       all DAC samples against the model, ``LATE`` clear)
   * - R2
     - ``cfg_clk`` did not leave the block, and a master dividing ``core_clk``
       itself lands on the other phase after about half the resets and
       loses a whole core period.
     - high
     - ``cfg_clk`` forwarded on ``cfg_clk_out`` for the AXI4-Lite master,
       with budgets against ``cfg_clk`` at the block's registers.
     - ``r2_axi_core_reset``, sign-off timing of ``s_axi_*`` in ``func``
   * - R3
     - A reset of one side of a two-clock FIFO left the other side's pointer.
       ``cfg_rst_n`` alone at write pointer 40 and read pointer 30 made the
       reader see 98 entries, and ``ing_rst_n0`` alone left a false fill of
       11.
     - high
     - Each side's reset is synchronized into the other. Both pointers stay
       at zero until both sides are out of reset, and writes in the meantime
       are refused (SLVERR) or discarded.
     - ``r3_resets``, ``reset_lengths``
   * - R4
     - The partition had no ``core_rst_n``, ``test_mode`` or ``scan_en``
       port. Its FIFO read pointers and NCOs had no reset, and its gates'
       test enable had no driver.
     - high
     - Ports added. The reset is registered at the boundary and pipelined
       inside.
     - four-state reset simulation of the top with the partitions, and scan
       shift simulation through the partition chains
   * - R5
     - The center of the top strip (x = 190 to 250 um) held 2,700 um2, of
       which three SRAMs took 1,639, for about 4,500 um2 of cells.
     - high
     - Center widened to about x = 145 to 295 um, capture SRAMs moved beside
       the ramp SRAMs of ``u_part1`` and ``u_part2``, and each strip region
       sized from its cells at a stated density.
     - placed top at full size, with the floorplan script's region densities
   * - R6
     - Skew was planned without the 5% OCV. Flops at 370 and 320 ps with
       130 ps shared gave 71.5 ps of derated skew against 60.
     - high
     - Targets judged with OCV, with the top at 345 ps (120 ps common,
       30 ps spread) and the partitions at 385 ps (30 ps spread).
     - region insertion and skew report from the routed database, both
       corners and modes (``make clock-report-LEVEL``, run G in
       ``runs/top_backend.rst``)
   * - R7
     - ``cfg_clk`` reached each partition about 230 ps after ``core_clk``,
       and the partitions' ``cfg_clk`` pins were unbalanced.
     - medium
     - ``cfg_clk`` on a separate balanced H-tree, pins within 5 ps, partition
       ``cfg_clk`` registers within 60 ps of its ``core_clk`` registers,
       configuration registered into ``core_clk`` before use.
     - region report for ``cfg_clk``, hold-buffer count in the run record,
       flat timing of the routed levels (``runs/flat_timing.rst``)
   * - R8
     - A reversed ramp restarted from its end. A drop at step 50 of a
       raised-cosine ramp-up jumped from -20.7 dB to full gain.
     - medium
     - A ramp reverses from its current step. An add to an active carrier or
       a drop to a dropped one is ignored and flagged.
     - ``r8_reversal`` (drops at steps 1, 128 and 254 of a ramp-up, an add
       during a ramp-down)
   * - R9
     - Near the 48-bit counter's wrap a drop two hours ahead compared below
       the counter and played at once.
     - medium
     - Timestamps compared as a difference modulo 2^48, with bit 47 meaning
       late, and ``sample_tick`` from a separate modulo-12 counter.
     - ``r9_wrap`` (counter loaded near 2^48, events across the wrap)
   * - R10
     - A partition sized at 68% of its synthesized area ends at 73 to 84%
       after scan, tree and repair.
     - medium
     - Partition core sized at synthesized area times 1.16 over 0.68, and
       68% held on the routed partition.
     - utilization in the floorplan check script, on the routed partition
       (``make check-floorplan-duc_partition``)
   * - R11
     - The sizing rule could pick three carriers where four fit.
     - medium
     - None needed: two to four carriers are accepted, and the value is the
       one whose block total comes nearest 315,000 cells.
     - first synthesis cell counts at each value of ``CARRIERS``, in
       ``runs/``
   * - S1
     - A drop prefetched at step 10 of a ramp-up and committed at step 100
       loaded the gain of step 9, a jump of 90 steps.
     - high
     - Each lane keeps its previous gain beside the current one. A reversal
       starts from it, and the prefetched word is used only for a lane at
       rest.
     - ``r8_reversal`` (all drops there are prefetched long before they
       commit)
   * - S2
     - With one pending slot a target, drop carrier 0 at 1000 and add
       carrier 0 at 1008 held drops of carriers 1 to 15 at 1008 behind the
       queue head until after 1000. The last gain changed 14 cycles after its
       match.
     - high
     - Two pending slots for each target, timestamp order in the queue, and
       a target's events ``n`` and ``n+2`` at least 256 cycles apart.
     - ``queue_events`` (this sequence), ``r1_same_timestamp``
   * - S3
     - Real taps applied alike to I and Q give the same gain at ``-f`` and
       ``+f``, and a 2.5 dB sinc slope across a complex band in the second
       zone stayed uncorrected.
     - high
     - Complex taps with conjugate symmetry (real taps even, imaginary taps
       odd), with the equalizer, its registers and the center region sized
       for 22 multipliers.
     - the model's quality report of each zone's set, and ``workload`` with
       a zone change
   * - S4
     - A core reset alone stops ``cfg_clk``. The queue's write pointer
       stays at 5 while the read pointer clears, and old entries play after
       the release.
     - high
     - After a core reset the queue's read side stays empty until the
       write side, on the restarted ``cfg_clk``, has cleared its pointer and
       acknowledged.
     - ``r2_axi_core_reset`` (five entries queued, none played after the
       reset)
   * - S5
     - The top's IR analysis loaded its M7 straps with the top's cells
       and SRAMs only, not the four partitions below them.
     - medium
     - Each partition instance is loaded with the workload power of its
       sign-off run, which the top's run requires before its IR check.
     - the top's sign-off ``ir`` item
   * - C1
     - The floorplan check accepted any partition utilization up to 68%. The
       partition of run D, at 67.0%, passed while sized too large.
     - medium
     - The check holds the routed partition to 67.5 to 68.5%, and the outline
       follows the routed growth of the cells, rounded to the nearest pitch
       and row pair.
     - ``make check-floorplan-duc_partition``, which fails on run E (67.41%)
       and on a core cut by 3.24 um (69.69%) and passes run F (68.31%)
   * - C2
     - Each level was given half of the 3% IR limit, although the top's grid
       feeds the partitions and holds the seven SRAMs, and the routed
       partition drops about 0.15%. The top's queue SRAM node read 1.70%.
     - medium
     - The limit is shared out as 1.0% for the partition and 2.0% for the top.
     - sign-off ``ir`` of partition run F (0.14%) and top run M (1.80%)
   * - C3
     - The routed top picture showed two grey columns from the strip to the
       north edge. The ramp fences ran from 45 to 2,000 um, because the grid
       script reused the floorplan's ``margin`` variable.
     - medium
     - The grid script uses a separate name for the gap, and the floorplan
       check fails on a region outside the core.
     - ``make check-floorplan-sardana_duc`` (fails on run L, passes run M),
       and ``runs/pictures/sardana_duc_routed.png`` of run M
   * - C4
     - The scan shift check last ran on a stitched netlist, not on the layout
       that is handed off. On the final top netlist its tracer stopped at a
       ``CKINVDCx20`` that repair put on a chain.
     - medium
     - The check reads the final netlist of each level, and the tracer
       follows ``CKINVDC`` inverters.
     - ``make check-scan-shift`` on runs F and M (20 chains)
   * - C5
     - Mutants 15 and 107 of the top (the queue's clear acknowledge late or
       early after a core reset) survived, since the interface gave no first
       accepted push.
     - low
     - The interface states the first accepted ``cfg_clk_out`` edge, and the
       bench pushes at the edge before it and at it.
     - ``r3_resets``, and top mutants 28 of 30 and 17 of 20
       (``runs/mutants.rst``)
   * - C6
     - The partitions' ``core_clk`` pins spread 13.1 ps and ``u_part3``'s
       ``cfg_clk`` lagged 61.8 ps, against the clocking plan's 5 and 60 ps.
     - low
     - The trunk rebuilt on the new outline with the fences in the strip.
     - ``make clock-report-sardana_duc`` of run M (1.4 ps and 57.4 ps)
   * - C7
     - ``make signoff`` ran the gating share on the top level too, whose
       registers have no carrier gate (0 of 8,904), and the check could not
       pass there.
     - low
     - It runs the partition's share alone, as the specification counts it.
     - ``make gating-share-duc_partition`` (96.1%)
   * - D1
     - Decap, spares or a new tree could move a pin or the outline that the
       chip floorplan stands on.
     - high
     - The outline script gives the same partition from the same netlist, and
       the top's spares and decap stay inside the strip.
     - ``runs/release_1_1.rst``: the partition LEF of run I equals release
       1.0's, and the top's die, rows, 712 pins and 11 macro places in run W
       equal release 1.0's
   * - D2
     - No decap was placed, and none was sized.
     - medium
     - Sized per level from the sign-off power in the specification, placed
       before detailed routing beside the busiest cells.
     - route stage report of partition run I (43.5 pF of 433 pF) and top run
       W (47.2 pF of 2,284 pF)
   * - D3
     - Decap placed as spacer cells stopped the repair after routing
       (DPL-0002), and the top ended at -22.3 ps (run N).
     - high
     - Decap is a core cell until the final stage.
     - partition run H and top runs O to W keep their repair rounds
   * - D4
     - A metal-only change had no spare cells.
     - medium
     - 24 groups of eleven cells across the top's strip, drawn by query.
     - ``make equiv``, ``make check-scan-shift`` and ``make
       check-floorplan`` on run W; gating share of run I
   * - D5
     - No clock-path slew limit stood in the SDCs, and release 1.0's top
       trunk read 110.6 ps.
     - high
     - 60 ps on every clock, trees built for it, the trunk rebuilt.
     - ``make clock-slew-LEVEL`` (run I 52.5 ps, run W 57.0 ps at SS),
       seen to fail with a limit of 20 ps
   * - D6
     - The equalizer's worst setup paths run from its latest registers to its
       earliest (46 ps apart with OCV).
     - low
     - Routed trees evened to 10 ps and useful skew tried. Not brought
       together, open.
     - ``runs/release_1_1.rst`` (paths of runs M and U)
   * - D7
     - No excerpt of the per-region insertion and skew report stood in
       ``runs/``.
     - low
     - Excerpts of both levels' final reports, both modes and corners.
     - ``runs/release_1_1.rst``
   * - D8
     - Mutant 12 of the top (a dropped lane's gate held open) survived.
     - low
     - Three proofs show that no port changes in normal operation.
     - ``make check-formal``; the mutant stays a survivor
   * - D9
     - The four-state reset check passed a partition with its ingest reset
       synchronizer tied off.
     - medium
     - The check brings up carrier 0 over live ingest traffic. The tied copy
       now fails, and so do release 1.1's final netlists, on a power-up fault
       of the AXI4-Lite slave, which release 1.2 fixes.
     - ``make check-reset-xprop`` (``doc/checks.rst``), ``make
       eco-reset-xprop`` on release 1.2
   * - D10
     - A time base reload can make the ramp tick in two consecutive cycles,
       and a carrier ramping down at step 1 is then enabled again without a
       restart.
     - medium
     - Release 1.2 drops the first tick of a loaded count (``doc/eco.rst``).
     - ``make check-formal-eco``, bench of release 1.2 (``runs/eco_1_2.rst``)
   * - E1
     - The new paths from ``load`` through ``rebuffer3436`` into ``ramp_tick``
       and ``ramp_skip`` were missing from the plan's timing table, although
       they start on a net with 22.7 ps of slack.
     - medium
     - Timed after routing: +74.7 ps to ``ramp_tick`` and +45.4 ps to
       ``ramp_skip``; the net itself keeps +15.6 ps.
     - ``build/eco/eco_paths.rpt`` and sign-off slack of the ECO's top
       (``runs/eco_1_2.rst``)
   * - E2
     - With ``ramp_skip`` unknown after a shift, a single capture no longer
       sees ``ramp_tick_due``, so its whole cone loses scan detection, not
       only the patched gates.
     - medium
     - Cost stated in the plan: 21 gates and ``ramp_mask[14:3]``, about 100
       stuck-at faults, which two captures recover. No coverage run.
     - ``doc/eco.rst``, listed as unchecked in ``runs/eco_1_2.rst``
   * - E3
     - A ramp, ``ARM``, ``STATUS`` or capture write accepted in the last
       ``cfg_clk`` cycle before a core reset is answered OKAY and not carried
       out (release 1.1 too).
     - medium
     - Release 1.6 answers every access that a core reset cuts SLVERR
       (``command_cut``), so an OKAY answer means the access was carried out.
     - bench ``r2_axi_core_reset`` (core reset swept over each cycle of a ramp
       write, a ramp read and a capture read), ``make check-core-reset-sweep``
       (``STATUS``, ``CONTROL``, ``CAPTURE_CONTROL``, ``QUEUE_HI`` and ramp
       writes), ``runs/reset_eco_1_6.rst``
   * - E4
     - A ``TIME_LOAD`` write in the cycle before a load gives ticks 2 cycles
       apart, and the tick spacing was stated without that condition.
     - low
     - The interface forbids writing ``TIME_LOAD`` while ``ARMED``, and every
       statement of the spacing names the condition.
     - ``make check-formal-eco`` (``tick_spacing`` holds ``TIME_LOAD`` while
       armed)
   * - E5
     - "Every load sets ``ramp_skip``" is wrong: a load on a due tick clears it.
     - low
     - Wording of the plan and the patch comment corrected.
     - none needed
   * - E6
     - The power-up argument for ``cfg_rst_n_core`` assumed ``cfg_rst_n`` low
       at power-on, which the interface does not require.
     - low
     - Argued from the interface rule: low within two ``core_clk`` edges of
       the assertion, before the core side leaves its reset.
     - ``make eco-reset-xprop`` and ``eco-reset-xprop-rtl``
   * - E7
     - In four-state simulation ``ramp_tick`` is unknown for a cycle after
       power-up, from ``ramp_skip``.
     - low
     - None needed: no lane moves then, and no output is unknown.
     - ``make eco-reset-xprop-rtl`` and ``eco-reset-xprop`` pass
   * - E8
     - Plan figures off: the synchronizer wire is at least 81 um, the
       ``ramp_tick_due`` detour about 34 um, and two new paths were missing.
     - low
     - Figures corrected and rows added.
     - ``doc/eco.rst``, ``runs/eco_1_2.rst``
   * - E9
     - The plan did not say what happens to a held wire that crosses the
       routing window's edge.
     - low
     - A net that reaches into the window keeps all its shapes; only nets
       wholly outside lose theirs, and new wires must stay inside.
     - ``flow/eco_route.tcl``; sign-off drc and lvs of the ECO's top
   * - E10
     - The plan did not say how the spare flops meet their registers in the
       equivalence proof.
     - low
     - ``eco/registers.txt`` pairs them; both hold the register's value.
     - ``make eco-equiv``
   * - P1
     - A higher flavour has a smaller input capacitance, so the cell that drives a swapped cell
       gets faster. An LVT scan flop whose output feeds the next flop's scan input and three
       swapped SLVT cells (NAND2x1, XOR2x1, FAx1) loses 1.59 ps of hold at FF and 2.39 ps at SS on
       the scan input. The plan said that hold could only gain.
     - high
     - Plan corrected. The stage reports hold at FF in both modes after the swaps, and each
       level's sign-off holds hold slack to release 1.2's as a goal.
     - sign-off slack and goals of ``signoff/*_leak.toml``; ``make leak-flat-timing``
   * - P2
     - A swapped FAx1 widens its output edge by 20 ps, which still adds about 0.13 ps three levels
       on, past the two levels that the slew rule watches. An endpoint just above the margin
       can end just below it with no swapped cell on its path.
     - low
     - None in the stage. Sign-off's setup goal bounds the result, and ``leak_slack.txt`` counts
       the endpoints near the margin.
     - sign-off slack and goals; ``runs/power_1_3.rst``
   * - P3
     - A buffer on the cfg_clk divider's output or on the top's ing_clk feed that is not found
       as a clock cell has no data path, so its slack is unbounded and it would be swapped,
       delaying every register behind it by 6 to 16 ps at SS.
     - low
     - Clock cells are every cell on a net that the database marks as a clock or that carries
       a clock's source, followed through buffers, inverters and clock gates, and they keep
       their flavour (276 in the partition, 322 at the top). No swapped cell drives a clock
       mux, a clock gate or a partition's clock pin.
     - ``leak_cells.tsv``; ``make leak-clock-report`` against release 1.2's clock reports
   * - P4
     - Timing views written with several corners loaded carry one corner's arcs, so the top's
       FF hold would be judged on SS arcs.
     - none
     - Each corner is written in a session of its own; the recovered FF view is at 0.77 V and
       0 C, with arcs below the SS view's.
     - ``make leak-handoff``
   * - P5
     - A cfg_clk to core_clk path inside a partition is 4.5 to 7.7 ps worse flat than alone at
       the top's cfg_clk lag, so a path kept at the 13.6 ps margin stays at 5.9 ps or more flat,
       close to the +5.3 ps target. Flat hold is 2 ps worse than alone, and P1 adds to it.
     - low
     - None needed; flat timing is measured on the recovered netlists.
     - ``make leak-flat-timing``
   * - P6
     - Shift paths have at least 3.75 ns to spare at 200 MHz, and no swap changes a chain's
       polarity, but the scan-input hold of P1 applies in shift too.
     - none
     - Covered with P1.
     - sign-off slack in ``shift``; ``make leak-scan-shift``
   * - P7
     - ASAP7 carries the flavour on layers 97 (SLVT) and 98 (LVT), equal to each cell's
       boundary, and RVT on neither. The deck's only threshold-voltage rule forbids overlap,
       which abutting cells cannot make, so mixed neighbours break no rule.
     - none
     - None needed.
     - sign-off drc; ``make leak-xor`` (only 97/0 and 98/0 differ)
   * - P8
     - Sign-off judges IR drop at the typical corner's power, which the swap lowers at every
       corner, so the drop can only fall.
     - none
     - None needed.
     - sign-off ir
   * - P9
     - The top's seven SRAMs leak 0.90 mW in their typical-only model, which no swap lowers, so
       30% of the top's leakage needs about 40% of the rest. The class table that the plan
       named was missing.
     - medium
     - The class table is in the plan, with the SRAMs' share. A level that misses 30% is listed
       with its leakage by class.
     - power runs at SS, ``scripts/power_regions.py --classes``; ``signoff/pending``
   * - P10
     - With no live carrier, "every live carrier has finished its ramp" holds from the first
       cycle, so the all-dropped window would take in the reset, the AXI4-Lite configuration
       and SYSREF.
     - medium
     - The all-dropped window starts 450 ns after SYSREF's fall, which follows the last write.
     - ``signoff/power/all_dropped.toml``
   * - P11
     - The plan gave no bound for a dropped carrier's region; its only 5% was the OCV derate.
     - low
     - The 5% bound on the dropped region's dynamic power is in the plan.
     - ``make power-gated-duc_partition_leak``
   * - F1
     - The plan did not show the top's 2.0% at full load. The queue SRAM's node already took
       12.6 of 14 mV at the workload's power, and the top's own cells draw 69% more at full load.
     - high
     - The top's drop was run at full load on the grid stage's layout: 1.87% at TT, worst at the
       queue SRAM's node (13.1 mV), the partitions at most 11.3 mV. The margin and the SS figure
       (2.26%, for the record) are in the run record.
     - sign-off ir of ``sardana_duc_full``; ``make power-1.4``
   * - F2
     - The top's figures count each SRAM with its typical-only model plus sign-off's 3 mW, about
       7.4 mW each, not 3 mW as the plan said, and the 3.15% was one rail's figure.
     - medium
     - The plan states what the top's power counts and gives the drop of each rail.
     - ``runs/full_load_1_4.rst``
   * - F3
     - Gain 65535 recodes to 2 non-zero radix-4 Booth digits and 0xAAAA to 9, so a lower gain
       might switch more than the top gain.
     - medium
     - Measured: every gain at 0xAAAA draws 69.95 mW in the partition at TT, 2.4% less than at
       65535 (71.66 mW). The top gain stays.
     - ``make power-review`` (``full_load_gain``)
   * - F4
     - One NCO plan and one zone were measured. NCOs near the band edges switch the phase and the
       mixer's upper bits on almost every cycle, and zone set 1 has larger taps.
     - medium
     - Measured: every NCO near plus or minus 565 MHz with zone set 1 draws 71.75 mW in the
       partition at TT, 0.13% above the spread plan. That state (``full_load_edge``) is the full
       load, and sign-off judges it.
     - ``make power-1.4`` (``full_load_edge``); sign-off power and ir
   * - F5
     - The end of a ramp-up could draw more than the steady state, since the gains are near their
       top while the broadcast still changes.
     - medium
     - Measured: the last 0.3 us of the ramp draws 71.01 mW in the partition at TT, 0.9% below the
       steady state.
     - ``make power-review`` (``full_load_ramp_end``)
   * - F6
     - AXI4-Lite traffic (queue pushes, status polls, a capture read-out) is idle at full load.
     - medium
     - None in the bench, which plays every register write before the time base loads. Over the
       workload's run, most of it configuration, the register file and the queue draw 1.47 and
       0.22 mW, of which 0.12 mW switching, against 390.7 mW for the block.
     - ``scripts/power_regions.py`` on the workload's top run
   * - F7
     - Equalizer set 1 gains 2.1 dB at 565 MHz, so eight carriers at 6 dB of back-off can
       overrange in the worst alignment, and the multitone never comes near full scale.
     - low
     - The plan gives the level as the datapath chapter's back-off for eight carriers and says that
       the model shows no sample at full scale in these runs, not that none can come.
     - ``python3 model/make_cases.py full_load full_load_edge``
   * - F8
     - Decap in every free run of sites leaves none of the gaps that the specification keeps for
       repair after routing.
     - low
     - None. The fill runs on the routed, repaired top. Later metal changes use the spare cells
       of release 1.1, as release 1.2's ECO did, not free sites.
     - sign-off placement, routing and drc of ``sardana_duc_full``
   * - F9
     - An extraction read into the flow covers only the wires it was taken from, and a repair
       after it leaves new nets without parasitics. The correlation covered setup only.
     - medium
     - The grid stage repairs nothing and extracts after its last edit. The correlation covers
       hold at FF as well as setup at SS.
     - ``make extraction-correlation``
   * - F10
     - The straps over the partitions cover 30% of their M6 wires, against 10% before, and no
       extraction counts that capacitance, since the partition is signed off alone.
     - low
     - None. The effect was not extracted. Only wires that run under a strap gain capacitance to
       it, against the partition's 10.8 ps of setup slack and 8.6 ps of hold slack, and the
       partition's sign-off stays on its own extraction.
     - not covered
   * - V1
     - At the top each partition is one sink at its pins, and the partition is judged on its own
       pins, so no run adds the top's drop under a partition to the partition's own drop at a real
       cell, for example under u_part2's corner farthest from a feed point.
     - high
     - None in this release. The specification shares the 3% out as 1.0% for the partition on
       its own pins and 2.0% for the top, and sign-off judges each level against its share, so the
       sum of the two worst figures bounds the combined drop only where the top's drop along a
       partition's pins stays below its worst node. No flat grid run of both levels was made.
     - not covered (open, README)
   * - V2
     - A tile can pass with the same total current while shift moves it from cells beside a
       via stack to cells half way between straps, so a tile sum does not bound the drop at each
       node.
     - high
     - The drop in shift is also run on the grid itself with each instance's power
       (``scripts/ir_grid.tcl``), at both levels, both rails, SS and TT, and compared node by node
       with full load on the same grid and feed points. It shows the bound does not hold in the
       partition's ingest band (see ``shift_drop_bound``), while the drop in shift stays far below
       the limits.
     - ``make shift-ir``, ``make shift-drop``
   * - V3
     - Random data toggles a scan flop half of the cycles, while a pattern of alternating ones
       and zeros toggles it on every cycle. Clocks other than ``core_clk`` may not shift at all in
       the run.
     - medium
     - In shift the test-mode multiplexers pass ``core_clk`` to every register, and the activity
       run fails if any chain's output never toggles. The alternating pattern was not run. With
       random data the worst node of shift drops 0.035% in the partition and 0.74% at the top (SS),
       where the SRAMs' fixed 3 mW set most of it, against 1.0% and 2.0%.
     - ``make shift-power`` (every chain toggling); the alternating pattern not covered
   * - V4
     - The fix relies on the chip feeding the new straps at y = 20 um, and one M8 strap can't
       carry both nets at the same y.
     - medium
     - The integration notes require a feed on every M7 strap at each feed row, the new ones
       included. With the strip's feed row moved 0.5 um down or up the top drops 1.70% or 1.72%
       at SS. With the new straps left unfed it drops 2.23%, so those feeds are needed.
     - ``scripts/ir_grid.tcl`` runs in ``runs/ir_ss_1_5.rst``
   * - V5
     - The partition's sign-off, its timing views and the clock report keep its own extraction,
       although the straps fall at a different offset over each instance, and the comparison
       judges only the worst 200 endpoints.
     - medium
     - Each instance is extracted in its context and timed at SS and FF in both modes, and flat
       timing reads each instance's own context extraction for every register-to-register
       endpoint of the block. The views and the clock report keep the partition's own
       extraction, which the integration notes state.
     - ``make context-timing``, ``make context-flat-timing``
   * - V6
     - The project's grid analysis was matched to sign-off at one node on one grid, but it serves
       the shift runs of both levels and the fixed grid.
     - medium
     - Its full-load run is compared with sign-off's own power run of the same layout, level,
       corner and rail before each shift comparison, and fails beyond 0.1 percentage points. On
       the partition at SS it gives 0.2263% and 0.2229% against sign-off's 0.2263% and 0.2229%.
     - ``make shift-ir``
   * - V7
     - The top's signal wires over the partitions are extracted without the partitions' M6 below
       them, and the chip's M8 is in neither extraction.
     - medium
     - No top signal wire runs on M6 or above over a partition, so only the supply straps lie
       there. An assumed 1.6 um chip M8 strap over ``u_part2`` moved the partition's slack by at
       most 0.10 ps.
     - ``make context-extraction`` (shapes listed per instance)
   * - V8
     - The partition's drop of 0.23% was taken at TT on release 1.3, before the top's straps.
     - medium
     - The partition's sign-off at full load runs at SS as well as TT. Its grid is fed on its own
       M6 pins in both.
     - sign-off ``duc_partition_full_ss``
   * - V9
     - Holding the worst slack to 0.1 ps can pass while an individual endpoint, insertion, skew or
       hold in shift gets worse under straps that cross ``core_clk`` branches.
     - low
     - The top's worst 200 endpoints of each mode, check and corner are compared before and
       after the stage. The worst slack of each holds to 0.1 ps or rises (setup at SS +7.70 to
       +7.72 ps), but ten endpoints lose 0.11 to 0.25 ps (``strip_endpoint_loss``), because the
       strip's M6 wires cross the SRAM under every free track. The clock reports of both modes
       stay within 0.1 ps of release 1.4's.
     - ``make strip-timing``, ``make strip-clock-report``
   * - V10
     - A new VDD strap at x = 296.016 um stood 0.664 um from the block's strap at 295.352 um and
       shortened no path. The M6 run quoted as 3.1 um is 2.8 um.
     - low
     - A new strap keeps 1.8 um from every strap of its net, the block's included, which moved
       the straps to 289.424 and 291.792 um (VDD) and 288.656, 290.896 and 292.752 um (VSS). The
       plan's figures were corrected.
     - ``make strip``

