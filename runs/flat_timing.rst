Flat timing, first runs
=======================

``make flat-timing`` times ``sardana_duc`` with the four partitions as their routed netlists and
parasitics (``doc/checks.rst``, section *Flat timing*). It was run twice on four threads with
``HOLD_FLOW=1``: on a copy of the routed top of commit 876fab1 and of the routed partition, the
layouts of the last sign-off runs, and at the end on the routed levels in ``build/flow``, the
top of sign-off run F (flow of commit 7a34650). The partition's netlist and SPEF were the same
in both runs. A run of one corner and mode took 8 to 15 s in ``shift`` and 17 to 28 s in ``func``,
with the machine's other work, and about 2 GB. All four took 63 to 80 s.

Gate inputs timed as switching together
---------------------------------------

The first run, on the copy of commit 876fab1, gave -16.4 ps at the slow corner in ``func`` on a path
inside ``u_part1``, where the partition's sign-off has +14.6 ps over the whole partition. The
same path, timed on the partition alone with the same netlist, SPEF and a flat link, had +40.7 ps.
The difference lies in the full adders of the NCO. Each carry output took about 11 ps more in the
flat run, which the timer's delay report gives as inputs that switch together. The three inputs of
those adders are on three different nets. With the hierarchy kept, as ``read_spef -path`` needs, the
layout tool takes such inputs as switching together, and with its joint-input model off the same arc
times as on the partition alone (27.3 ps).

The check therefore calls a layout hook ``time_inputs_apart`` where ``LAYOUT_HOOKS`` has one, and
states in its report how the inputs were timed. ``tools/backend.tcl`` defines the hook from commit
4b1feba on. The figures below are given both ways. For the first runs the hook came from a copy
of the hooks outside the repository.

.. list-table:: Slow corner, ``func``, current build
   :header-rows: 1

   * - gate inputs
     - setup WNS (ps)
     - setup TNS (ps)
     - failing endpoints
     - worst inside a partition (ps)
     - verdict
   * - as switching together (no hook)
     - -16.4
     - -122.7
     - 13
     - -16.4
     - FAIL
   * - apart (hook)
     - +0.4
     - 0
     - 0
     - +11.8
     - PASS

The other three runs gave the same verdict line either way. On the copy of commit 876fab1 the hook
changed the setup TNS at the slow corner in ``func`` from -4,042 to -3,856 ps and the failing
endpoints from 326 to 309.

Results of the current build
----------------------------

With the hook, all runs pass:

::

    FLAT TIMING PASS slow func: setup WNS 0.4 ps, TNS 0.0 ps, 0 failing; hold WNS 28.2 ps, 0 failing; 0 nets without parasitics in 25 s
    FLAT TIMING PASS slow shift: setup WNS 642.6 ps, TNS 0.0 ps, 0 failing; hold WNS 28.2 ps, 0 failing; 0 nets without parasitics in 15 s
    FLAT TIMING PASS fast func: setup WNS 111.7 ps, TNS 0.0 ps, 0 failing; hold WNS 9.5 ps, 0 failing; 0 nets without parasitics in 28 s
    FLAT TIMING PASS fast shift: setup WNS 657.2 ps, TNS 0.0 ps, 0 failing; hold WNS 1.5 ps, 0 failing; 0 nets without parasitics in 12 s

Every partition linked with 79,520 instances, all loaded nets had parasitics (938 drivers without a
load, unused adder outputs among them, had none), and all 55,870 register clock pins had a clock
in both modes. The five unconstrained endpoints are ``cfg_clk_out`` and the two low address bits of
each AXI4-Lite address. Slacks are in ps.

.. list-table:: Slow corner, ``func``
   :header-rows: 1

   * - paths
     - setup
     - hold
     - worst setup path
   * - whole block
     - +0.4 (TNS 0, 0 failing)
     - +28.2 (0 failing)
     - ``scan_in[6]`` to ``u_equalizer.row_i[1][1][20]``
   * - partition to top
     - +341.2
     - +69.3
     - ``u_part0/u_sum.sum_q[16]`` to ``u_sum.near_q[0][16]``
   * - top to partition
     - +150.4
     - +158.6
     - ``u_ramp1.nco_sync[0]`` to ``u_part1/clear_lane[0][0]``
   * - inside a partition
     - +11.8
     - +33.3
     - ``u_part0/g_lane[0].u_carrier.u_hb2.coefficient[8]`` to a product register of HB2

.. list-table:: Slow corner, ``shift``
   :header-rows: 1

   * - paths
     - setup
     - hold
     - worst setup path
   * - whole block
     - +642.6 (0 failing)
     - +28.2 (0 failing)
     - ``ing_rst_n1`` to the link reset synchronizer of ``u_part1``
   * - partition to top
     - +3399.1
     - +69.3
     - ``u_part0/gain_input[26]`` to ``scan_out[2]``
   * - top to partition
     - +642.6
     - +158.6
     - ``ing_rst_n1`` to ``u_part1/u_ingest_reset.u_write_reset.stage[1]``
   * - inside a partition
     - +4103.9
     - +34.1
     -

.. list-table:: Fast corner, ``func``
   :header-rows: 1

   * - paths
     - setup
     - hold
     - worst hold path
   * - whole block
     - +111.7 (0 failing)
     - +9.5 (0 failing)
     - ``u_part2/u_cfg.nco_freq[44]`` to ``u_part2/u_cfg.cfg_rdata[14]`` (SI)
   * - partition to top
     - +484.6
     - +40.2
     - ``u_part3/u_sum.sum_q[16]`` to ``u_sum.near_q[3][16]``
   * - top to partition
     - +431.8
     - +48.3
     - ``u_ramp1.gain[26]`` to ``u_part1/gain_input[26]``
   * - inside a partition
     - +289.5
     - +9.5
     -

.. list-table:: Fast corner, ``shift``
   :header-rows: 1

   * - paths
     - setup
     - hold
     - worst hold path
   * - whole block
     - +657.2 (0 failing)
     - +1.5 (0 failing)
     - ``u_part1/u_cfg.phase_register[0][16]`` to ``u_part1/u_cfg.nco_phase[16]``
   * - partition to top
     - +3595.4
     - +40.2
     - ``u_part3/u_sum.sum_q[16]`` to ``u_sum.near_q[3][16]``
   * - top to partition
     - +657.2
     - +48.3
     - ``u_ramp1.gain[26]`` to ``u_part1/gain_input[26]``
   * - inside a partition
     - +4481.7
     - +1.5
     -

Against sign-off
----------------

Sign-off times the top with the partition's Liberty views and the partition alone with its
constraints. Its timing reports of the current top, on the same layout as the flat run, and of
the partition give:

.. list-table:: Current build
   :header-rows: 1

   * - check
     - sign-off, top
     - sign-off, partition
     - flat
   * - setup, SS, ``func``
     - +7.2
     - +14.6
     - +0.4 (+11.8 inside a partition)
   * - hold, SS, ``func``
     - +27.1
     - +33.7
     - +28.2
   * - setup, FF, ``func``
     - +126.1
     - +81.8
     - +111.7
   * - hold, FF, ``func``
     - +9.4
     - +9.2
     - +9.5
   * - hold, FF, ``shift``
     - +9.4
     - +11.8
     - +1.5

The last whole sign-off of the top, on commit 876fab1, gave -35.9 ps of setup and +12.4 ps of hold.
The flat run of a copy of that layout, with the hook, gave:

.. list-table:: Commit 876fab1
   :header-rows: 1

   * - check
     - sign-off, top
     - flat
   * - setup, SS, ``func``
     - -35.9 (238 failing, TNS -2,556)
     - -42.0 (309 failing, TNS -3,856)
   * - hold, SS, ``func``
     - +36.1
     - +34.1
   * - setup, FF, ``func``
     - +67.7
     - +77.3
   * - hold, FF, ``func``
     - +12.4
     - +7.5
   * - hold, FF, ``shift``
     - +12.8
     - +2.8

The figures differ for these reasons.

Partition paths through the view. The view's clock-to-output arc to ``scan_out[3]`` of ``u_part3``
brings the data to the partition's edge at 485.1 ps at SS. The netlist, clocked by the top's
trunk, brings it there at 477.2 ps. The view is therefore 8 ps pessimistic on that path.

Port budgets. A port delay counts from the mean clock arrival at the clock's registers. At the top
alone these are the top's registers. Flat they include the partitions' registers, which are about
four fifths of the block's registers. The reference register therefore changes. For
``scan_out[15]`` it is a register in ``u_part2`` clocked 36 ps earlier than sign-off's, and the flat
slack is -42.0 ps against -34.4 ps although the data arrives 14 ps earlier. The link clocks clock no
register at the top. Sign-off therefore counts the ingest input delays from the bare clock edge,
while the partition's view asks for the data to stay until its ingest clock has passed the
partition's tree. Sign-off's worst
hold at FF, +12.4 ps from ``ing2_data[36]`` into ``u_part2``, is 110.3 ps flat, where the
partition's ingest registers are the reference. On the current build the flat setup WNS of +0.4 ps
is such a port path, from ``scan_in[6]`` into the equalizer, whose input delay counts from a
partition register clocked at 382 ps. The port budgets are the sign-off's to judge, and the flat
figure of a port path is only a cross-check.

Extraction. The check reads the flow's SPEF, where sign-off runs its extraction. Inside the top the
worst path is -38.8 ps flat and -35.9 ps in sign-off, both between registers of the equalizer's
adder trees. Netlist, libraries and constraints are the same on such a path, and the difference
therefore comes from the parasitics.

Clocks at the partition's pins. The partition's constraints create ``cfg_clk`` at its pin 80 ps
(``func``) or 30 ps (``shift``) after ``core_clk``, at both corners. Flat, the top's trunk brings
``cfg_clk`` to the pins of ``u_part1`` and ``u_part2`` 27 to 36 ps after ``core_clk`` in ``shift``
at SS, but only 13 to 22 ps after at FF, and 46 to 54 ps after in ``func`` at FF (early arrivals).
On paths from ``cfg_clk`` registers to ``core_clk`` registers inside a partition the hold margin at
FF in ``shift`` therefore drops from +11.8 ps in the partition's sign-off to +2.8 ps flat, and to
+1.5 ps on the current build. The early arrivals at the ``core_clk`` pins of ``u_part1`` and
``u_part2`` were 7.5 ps apart at FF, where the clocking plan gives 5 ps nominal between any two partition
pins.

What was not run or stays open
------------------------------

Without the hook ``time_inputs_apart`` (before commit 4b1feba) ``make flat-timing`` failed at the
slow corner in ``func`` on the joint-input model alone. The SRAM paths rest on typical models and are
estimates. The typical corner was not timed. The shift-mode hold of +1.5 ps at FF rests on the real
``cfg_clk`` lag, which the partition's constraints overstate at FF. The partition's hold repair
therefore does not see it.

The check was seen to fail on bad inputs (``doc/checks.rst``): with ``core_clk`` at 600 ps at FF
(setup -0.8 ps), with 2,000 nets taken out of the partition's SPEF (8,000 nets without parasitics),
with the partition's folder missing (two missing files), and with a partition netlist whose module
had another name (the top does not link).

Run G
-----

``make flat-timing`` on the top of run G (commit ad5027e, ``top_backend.rst``) and the same
partition, 68 s for all four runs:

::

    FLAT TIMING PASS slow func: setup WNS 3.4 ps, TNS 0.0 ps, 0 failing; hold WNS 30.1 ps, 0 failing; 0 nets without parasitics in 26 s
    FLAT TIMING PASS slow shift: setup WNS 643.5 ps, TNS 0.0 ps, 0 failing; hold WNS 30.1 ps, 0 failing; 0 nets without parasitics in 11 s
    FLAT TIMING PASS fast func: setup WNS 116.8 ps, TNS 0.0 ps, 0 failing; hold WNS 9.4 ps, 0 failing; 0 nets without parasitics in 21 s
    FLAT TIMING PASS fast shift: setup WNS 656.6 ps, TNS 0.0 ps, 0 failing; hold WNS 3.9 ps, 0 failing; 0 nets without parasitics in 10 s

The hold margin at FF in shift, +3.9 ps, is the thinnest figure. It lies on a ``cfg_clk`` to
``core_clk`` path inside a partition, whose constraints give ``cfg_clk`` 30 ps of lag at its
pins in shift where the top's trunk gives less at FF.

Runs H to K
-----------

The verdict now goes by the paths between registers, and port paths are reported beside them
(commit of ``scripts/flat_timing.tcl`` after run H). Flat port budgets count from the mean arrival
at all ``core_clk`` registers, the partitions' included, and are therefore left to sign-off.

.. list-table::
   :header-rows: 1

   * - top run
     - setup between registers, SS func
     - hold between registers, FF shift
     - verdict
   * - H
     - +3.9 ps
     - -2.3 ps, ``cfg_clk`` to ``core_clk`` inside ``u_part1``
     - FAIL
   * - I (partition run D)
     - -0.4 ps, the equalizer
     - +10.9 ps
     - FAIL
   * - J
     - +0.2 ps
     - +10.9 ps
     - PASS
   * - K
     - +5.7 ps
     - +10.1 ps
     - PASS

The hold miss of run H led to the partition's ``cfg_clk`` lag as a range (``partition_backend.rst``,
run D), and the setup miss of run I to further routed repair at the top (run J).
