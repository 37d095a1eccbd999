Top sign-off, first whole run
=============================

The first whole run, ``signoff run signoff/sardana_duc.toml``, was made on the routed top of commit
876fab1 (the layout of run E in ``top_backend.rst``, rebuilt in ``build/flow``), with the
partition's routed views. The run's first attempt found a combinational loop through the
``cfg_clk`` trunk and two drivers on ``cfg_clk_out``. Synthesis had named the mux output net after
the port, and once the trunk script moved the port to a dedicated buffer, the netlist written from
the layout merged the two nets.
The trunk script now renames that net first, and the run below has neither fault.

Lines from the report
---------------------

::

    PASS  structure    7 of 7 items passed
    FAIL  grid         5 of 7 items passed
            fail connected/VDD: 1002 pins and shapes are cut off: PHY_EDGE_ROW_192_Left_1580/VDD, ...
    PASS  bench        18 of 18 items passed
    OPEN  slack        40 of 42 items passed
            fail setup/func/SS: -0.035943 ns, u_equalizer.operand_i[0][15] to u_equalizer.row_i[2][0][20]; 238 of 21630 endpoints miss
            fail output_setup/func/SS: -0.034444 ns, u_part3/scan_out[3] to scan_out[15]; 7 of 90 endpoints miss
    FAIL  equiv        5 of 6 items passed
            fail macros: 16 of 1474 macro inputs differ from the synthesised netlist: u_part3/scan_in[0], ...
    FAIL  gatesim      8 of 22 items passed
            fail synth/test=r2_axi_core_reset: fails from ones: ERROR cycle 1: dac_ovr high with overrange detection disabled
    FAIL  lvs          6 of 7 items passed
            fail opens: 2 of 85217 nets open: VDD (FILLER_192_10/VDD on M1 at 1.674 53.190 um does not reach port VDD), VSS (...)
    PASS  power        7 of 7 items passed
            note: each duc_partition counts with the 15.85 mW of its own run
    ERROR ir           0 of 2 items passed
            error drop/VDD: VDD is not in one piece; see the check grid
    FAIL  rtl          4 of 6 items passed
            error registers: 2009 of 10263 registers' next states are undecided, with differences elsewhere: u_equalizer.top_row_i[0][10], ...
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 10 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to u_clocks.u_cfg_sync.stage[2] ...
    FAIL  constrained  18 of 19 items passed
            fail input_delay/shift: 4 inputs have no set_input_delay: ing_clk0, ing_clk1, ing_clk2, ing_clk3
    PASS  clocks, electrical, sdc, exceptions, corners, parasitics, routing, macros, coverage, placement, size

Diagnosis and what followed
---------------------------

.. list-table::
   :header-rows: 1

   * - item
     - cause
     - what followed
   * - grid, lvs, ir
     - the trunk script cuts the supply shapes 2 um below each partition to clear the partitions'
       pins for the router. That also cuts the rows along the strip's top edge off the grid.
     - open. The cut belongs in the top's grid script as a halo below the partitions' macro grid,
       with the rows under it fed from the strip's straps.
   * - crossings
     - no entries for the block's resets and the link resets
     - entries with their reasons added to ``signoff/sardana_duc.toml`` (not rerun)
   * - constrained
     - in shift the link clock ports carry nothing, but had no constraint
     - held at 0 by case analysis in the shift SDC. The early check then passed constrained,
       exceptions and sdc in both modes.
   * - gatesim
     - the bench judged ``dac_ovr`` from cycle 1, before the resets had acted, in runs that start
       from all ones
     - the bench now judges it after power-up, not rerun at gate level. ``ingest_errors`` from all
       ones stopped without a message and is not diagnosed.
   * - equiv, rtl
     - the top's scan segments feed the partitions' ``scan_in`` pins, and 2,009 equalizer registers
       stay undecided after the setup repair restructured their cones
     - open
   * - slack
     - the equalizer's adder rows and the ``scan_out`` feed-through from the outer partitions
     - open, in ``signoff/pending``

``drc`` had not ended when this record was written.

Second whole run (run F)
========================

Run F is ``signoff run signoff/sardana_duc.toml`` on the top routed by the flow of commit 7a34650,
with the scan ports gated by ``scan_en`` (commit bf4ffa1), the straps cut by the grid script, and the tree
built within 20 ps and evened out on its routed wires. The partition's views are those of its
passing run. The bench was the one of the mutant round that commit 80e6c0b closes, read while
that round was under way. The run took 40 minutes, 19 of them in DRC.

Lines from the report
---------------------

::

    FAIL  grid         7 of 8 items passed, 66 s
            fail pending/*: nothing fails under the pending row sardana_duc:grid: remove the row
    FAIL  equiv        6 of 7 items passed, 149 s
            fail pending/*: nothing fails under the pending row sardana_duc:equiv: remove the row
    FAIL  slack        42 of 45 items passed, 451 s
            fail pending/setup/func/*: nothing fails under the pending row sardana_duc:slack:setup/func/*: remove the row
    FAIL  gatesim      22 of 23 items passed, 541 s
    OPEN  ir           0 of 2 items passed, 784 s
            fail drop/VDD: 15.803 % (at most 1.5), 111 mV at clkbuf_leaf_73_core_clk_top (177.876, 53.19)
            fail drop/VSS: 12.755 % (at most 1.5), 89.3 mV at clkbuf_leaf_149_core_clk_top (283.986, 53.46)
    FAIL  mutants      2 of 3 items passed, 823 s
    FAIL  lvs          7 of 8 items passed, 840 s
    FAIL  rtl          7 of 8 items passed, 1105 s
            note: not a full proof: 2008 of 32338 compare points rest on 20000 random cycles (u_equalizer.top_row_i[0][10], ...)
    PASS  drc          3 of 3 items passed, 2379 s
            note: the deck ran on 1840 of the die's 9200 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sardana_duc: run once with --record, and commit it
    figures: ... power_mw=146.87 period_ns=0.67817 setup_slack_ns=0.007166 hold_slack_ns=0.009419 ...

All other checks passed: lock, placement, size, structure, design, crossings, bench, coverage,
macros, parasitics, electrical, corners, routing, power, exceptions, clocks, constrained, sdc and
goals.

What it decided
---------------

.. list-table::
   :header-rows: 1

   * - item
     - run E
     - run F
   * - setup, SS, func
     - -35.9 ps
     - +7.2 ps
   * - hold
     - +12.4 ps
     - +9.4 ps
   * - ``scan_out`` in func
     - 34.4 ps short
     - no path, gated by ``scan_en``
   * - grid, LVS
     - 1,002 pins cut off, VDD and VSS open
     - pass
   * - equiv, rtl
     - 16 partition inputs differ, 2,009 registers undecided
     - pass, with 2,008 points on random cycles
   * - mutants
     - 23 of 30, 13 of 20
     - pass (27 of 30, 16 of 20 in the round's run)
   * - gatesim
     - fails from all ones
     - pass
   * - drc
     - not finished
     - pass on 1,840 windows
   * - IR drop
     - not computed
     - 15.8% VDD, 12.8% VSS

All failures but IR drop and record are pending rows under which nothing failed any more, and those
rows are gone. The IR drop lies in the rows of the 2 um band below the partitions, which the grid
script left on their M1 and M2 rails alone. A rail of 18 nm carries a row's current for up to
55 um to the nearest strap. The grid script now carries each cut M5 strap through the band as an
M3 strap, with an M2 to M3 via on each rail of its net. The record needs a run with ``--record``
once the top is signed off.

Third whole run (run G)
=======================

Run G is ``signoff run signoff/sardana_duc.toml --record`` on the top of run G (flow of commit ad5027e, see
``top_backend.rst``), with the bench of commit 80e6c0b. Its last check ended 2,400 s in.

::

    FAIL  ir           2 of 3 items passed, 721 s
            fail pending/*: nothing fails under the pending row sardana_duc:ir: remove the row
            note: static, with ideal supplies: VDD over its 43 pin shapes on M7; VSS over its 43 pin shapes on M7
    PASS  rtl          7 of 7 items passed, 958 s
    SIGNOFF FAIL sardana_duc (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=11281 ... power_mw=146.78 period_ns=0.67817 setup_slack_ns=0.007539 hold_slack_ns=0.009625 ...

All checks passed but the stale pending row of the IR drop, which was 0.90% with the supplies fed
over the whole M7 straps. The integration notes model the chip grid by feed points where its M8
straps cross the M7 straps, every 40 um from y = 20 um. With those points as ``power.sources``
(``signoff/sardana_duc_feeds.toml``), ``--only power,ir`` on the same layout gave:

::

    FAIL  ir           0 of 2 items passed, 643 s
            fail drop/VDD: 1.7 % (at most 1.5), 11.9 mV at u_queue.u_ram.u_ram (295.98, 15.552)
            fail drop/VSS: 1.6454 % (at most 1.5), 11.5 mV at u_queue.u_ram.u_ram (295.98, 15.552)
            note: static, with ideal supplies: VDD at the 257 points of power.sources; VSS at the 257 points of power.sources

Only the queue memory's node is over the limit. Sign-off puts each memory's 3 mW on the node of
its supply pins nearest the memory's centre, and the cells beside the queue memory stand at 0.4%
drop while its node is at 1.7%. The drop therefore lies between the grid and that node, in the M4
pin and the nearest M4 to M5 via. The queue memory is the narrowest (8.36 um), with the strip's M5 pairs
2.16 um apart over it. The grid script now adds a second M5 pair midway between those pairs over
each memory, with vias to its M4 pins and to the M6 straps (run H).

Runs J and K
============

Run J, on the top of ``top_backend.rst`` run J, passed all checks up to DRC but two: the IR drop
(the open row) and slack at SS in func, where ``scan_in[7]`` reached an SI pin 0.9 ps late:

::

    FAIL  slack        41 of 42 items passed, 234 s
            fail setup/func/SS: -0.000936 ns (at least 0), scan_in[7] to u_equalizer.row_i[1][1][9]$_DFF_P_/SI; 1 of 21614 endpoints miss

Four hold buffers stood on that path, for the input's minimum delay of 0. In func the scan inputs
reach only SI pins that ``scan_en`` = 0 leaves unsampled, and the ``scan_en`` gates. The func
constraints therefore now hold them low by case analysis, with that reason (commit b068b1f). The
run was stopped in DRC. Its ``exceptions`` failure came from the constraints being edited while it ran, and
a partial run on the new constraints (``--only lock,sdc,constrained,exceptions,corners,slack``)
passed all six.

Run K is the whole run on the top rebuilt from those constraints (``top_backend.rst`` run K), with
``--record``:

::

    OPEN  ir           0 of 2 items passed, 842 s
            fail drop/VDD: 1.7007 % (at most 1.5), 11.9 mV at u_queue.u_ram.u_ram (295.98, 15.552)
            fail drop/VSS: 1.6449 % (at most 1.5), 11.5 mV at u_queue.u_ram.u_ram (295.98, 15.552)
    SIGNOFF OPEN sardana_duc (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=11447 ... power_mw=146.57 period_ns=0.67817 setup_slack_ns=0.007687 hold_slack_ns=0.009643 ...

The IR drop is the only open item. The queue memory's node drops as in runs G and J, while all
standard cell pins are within 1.05% of the supply (run K, ``make ir-cells-sardana_duc``). The row in
``signoff/pending`` therefore starts with ``tool:``.
