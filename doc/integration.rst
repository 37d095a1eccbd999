Integration
===========

Sardana-DUC is handed to chip integration as one hardened block, ``sardana_duc``, which holds four
hardened ``duc_partition`` instances (``u_part0`` to ``u_part3``, all R0). The block measures
451.264 by 225.780 um and its partitions 102.816 by 165.780 um, as derived in the chapter *Physical
design*. It uses metal up to M7. Its supply pins are its M7 straps, and all 710 signal pins are on
M5 at the south edge, where the transport layer and the DAC's datapath sit.

The layout figures come from top run M and partition run F (``runs/``), built on this outline, and
each figure names its run.

Pins
----

The pins follow the port list of ``rtl/sardana_duc.sv`` from west to east, and a bus runs from its
highest bit in the west. ``flow/floorplan_top.tcl`` reads that port list and places each group with
``flow/pins.tcl``, evenly over the M5 tracks that the supply straps leave free. A change of the
port list therefore moves the pins. Each pin is 0.024 by 0.4 um. ``u_partK`` stands at
x = 5 + K (Wp + 10) um, taken to the M5 pitch of 0.048 um, and y = 55.08 um.

.. list-table::
   :header-rows: 1
   :widths: 12 44 26 18

   * - group
     - ports, west to east
     - placement
     - span in run M (um)
   * - link 0
     - ``ing0_data[127:0]``, ``ing0_valid``, ``ing_clk0``, ``ing_rst_n0``
     - west third of ``u_part0``, 1 um inside
     - 6.06 to 37.98
   * - link 1
     - ``ing1_data[127:0]``, ``ing1_valid``, ``ing_clk1``, ``ing_rst_n1``
     - west third of ``u_part1``
     - 118.91 to 151.02
   * - control
     - ``s_axi_awaddr[15:0]``, ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata[31:0]``,
       ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``,
       ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr[15:0]``, ``s_axi_arvalid``,
       ``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``,
       ``s_axi_rready``, ``cfg_clk_out``, ``cfg_rst_n``
     - from link 1 to ``core_clk``
     - 153.32 to 224.22
   * - time base
     - ``core_clk``, ``core_rst_n``, ``sysref``
     - ``core_clk`` on the first free track from 0.5 um west of the centre, the rest at about
       0.13 um a pin
     - 225.42 to 226.57 (centre 225.63)
   * - DAC
     - ``dac_i[15:0]``, ``dac_q[15:0]``, ``dac_ovr``
     - after the time base
     - 226.67 to 230.89
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - after the DAC
     - 230.99 to 235.31
   * - link 2
     - ``ing2_data[127:0]``, ``ing2_valid``, ``ing_clk2``, ``ing_rst_n2``
     - a third of Wp wide, 1 um after the test group
     - 236.46 to 268.09
   * - link 3
     - ``ing3_data[127:0]``, ``ing3_valid``, ``ing_clk3``, ``ing_rst_n3``
     - west third of ``u_part3``
     - 344.51 to 376.62

Links 0, 1 and 3 stand right below their partitions' ingest pins. Link 2 must follow the centre
group, and its pins stand about 5 um east of those of ``u_part2`` (run M).

The pins take each neighbour's signals in that neighbour's pin order, west to east, so that the
wires between them do not cross.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - neighbour
     - signal
     - block pins, west to east
   * - transport, link N (N = 0 to 3)
     - link word, four carriers of 16-bit I and Q
     - ``ingN_data[127]`` to ``ingN_data[0]``
   * -
     - word valid
     - ``ingN_valid``
   * -
     - link clock, 122.88 MHz
     - ``ing_clkN``
   * -
     - link reset, active low
     - ``ing_rst_nN``
   * - DAC datapath
     - I sample, 16 bits signed
     - ``dac_i[15]`` to ``dac_i[0]``
   * -
     - Q sample, 16 bits signed
     - ``dac_q[15]`` to ``dac_q[0]``
   * -
     - overrange flag
     - ``dac_ovr``

The chapter *Interface* gives the function of each port.

Clocks
------

``core_clk`` comes from the converter, where it is the DAC clock divided by 8, and enters at the
centre of the south edge (225.42 um in run M). The DAC's datapath must balance its tree against
the block's arrivals at the top's ``core_clk`` registers, and in particular at the registers that
drive ``dac_i``, ``dac_q`` and ``dac_ovr``. The figures below are nominal arrivals from the
``core_clk`` port on the extracted wires of run M, without derating, as the clock report gives
them at SS and FF. The ``cfg_clk`` divider and the SRAM clock pins are not counted as registers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sinks, run M (ps)
     - SS
     - FF
   * - top ``core_clk`` registers (8,899), mean
     - 323.8
     - 193.9
   * - earliest to latest
     - 310.5 to 337.7
     - 186.7 to 203.8
   * - output registers that drive ``dac_`` (33), mean
     - 324.3
     - 192.7
   * - earliest to latest
     - 316.0 to 334.6
     - 187.3 to 200.4

With 5% OCV the latest top arrival at SS, 337.7 ps, becomes 354.6 ps, within the specification's
limit of 380 ps. ``scripts/clock_report.tcl`` (``make clock-report-sardana_duc``) reports the top's
region with and without OCV at SS and FF in both modes.

Each ``ing_clkN`` comes with its link from the transport layer, frequency-locked to
``core_clk`` / 12 at any phase. The block gives it one buffer ahead of the partition's pin.

AXI4-Lite and ``cfg_clk_out``
-----------------------------

The block divides ``core_clk`` by two in a register that ``core_rst_n`` holds, and the phase of
``cfg_clk`` against ``core_clk`` is set anew at each release of the core reset. The AXI4-Lite master
must therefore be clocked from ``cfg_clk_out`` and not from a divider in the chip. A master that
divides ``core_clk`` itself lands on the other phase after about half the resets, and a transfer
launched at 678 ps is then captured at 1356 ps, a full core period short. ``cfg_clk_out`` has no
edges while ``core_rst_n`` is low, and in shift it carries ``core_clk``.

A core reset alone leaves the master and the slave in their state, and an access in flight
completes after the release. A ramp access, capture read or ``CONTROL``, ``STATUS`` or
``CAPTURE_CONTROL`` write that the reset cuts is answered SLVERR, and software that resets the
core side repeats every access answered SLVERR (the chapter *Interface*, *Resets*).

AXI4-Lite gets 680 ps each way outside the block, and the SDC uses 680 ps. The delays count from
the mean arrival of ``cfg_clk`` at the block's ``cfg_clk`` registers (384.3 ps at SS and
221.8 ps at FF from the ``core_clk`` port, nominal, run M). The clock tree stage builds
``cfg_clk_out`` so that it leaves the block at that time. The master must meet the following, with
its times counted from that edge at the ``cfg_clk_out`` pin.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - path
     - SDC
     - the master must meet
   * - master to ``s_axi_*`` inputs
     - input delay 680 ps max, 0 min
     - its outputs reach the block's pins at most 680 ps after the edge and change no earlier than
       the edge
   * - ``s_axi_*`` outputs to master
     - output delay 680 ps max, 0 min
     - the wire and its setup take at most 680 ps before the next edge, and its hold time less the
       wire's least delay is at most 0 ps, since the block's outputs may change right after the edge

The chip's clock path from the ``cfg_clk_out`` pin to the master's registers counts on the master's
side. It delays the master's launch within the 680 ps that the block's inputs allow, and any delay
of the master's clock needs hold margin on the chip's side, because the block's outputs hold only to
0 ps after the edge.

Port budgets
------------

Each input is driven by a ``BUFx4_ASAP7_75t_L``, and each output loads 5 fF. The inside share is
the period less the outside delay, and the clock uncertainty comes out of it.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 16 18

   * - ports
     - clock
     - outside, max
     - outside, min
     - inside the block
   * - ``ing0_*`` to ``ing3_*`` (valid and data)
     - that link's ``ing_clk``
     - 3.7 ns, input
     - 0
     - 4.438 ns
   * - ``sysref``
     - ``core_clk``
     - 408.17 ps, input
     - 0
     - 270 ps
   * - ``dac_i``, ``dac_q``, ``dac_ovr``
     - ``core_clk``
     - 408.17 ps, output
     - 0
     - 270 ps
   * - ``s_axi_*``
     - ``cfg_clk``
     - 680 ps each way
     - 0
     - 676 ps

The resets are asynchronous, and each wire from a reset pin to its synchronizer is held to one core
cycle. In functional operation the chip must hold ``test_mode``, ``scan_en`` and ``scan_in[15:0]``
low. In shift all data ports get 1000 ps outside the block each way, a fifth of the shift period.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its pins are M7 straps over the whole height,
0.544 um wide with a pair every 10.8 um, and from release 1.4 two more pairs between each of them
over the partitions, from 1.5 um above each partition's lower edge to the top (3.6 um apart for
each net there). From release 1.5 five more straps stand over the queue SRAM in the strip (VDD at
x = 289.424 and 291.792 um, VSS at 288.656, 290.896 and 292.752 um), from y = 1.2 um up to between
20.6 and 42.9 um. They join the partitions' M6 straps and the strip's M6 straps. The chip feeds
them from its grid above.

For the IR analysis the chip grid is modelled by feed points where the chip's M8 straps cross the
block's M7 straps, every 40 um from y = 20 um. Each M7 strap is thus fed at each of y = 20, 60,
100, 140, 180 and 220 um that it reaches. ``scripts/feed_points.py`` writes these points from the
routed top's DEF into ``signoff/sardana_duc_strip_feeds.toml`` (release 1.5, 639 points on VDD
and 635 on VSS), ``signoff/sardana_duc_grid_feeds.toml`` (release 1.4, 637 and 632) and
``signoff/sardana_duc_feeds.toml`` (earlier releases, 257 on each), which sign-off reads. The drop
in the chip grid up to the feed points is the chip's. The chip must feed every M7 strap at each row
that it reaches, the short straps over the queue SRAM included: unfed, they leave the top at 2.23%
at SS, and with the strip's row 0.5 um lower or higher the top drops 1.70% or 1.72%
(``runs/ir_ss_1_5.rst``).

The chip's grid is sized for the block's planning power, which is its power at full load, the
highest of normal operation (chapter *Full load*): every built carrier live at its top gain with
its NCO near a band edge, every link at full rate, the monitor and the capture running. The limit
of 3% per rail is shared out between the levels as the specification gives under *Power and
cells*, and both levels are signed off at the full load's power at TT and, from release 1.5, at
SS.

.. list-table:: Planning power at full load in mW (release 1.4, leakage in parentheses)
   :header-rows: 1
   :widths: 25 25 25 25

   * - corner
     - block
     - partition
     - block current
   * - TT (0.70 V)
     - 394.61 (1.02)
     - 71.75 (0.09)
     - 564 mA
   * - SS (0.63 V, 100 C)
     - 335.63 (1.82)
     - 59.32 (0.72)
     - 533 mA
   * - FF (0.77 V)
     - 504.15 (0.98)
     - 94.77 (0.06)
     - 655 mA

.. list-table:: Static drop at full load under the feed-point model (release 1.5, sign-off)
   :header-rows: 1
   :widths: 22 13 13 52

   * - level
     - corner
     - limit
     - measured
   * - partition
     - SS
     - 1.0%
     - 0.23% on VDD, 0.22% on VSS
   * - partition
     - TT
     - 1.0%
     - 0.23% on VDD, 0.23% on VSS
   * - partition
     - FF
     - 1.0%
     - 0.25% on VDD, 0.25% on VSS (power run)
   * - top
     - SS
     - 2.0%
     - 1.64% on VDD at the queue SRAM's node, 1.64% on VSS at ``u_part2``
   * - top
     - TT
     - 2.0%
     - 1.56% on VDD at ``u_part0``, 1.61% on VSS at ``u_part2``
   * - top
     - FF
     - 2.0%
     - 1.70% on VDD at ``u_part0``, 1.76% on VSS at ``u_part2`` (power run)

The partition's figures are those of its own grid fed on its M6 pins, and the top's those of its
grid with each partition's current on its pins. The two are signed off against their shares of the
3% and were not added in one run.

Power is taken with the activity of bench runs on release 1.3's partition and release 1.5's top
(``runs/ir_ss_1_5.rst``). The block's figures include its four partitions. They are estimates,
because each SRAM counts with its typical-only model and sign-off's added 3 mW, at every corner.

.. list-table:: Power by mode in mW, with leakage in parentheses (release 1.5)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - mode
     - block, TT
     - block, SS
     - partition, TT
     - partition, SS
   * - full load
     - 394.61 (1.02)
     - 335.63 (1.82)
     - 71.75 (0.09)
     - 59.32 (0.72)
   * - full workload
     - 143.95 (1.04)
     - 131.24 (1.96)
     - 15.31 (0.13)
     - 13.34 (0.97)
   * - half carriers
     - 247.61 (1.03)
     - 216.03 (1.86)
     - 36.40 (0.12)
     - 30.56 (0.91)
   * - all dropped
     - 86.06 (1.06)
     - 84.63 (2.06)
     - 2.05 (0.15)
     - 2.65 (1.11)

The full workload is the sign-off workload averaged over its whole run, most of it configuration.
The block's leakage in parentheses is that of the top's own cells and SRAMs; the four partitions
leak four times the partition's figure on top of it.

Decoupling
~~~~~~~~~~

The block cannot hold the charge of a core cycle at full load within the specification's droop of
35 mV. At TT a partition moves 69.4 pC in a cycle against 159 pF that it holds between the rails
(placed decap, quiet gates and grid), and the top 103.3 pC against 251 pF, so the block moves about
381 pC against 887 pF, a droop of about 430 mV if the chip adds nothing. The chip must therefore
provide about 10 nF between VDD and VSS that acts on the block within a fraction of the 0.68 ns core
cycle, or carry a cycle's charge of 381 pC at full load, 69.4 pC under each partition and 103.3 pC
under the top's strip, in its own droop analysis. These figures rest on the typical-only SRAM model
and on ``scripts/decap_need.py``.

Metal above a partition
~~~~~~~~~~~~~~~~~~~~~~~

A partition was timed with the top's M7 supply straps above it, 0.544 um wide and 3.6 um apart for
each net, covering 29.5% to 30.2% of its area, and nothing of the block above M7. Its worst setup
slack between registers then falls from +8.51 to +7.78 ps in the project's timing, and flat timing
of the block stays at +7.7 ps setup and +11.5 ps hold (``runs/ir_ss_1_5.rst``). A top that uses the
partition may put supply straps on M7 above it at that width and pitch or less densely, and no
signal wire on M6 or above. Any other metal above a partition, the chip's M8 included where it
covers more than an assumed 1.6 um strap every 40 um, must be extracted with the partition in
context and timed again. The partition's views and its sign-off keep its own extraction.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer on its clock. No
port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - reset
     - minimum length
     - release
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
     - any time after the minimum, and ``cfg_clk_out`` starts at the fourth ``core_clk`` edge
       after it
   * - ``cfg_rst_n``
     - 16 ``cfg_clk_out`` cycles, counted on a running ``cfg_clk_out``, and none at power-up
     - any time after the minimum, before, with or after ``core_rst_n``
   * - ``ing_rst_n0`` to ``ing_rst_n3``
     - 8 cycles of that link's ``ing_clk``
     - any time after the minimum, in any order

At power-up the chip asserts all resets in any order, ``cfg_rst_n`` at the latest before it releases
``core_rst_n``, and starts ``core_clk`` and the link clocks. It then releases each reset after its
minimum length on its running clock, and ``cfg_rst_n`` at any time. The specification gives the
rule under *Resets*. The slave's ready outputs stay low until the third ``cfg_clk_out`` edge after
the ``cfg_rst_n`` release, and the master starts after that. A later ``core_rst_n`` alone stops
``cfg_clk_out`` and empties the event queue, and the master must wait for ``cfg_clk_out`` to run
again. The chapter *Interface* gives what each reset alone does at the ports, and the
specification derives the lengths.

Test mode and scan
------------------

``test_mode`` and ``scan_en`` are static, 0 in functional operation and 1 for a scan shift. With
``test_mode`` = 1 the block clocks ``cfg_clk``, ``cfg_clk_out`` and the ingest write clocks from
``core_clk``, and the tester must hold ``ing_clk0`` to ``ing_clk3`` low. With ``scan_en`` = 1 the
carrier gates are open and the scan flip-flops shift.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - chains
     - 16, from ``scan_in[j]`` to ``scan_out[j]``
   * - order of chain ``j``
     - top segment ``j``, then chain ``j mod 4`` of partition ``j div 4``
   * - length
     - 3,425 to 3,427 flip-flops: 576 or 577 in the top segment and 2,849 or 2,850 in the
       partition (stitched databases of the scan shift check, ``runs/simulation_checks.rst``)
   * - shift clock
     - ``core_clk``, at most 200 MHz
   * - flip-flops
     - mux-D with only an inverted output, and the data inverts at each flip-flop. A chain's
       polarity follows from the number of its flip-flops and of the inverters that repair added.
   * - outside the chains
     - the reset synchronizers and the ``cfg_clk`` divider register

The chains are inserted by the layout flow, and the partitions' RTL ties their ``scan_out`` to 0. At
the top each chain passes an AND gate with ``scan_en`` on its way into a partition and on its way
out to ``scan_out[j]``. With ``scan_en`` = 0 the partitions' scan inputs and the block's scan
outputs are therefore 0.

A shift at 200 MHz with random data draws the following, from OpenSTA with the activity of a
simulation of the routed netlists (``make shift-power``). These are the project's figures, not
sign-off's, and the block's rest on the typical-only SRAM model and the specification's 3 mW for
each SRAM, which set about a third of them.

.. list-table:: Scan shift power in mW (release 1.5)
   :header-rows: 1
   :widths: 40 30 30

   * - corner
     - partition
     - block, with its four partitions
   * - SS (0.63 V, 100 C)
     - 10.28
     - 79.13
   * - TT (0.70 V)
     - 11.81
     - 87.05

Its static drop is 0.035% in the partition and 0.74% at the top at worst, against 1.0% and
2.0%. At the top full load bounds it at every node. In the partition's ingest band the FIFOs run
at the shift clock, faster than their link clock, and a few nodes there drop up to 0.08 mV more in
shift than at full load (``runs/ir_ss_1_5.rst``).

Views
-----

``make views-LEVEL`` builds the views of a level from its finished layout under
``build/flow/LEVEL/views/``, and ``make handoff`` builds both levels. LEVEL is ``duc_partition`` or
``sardana_duc``.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - view
     - file
     - written by
   * - GDS
     - ``LEVEL.gds``
     - ``make gds-LEVEL``, whose ``flow/gds.py`` merges the final DEF with the PDK's cell GDS, and
       for the top with the partition's GDS. The SRAMs have no layout in the PDK and stay empty
       cells.
   * - abstract LEF
     - ``LEVEL.lef``
     - ``flow/views.tcl`` in its SS run, from the final database, with pins, supply straps and all
       used layers closed
   * - Liberty at SS, TT and FF
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - ``flow/views.tcl``, one run for each corner, from the final database and SPEF and the
       ``func`` SDC without ``set_driving_cell``, which would count into each arc. The top counts
       the partitions by their views of the same corner.
   * - netlist without supply pins
     - ``LEVEL.v``
     - the final stage (``flow/finish.tcl``), fillers left out
   * - netlist with supply pins
     - ``LEVEL_power.v``
     - ``flow/power_netlist.tcl``, from the final database, with decap, fill and spare cells
   * - SPEF
     - ``LEVEL.spef``
     - the final stage, with the PDK's single set of RC rules. One SPEF therefore serves SS, TT
       and FF.
   * - SDC of each mode
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - copies of ``constraints/``

The SDCs take their port references from a procedure of the sign-off installation
(``at_mean_arrival``). The chip's tools therefore need the delays written out with those
references resolved. The views are not compared with the layout.

The top is built on the views that the partition's flow wrote: its LEF for the floorplan and
routing, its SS and FF Liberty for timing from the clock tree stage on, and its GDS in the merge.

The SRAMs (``fakeram_256x64`` and ``fakeregfile_64x64``) have a typical timing model only, which
the SDCs derate by 10% each way. All figures of the top that time a path through an SRAM are
therefore estimates, at each corner and in the top's Liberty views too. The partition holds no
SRAM.

Changes from release 1.6
------------------------

Release 1.7 lays the west ``core_clk`` feed of the top's trunk (``core_clk_west_trunk``, from the
west root buffer beside the port to the west branch buffer) again as one M6 run and one M7 run,
routes the 12 nets that had metal on its new tracks or beside them again on M2 to M7, and swaps
three cells on the paths that this slowed to their SLVT flavour in place
(``runs/trunk_eco_1_7.rst``). The RTL and the partition are release 1.6's.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - release 1.6
     - release 1.7
   * - slew at ``core_clk_west_buffer/A``, SS / FF (open extractor, as sign-off)
     - 62.0 / 58.4 ps, over the 60 ps clock limit at SS
     - 58.4 / 55.1 ps
   * - the west feed
     - 131.7 um in eight M6 and M7 pieces, 12 vias, 20.1 fF, 1,850 ohm
     - 128.5 um in one M6 and one M7 run, 2 vias, 17.2 fF, 1,729 ohm
   * - ``core_clk`` at the west partitions' pins (clock report, SS, nominal mean)
     - 148.1 and 147.4 ps, 11.4 ps of spread over the four pins
     - 144.0 and 143.3 ps, 7.2 ps of spread
   * - top setup and hold (sign-off)
     - +7.807 ps, +12.748 ps
     - +7.546 ps, +12.748 ps
   * - netlists, partition views, top LEF and GDS
     - as release 1.6
     - the netlist is release 1.6's with three cells in a faster flavour
       (``u_overrange._3233_``, ``u_overrange._4214_``, ``rebuffer5741``); the top's GDS differs
       on M2 to M7, their vias and two implant layers; its LEF equals release 1.6's

Changes from release 1.5
------------------------

Release 1.6 mends three faults of the top around a core reset alone (the chapter *Release 1.6
ECO*). The partition is release 1.3's. At the top no cell is added, removed or moved: the fixes
are wired from release 1.1's spare cells, and 72 nets are routed again on M2 to M4.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - release 1.5
     - release 1.6
   * - ``QUEUE_LEVEL`` in the first ``cfg_clk_out`` cycles after a core reset
     - up to 127, from the read pointer before the reset
     - 0 until the queue's clear is acknowledged
   * - a ramp access, capture read or ``CONTROL``, ``STATUS`` or ``CAPTURE_CONTROL`` write cut by
       a core reset
     - can be answered OKAY and not carried out, with stale or zero read data
     - answered SLVERR; OKAY means carried out
   * - ``cfg_clk`` and ``cfg_clk_out`` at a core reset
     - low from the first ``core_clk`` edge after the fall of ``core_rst_n``, first rise at the
       fourth edge after its release; the divider took the synchronizer's output, whose fall is
       asynchronous
     - one edge later at each: low from the second edge, first rise at the fifth (one more when
       the reset changes in the synchronizer's setup and hold window)
   * - ``cfg_rst_n_core``
     - one register after ``cfg_rst_n_sync``
     - a two-stage synchronizer: falls and rises one ``core_clk`` cycle later
   * - the slave's handshakes
     - its registers took the ready and valid ports, gated with ``cfg_rst_n_sync``
     - its registers take its own flags; the ports are gated as before
   * - top setup and hold (sign-off)
     - +7.752 ps, +12.748 ps
     - +7.807 ps, +12.748 ps
   * - netlists, partition views and GDS, top LEF
     - as release 1.5
     - the partition's unchanged; the top's LEF equals release 1.5's; the top's GDS differs on
       M2 to M7 and their vias

Software that reset the core side alone and wrote a ramp word, ``ARM``, ``STATUS`` or a capture
command again after it needs no change. An access answered SLVERR after a core reset may or may
not have been carried out, and software repeats it.

Changes from release 1.4
------------------------

Release 1.5 signs off both levels at full load at SS as well as TT, and adds five M7 straps over
the queue SRAM at the top, with their vias to the strip's M6 straps. The partition is release 1.3's.
At the top no cell moves, no signal wire changes and the netlist is the same.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - release 1.4
     - release 1.5
   * - top supply pins (LEF)
     - M7 straps, a pair every 10.8 um, two more pairs between each over the partitions
     - the same, and five straps over the queue SRAM
   * - top static drop at full load, SS
     - 2.27% on VDD, 2.17% on VSS, at the queue SRAM's node
     - 1.64% on VDD at the queue SRAM's node, 1.64% on VSS at ``u_part2``
   * - top static drop at full load, TT
     - 1.87% on VDD, 1.80% on VSS
     - 1.56% on VDD at ``u_part0``, 1.61% on VSS at ``u_part2``
   * - feed points of the chip model
     - 637 on VDD, 632 on VSS
     - 639 on VDD, 635 on VSS
   * - netlists, partition views and GDS, partition LEF
     - as release 1.3
     - unchanged; the top's GDS differs on M7 and V6
   * - top setup and hold (sign-off)
     - +7.723 ps, +12.748 ps
     - +7.752 ps, +12.748 ps
   * - scan shift power
     - not given
     - 79.13 mW at SS, 87.05 mW at TT (project's figure)

Changes from release 1.3
------------------------

Release 1.4 signs off both levels at full load and adds M7 straps over the partitions at the top,
with their vias to the partitions' M6 pins, and decap in place of filler. The partition is release
1.3's. At the top no cell moves, no signal wire changes and the netlist is the same.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - release 1.3
     - release 1.4
   * - top supply pins (LEF)
     - M7 straps, a pair every 10.8 um
     - the same, and two more pairs between each over the partitions (151 straps)
   * - top static drop at full load, TT
     - 3.06% on VDD, 3.15% on VSS, at ``u_part1``
     - 1.87% on VDD, 1.80% on VSS, at the queue SRAM's node
   * - feed points of the chip model
     - 257 on each net
     - 637 on VDD, 632 on VSS, on every strap
   * - decap at the top
     - 47.0 pF
     - 116.3 pF (27,746 cells in place of filler)
   * - planning power
     - the full workload, 143.95 mW (TT)
     - full load, 394.61 mW (TT)
   * - netlists, partition views and GDS, partition LEF
     - runs L3 and L4
     - unchanged; the top's GDS differs on M7, V6 and the cell layers of the decap
   * - top setup and hold (sign-off)
     - +7.7 ps, +12.7 ps
     - +7.723 ps, +12.748 ps
   * - partition setup and hold (sign-off)
     - +10.8 ps, +8.6 ps
     - +10.8 ps, +8.6 ps (the same layout)

Changes from release 1.2
------------------------

Release 1.3 lowers leakage at both levels by moving combinational cells with slack to spare from
SLVT to LVT and from LVT to RVT (``doc/power.rst``). The flavours of a cell share outline and pins,
so the footprint, every pin, the abstract LEF of both levels and all metal are those of release
1.2, and a chip floorplan built on the 1.2 views stands as it is. The layouts differ only in the
cells' masters and, in the GDS, in the SLVT and LVT implant layers.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - release 1.2
     - release 1.3
   * - footprint, pins, abstract LEF, metal and vias
     - runs I and E1
     - unchanged (``scripts/lef_compare.py``, sign-off ``frozen``, ``make leak-xor``)
   * - cells changed to a higher flavour
     -
     - 19,750 in the partition, 18,932 at the top
   * - Liberty views, netlists, SPEF, GDS
     - runs I and E1
     - rebuilt from runs L3 and L4; the views' arcs and the cells' masters change
   * - top setup and hold (sign-off)
     - +7.6 ps, +12.7 ps
     - +7.7 ps, +12.7 ps
   * - partition setup and hold (sign-off)
     - +10.6 ps, +8.6 ps
     - +10.8 ps, +8.6 ps
   * - leakage at SS, full workload
     - 2.90 mW, partition 1.55 mW
     - 1.96 mW, partition 0.97 mW
   * - power (full workload, TT, estimate)
     - 145.69 mW, partition 15.66 mW
     - 143.95 mW, partition 15.31 mW

Changes from release 1.1
------------------------

Release 1.2 fixes two faults of release 1.1 at the top. It is a metal-only ECO on the routed top of
release 1.1, and the RTL change is a patch (``eco/rtl.patch``) to a copy of the frozen RTL. The
partition is not changed. The footprint, every pin and the abstract LEF of the block are those of
release 1.1, so a chip floorplan built on the 1.1 views stands as it is. The LEF written from the
ECO's layout has the same statements as release 1.1's, with the supply pins listed first
(``scripts/lef_compare.py``). The top's netlists, SPEF, GDS and timing views change with its
wiring.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - release 1.1
     - release 1.2
   * - reset release at power-up
     - ``core_rst_n`` first, then ``cfg_rst_n`` after 16 ``cfg_clk_out`` cycles
     - both asserted at power-up, then released in any order, ``cfg_rst_n`` without a minimum
       length
   * - first command after the resets
     - at power-up the core side could take the unknown command register as
       a request, so a ramp word could be written or the capture armed
       without an access, and the queue's clear could end early
     - no command before the configuration reset has ended, and a ramp
       access, ``ARM`` write or capture command in the first cycle after
       each reset is carried out normally
   * - time base load while carriers ramp
     - two ramp ticks could come in consecutive cycles, and a carrier ramping
       down at step 1 could come back enabled without a restart
     - the first tick of the loaded count is dropped, and a ramp in progress
       takes one tick period longer

Software needs no change. The power-up sequence of release 1.1 stays valid, and reloading the time
base while carriers ramp is now safe. One rule, which release 1.1 needed too, is now written
down: ``TIME_LOAD`` is not written while ``ARMED`` is set. The chapter *Interface* gives the rules
in full.

Changes from release 1.0
------------------------

Release 1.1 (runs I and W) keeps the footprint of release 1.0 (runs F and M). The die, the core,
every pin with its layer, shape and place, and the places of the partitions and SRAMs are
unchanged, and the partition's abstract LEF is the same file. A chip floorplan built on the 1.0
views therefore stands as it is.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - release 1.0
     - release 1.1
   * - abstract LEF
     - partition and top
     - partition identical, top with the same outline and pins
   * - Liberty views
     - partition run F, top run M
     - rebuilt from runs I and W; the clock arrivals at the ports moved (see below)
   * - GDS, netlists, SPEF
     - no decap, no spares
     - decap in both levels, 24 spare groups in the top's strip (``LEVEL_power.v`` lists them,
       ``LEVEL.v`` leaves decap and fill out and keeps the spares)
   * - constraints
     - no clock slew limit
     - ``set_max_transition 60 -clock_path`` on every clock, both modes
   * - top clock tree
     - one root buffer for both halves of each trunk
     - a BUFx24 root buffer for each half; trunk slew at most 55.7 ps at SS
   * - top setup and hold (sign-off)
     - +8.3 ps, +12.7 ps
     - +7.6 ps, +12.7 ps
   * - partition setup and hold (sign-off)
     - +17.3 ps, +10.9 ps
     - +10.6 ps, +8.6 ps
   * - power (workload, TT, estimate)
     - 147.26 mW, partition 15.86 mW
     - 145.69 mW, partition 15.66 mW
   * - static IR drop, top worst node
     - 1.80% VDD, 1.73% VSS
     - 1.80% VDD, 1.72% VSS (run W, sign-off)

The figures of the other sections are release 1.0's where this table gives others.
