Physical design
===============

Sardana-DUC is laid out as two hardened levels on ASAP7. Four copies of ``duc_partition``
(``u_part0`` to ``u_part3``, all R0) stand in a row above a strip that holds the top's logic,
``sardana_duc``. All block pins are on the south edge. The scripts in ``flow/`` find all objects by
query, and ``scripts/check_floorplan.tcl`` holds the routed design to the rules given here.

Partition floorplan
-------------------

Outline
~~~~~~~

The core is sized at the synthesized cell area times the growth that clock tree, repair and scan
bring, over the routed utilization of 68%. The growth is 14.2%, measured in partition run E
(9,793 um2 of synthesized cells, 11,186 um2 routed). The core is 1.08 um (four rows) inside the die
on all sides. The partition's height follows from the block's shape, Hp = 2 Wp - 40 by the
specification's floorplan. With a core of area A, the core width c solves c (2 c + 2 m - 40) = A
for the margin m = 1.08 um. Wp is then taken to the nearest multiple of 0.432 um, a whole number of
M5 pitches and placement sites, and Hp to the nearest 0.54 um, two rows. Run E had Wp rounded up
(103.248 by 166.320 um), and its routed partition stood at 67.41%, below the band of 67.5 to 68.5%
that the floorplan check holds. Both are therefore taken to the nearest step.

.. list-table::
   :header-rows: 1

   * - case
     - synthesized area
     - growth
     - core
     - die Wp x Hp
     - block W x H
   * - plan, about 70,000 cells
     - 9,380 um2
     - 16%
     - 16,000 um2
     - 100 x 160 um
     - 440 x 220 um
   * - two carriers, first synthesis (``runs/first_synthesis.rst``), top run K and partition run D
     - 9,791 um2
     - 16%
     - 16,702 um2
     - 103.68 x 167.40 um
     - 454.72 x 227.40 um
   * - two carriers, routed growth of partition run E
     - 9,793 um2
     - 14.2%
     - 16,446 um2
     - 102.816 x 165.780 um
     - 451.264 x 225.780 um

The specification limits the block's die to 102,950 um2. The outline of the last row gives
101,886 um2, and that of run K gave 103,403 um2.

Regions
~~~~~~~

A shared strip of 16 um runs along the south edge above the pins. It holds the logic that all
carriers feed or read: the ingest FIFOs with their read sides, the partition input registers, the
partial sum and the configuration interface. The carrier regions stand above it, two abreast,
carrier 0 at the southwest, carrier 1 at the southeast, carrier 2 at the northwest and carrier 3
at the northeast. With two carriers each region takes the full height above the strip.

While the cells are placed, a region is closed to all cells outside its carrier, and the strip must
hold the shared logic. It is 16 um high unless the shared cells need more at 55% before the scan
swap, which is about 62% after it. Once the global placement has run, the regions are released, so
that repair buffers and the clock tree can stand beside the logic that they serve.

Each carrier's clock gate (``g_lane[l].u_gate.u_icg``) is fixed at the centre of its region. Its
enable comes from the partition register ``gate_enable[l]``, loaded from ``carrier_en[l]`` at the
same edge as ``enable_input[l]``, whose next stage (``enable_last[l]``) masks the carrier in the
partial sum. The placer puts it where both paths meet timing. With the register fixed beside the
gate, the path to the sum missed by 47 ps at placement. Placed freely, the register stands in the
strip, and the gate's enable keeps about 270 ps of slack with ideal clocks, well above the 150 ps by which the gate sees
the clock earlier than the leaves below it (``runs/partition_placement.rst``).

Pins
~~~~

All pins are on M5 at the south edge, on M5 tracks that the supply straps leave free, spread evenly
within their group.

.. list-table::
   :header-rows: 1

   * - group
     - span
     - order, west to east
   * - ingest
     - west third
     - ``ing_data[127:0]``, ``ing_valid``, ``ing_clk``, ``ing_rst_n``, as the block's link pins below
   * - partial sums and clock
     - middle third
     - ``sum_i``, ``core_clk`` at the centre of the edge, ``sum_q``
   * - control, configuration and test
     - east third
     - ``core_rst_n``, ``gain``, ``carrier_en``, ``nco_sync``, ``sample_tick``, ``cfg_clk``,
       ``cfg_rst_n``, ``cfg_sel``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_rdata``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Top floorplan
-------------

Outline and partitions
~~~~~~~~~~~~~~~~~~~~~~

The die is W = 4 Wp + 40 by H = Hp + 60, long side south. Partition k stands at
x = 5 + k (Wp + 10) and y = 55, R0. Channels between partitions and between the strip and the
partitions are then 10 um wide, and the margins at the die edges 5 um. Each x is taken to the nearest
multiple of the M5 pitch (0.048 um), so that the partition's pins fall on the top's M5 tracks, and
y to the next row boundary (55.08 um). No channel is wider than 12 um.

The top's rows cover the strip (y = 1.08 to 45) and the channel above it. Rows in the side channels,
in the margins and above the partitions are removed, since those areas carry supply straps only, and
so are row pieces under 14 um, which would get no tap.

Strip
~~~~~

The strip is the top's placement region. An SRAM closes M2 to M4 over 42 of the strip's 44 um,
and wires along the strip pass it only on M6 or in the channel above. The SRAMs therefore stand
at the two ends of the strip, where few wires cross them, and the middle, from about x = 117 to
391 um, holds the scheduler, queue SRAM, AXI4-Lite slave, clock root and divider, adder, equalizer
with its coefficient registers, overrange monitor and output registers. Under each partition, in
the top rows of the channel beneath its pins, stand the registers that face it: the send and
configuration registers under its control pins and the first sum stage under its sum pins, so that
each is within about 30 um of its pin (``runs/top_congestion.rst``). The link's ingest feed-through
runs on M5 and M7 above the cells and SRAMs below it.

SRAMs stand at y = 1.62 um, R0 (M4 pins west) or MY (pins east), each facing the logic that it
serves. Their rows keep 1 um from each macro, and a soft blockage of 4 um along the pin edge keeps
the placer out but lets repair in. At 74 inputs, five hold buffers an input (BUFx2, 0.088 um2) take
33 um2, against 168 um2 in the band.

.. list-table::
   :header-rows: 1

   * - SRAM
     - x (um)
     - orientation
     - logic it faces
   * - ``u_capture`` bank 0
     - 1.08, at the core's west edge
     - MY
     - the capture logic in a 17 um column
   * - ``u_capture`` bank 1
     - 34.80
     - R0
     - the same column
   * - ``u_ramp0`` ramp
     - 53.52, back to back with bank 1
     - MY
     - its player in a 24 um column under ``u_part0``'s control pins
   * - ``u_ramp1`` ramp
     - 94.24
     - MY
     - its player in the middle, towards ``u_part1``'s control pins
   * - ``u_queue``
     - 291.80, at the strip's bottom
     - MY
     - the scheduler in the 90 um west of ``u_ramp2``
   * - ``u_ramp2`` ramp
     - 396.16
     - R0
     - its player in the middle, under ``u_part2``'s control pins
   * - ``u_ramp3`` ramp
     - 436.88, at the core's east edge
     - R0
     - its player in a 24 um column under ``u_part3``'s control pins

During global placement the following cells are held in regions, which are released before repair:

.. list-table::
   :header-rows: 1

   * - region
     - box
     - cells
   * - ``controlK``
     - east third of partition K, the 12 rows under it
     - ``u_rampK`` send registers (``gain``, ``carrier_en``, ``nco_sync``) and the
       ``u_regs`` registers of partition K's configuration bus (``part_cfg_*``, ``partition_data``)
   * - ``sumK``
     - middle third of partition K, the 6 rows under it
     - ``u_sum.near_i`` and ``u_sum.near_q`` of partition K
   * - ``ramp0``, ``ramp3``
     - the 24 um column between the SRAMs, y = 1.08 to 45 um
     - the rest of ``u_ramp0`` and ``u_ramp3``

The ``cfg_clk`` divider register and its test-mode mux are fixed beside the ``core_clk`` pin at the
middle of the edge.

Pins
~~~~

Block pins are on M5 at the south edge, in the order of the port list of ``sardana_duc``.

.. list-table::
   :header-rows: 1

   * - group
     - span
   * - link 0
     - under the west third of ``u_part0``, below its ingest pins
   * - link 1
     - under the west third of ``u_part1``
   * - centre group (AXI4-Lite, ``cfg_clk_out``, ``cfg_rst_n``, ``core_clk``, ``core_rst_n``,
       ``sysref``, DAC, test)
     - from the east end of link 1, with ``core_clk`` at the middle of the edge and the ports after
       it in about 0.13 um a pin
   * - link 2
     - a third of Wp wide, right after the centre group
   * - link 3
     - under the west third of ``u_part3``

The middle of the edge lies only 5 um west of ``u_part2``, and link 2 must follow the centre group.
Its pins therefore stand about 5 um east of its partition's ingest pins, which it reaches by a short
jog in the channel. A jog of a third of Wp had overflowed the channel below ``u_part2``.

Supply grid
-----------

.. list-table::
   :header-rows: 1

   * - layer
     - partition
     - top
   * - M1, M2
     - rails, 0.018 um
     - rails, 0.018 um
   * - M5
     - 0.12 um, pitch 2.16 um
     - 0.12 um, pitch 2.16 um, over the strip and the SRAMs
   * - M6
     - 0.288 um, pitch 4.32 um, the partition's supply pins
     - 0.288 um, pitch 4.32 um, over the strip
   * - M7
     -
     - 0.544 um, pitch 10.8 um, over the whole block, the block's supply pins; from release 1.4
       pitch 3.6 um over the partitions

The SRAMs' M4 supply pins join the M5 straps, and the partitions' M6 straps join the M7 straps. V6
cuts are 32 nm wide and need 45 nm between them, and the M6 to M7 vias therefore stand at a pitch
of 0.08 um. Routing is M2 to M6 in a partition and M2 to M7 at the top. M1 holds the cells' pins.

At the top the M5 and M6 straps, with their vias, end 2 um below each partition. Ended at its edge,
they stood within 0.13 um of the partitions' pins, and wires into the pins broke M5 spacing and
end-of-line rules. Each cut M5 strap goes on through that band as an M3 strap, 0.1 um wide, from
the last via stack below the band to 0.1 um below the partition, with an M2 to M3 via on each
rail of its net. Fed along their rails alone, the band's rows dropped 16% of the supply.

Scan
----

Scan flops are mux-D. After the floorplan each rising-edge flop is replaced by the SDFH of its size,
which keeps its name, place and nets, and ``scan_en`` drives its SE pin. Flops with an asynchronous reset have no
scan twin and are the reset synchronizers only, which stay off the chains. A register whose output
is a clock, the ``cfg_clk`` divider (found in the fan-in of the generated clock's source), is not
swapped.

The chains are stitched by place after a first global placement. A partition has four chains, the
top sixteen segments. Block chain j runs from ``scan_in[j]`` through top segment j, then through
the ``scan_en`` gate ahead of chain j mod 4 of partition j div 4 and that chain, to ``scan_out[j]``
through the ``scan_en`` gate behind it. Each chain or segment takes a vertical strip
of the die with an equal share of the flops, climbs the strip's west half and comes down its east
half in bands of 2.16 um, so that it starts and ends near the south edge. It starts and ends on
``core_clk`` registers, the clock of the scan ports in func, and does not end on the first stage of a
synchronizer. SDFH has only QN, and data inverts at each flop. The placement's electrical
repair gives ``scan_en`` its buffer tree.

Decap
-----

Decap goes in before detailed routing, once the tree stands and global route's repair is done
(``flow/decap.tcl``, called from the route stage). The specification (*Decoupling capacitance*)
derives what each level wants, which is more than its free rows hold. The core is cut into bins of
10 um, and each bin is weighted by the cells in it that switch most: clock cells (buffers,
inverters and gates on clock nets) four times, and the cells of the carriers in a partition, or of
the equalizer and the partial sum at the top, once. The free gaps of the rows are filled from the
heaviest bin down with DECAPx10 to DECAPx1 (RVT, which leaks least). Each gap keeps 30% of its
sites, and at least four, free for the buffers and resized cells of the repair on extracted wires.
The legalizer takes spacer cells for fill, and the repair's rounds then fail, so the decap is a
plain core cell until the final stage, where it becomes a spacer again and the rest of each gap is
filled with plain filler. Decap and fill are not cells of the design, and the utilization and SLVT
counts leave them out.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - area
     - capacitance
     - wanted
   * - ``duc_partition`` (run I)
     - 17,879
     - 2,569 um2
     - 43.5 pF
     - 433 pF
   * - ``sardana_duc`` (run W)
     - 16,292
     - 2,693 um2
     - 47.2 pF
     - 2,284 pF

Spare cells
-----------

The top holds groups of spare cells, so that a small change near the scheduler, the AXI4-Lite
registers, the overrange monitor or the capture control can be made in metal only. A group is a
TIELO cell, two INVx2, two NAND2x1, two NOR2x1, an AOI22x1, an AO22x1 (with an inverter of the
group, the mux that the library lacks), a DFFHQNx1 and a TIEHI cell, about 5 um of one row. The
TIELO cell ties every input of the group, the flop's D included. The floorplan script places the
groups in two rows across the strip, at a third and two thirds of its height below the fenced top
rows. In each row it finds the spaces between the SRAMs, 2 um off them, and puts one group in every
30 um of a space or part of it, evenly spread. The capture column and the ramp players' columns
thus get a group each, and the logic between the SRAM groups one every 30 um.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - groups
     - 24, fixed at the floorplan
   * - flops
     - 24 DFFHQNx1
   * - gates
     - 48 INVx2, 48 NAND2x1, 48 NOR2x1, 24 AOI22x1, 24 AO22x1
   * - tie cells
     - 24 TIELO, 24 TIEHI
   * - pitch
     - 30 um along a row, two rows 16 um apart

A change of a few registers and a few dozen gates near one of those units finds four to eight
groups within 30 um. The gates, the tie cells and their nets are kept from optimization. The flop
is not, because a kept flop stops the tree builder. Its clock pin is on ``core_clk``, so the tree
reaches it and a used spare flop needs no new clock wiring, and its QN is left open. Spare flops
are not swapped for scan flops and stay off the chains, and the chain stitching keeps the spare
tie cells. Spares drive nothing, so the routed netlist stays equivalent to the RTL, and the
chains and the partitions' gating share are unchanged. The partitions hold no spares. The units that the spares serve
are at the top, and a change inside a partition changes all four copies and its hand-off views,
which is a new partition release in any case.

Clocking plan
-------------

The trunks of ``core_clk`` and ``cfg_clk``, the targets and the nominal plan are given in the
specification (*Clocking plan*). The trunk and the tree are built in the clock tree stage.

The divider and the mux stand beside the root, and the two trunks have the same shape. At a
partition's pins ``cfg_clk`` therefore follows ``core_clk`` by the divider's clock-to-output (about
50 ps) and the mux (about 25 ps). The routed top brings ``cfg_clk`` to the pins 46 to 54 ps after
``core_clk`` at FF and about 100 ps after at SS. The partition's constraints therefore give its
source latency as a range, 40 ps for early edges and 110 ps for late ones. In shift the mux passes ``core_clk`` itself,
and the difference falls to 13 to 22 ps at FF and up to about 40 ps at SS, given as 0 and 45 ps.
With a single figure (80 ps, 30 ps in shift) the partition's hold repair could not see the smaller
lag at FF, and flat timing found a ``cfg_clk`` to ``core_clk`` path inside a partition 2.3 ps short
of hold at FF in shift.

Constraints
-----------

The constraints are in ps and fF, one file a level and mode in ``constraints/``. Budgets count from
the mean clock arrival at the registers (``at_mean_arrival``).

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - level and mode
     - period (ps)
     - defined on
     - setup uncertainty (ps)
   * - ``core_clk``
     - both, func
     - 678.168
     - ``core_clk`` port
     - 20.345
   * - ``cfg_clk``
     - top, func
     - 1356.337
     - output of ``u_clocks.u_cfg_mux.u_mux``, divide by 2 from ``core_clk``
     - 40.690
   * - ``cfg_clk``
     - partition, func
     - 1356.337, rising at 0
     - ``cfg_clk`` port, source latency 40 (early) and 110 (late)
     - 40.690
   * - ``cfg_clk_out``
     - top, both modes
     - as its source
     - ``cfg_clk_out`` port, forwarded from the mux output
     - 40.690 (func)
   * - ``ing_clk0`` to ``ing_clk3``, ``ing_clk``
     - both, func
     - 8138.021
     - ports
     - 244.141
   * - ``core_clk``
     - both, shift
     - 5000
     - ``core_clk`` port, and in a partition also ``cfg_clk``, source latency 0 (early) and 45 (late)
     - 150

Hold uncertainty is 8 ps on all clocks. Derates are 5% early and late on cells and nets, and 10% on
the SRAMs, which have a typical view only. Each input is driven by a BUFx4_ASAP7_75t_L, and each
output loads 5 fF. In func ``test_mode`` and ``scan_en`` are held at 0, in shift at 1.

Block ports
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input max / min (ps)
     - output max / min (ps)
   * - ``ing*_valid``, ``ing*_data``
     - func
     - ``ing_clk`` of the link
     - 3700 / 0
     -
   * - ``sysref``
     - func
     - ``core_clk``
     - 408.17 / 0
     -
   * - ``dac_i``, ``dac_q``, ``dac_ovr``
     - func
     - ``core_clk``
     -
     - 408.17 / 0
   * - ``s_axi_*``
     - func
     - ``cfg_clk``
     - 680 / 0
     - 680 / 0
   * - ``scan_in``, ``scan_out``
     - func
     - ``core_clk``
     - 408.17 / 0
     - 408.17 / 0
   * - all data ports
     - shift
     - ``core_clk``
     - 1000 / 0
     - 1000 / 0

The scan ports carry no data in func. ``scan_out`` and the partitions' ``scan_in`` pins pass an AND
gate with ``scan_en``, which case analysis holds at 0, and no func path reaches them. Their func
budgets are those of the DAC's neighbour and keep the constraints complete. In shift the tester gets
a fifth of the 5000 ps period each way. ``cfg_clk_out`` is a forwarded clock and carries no data
budget. The AXI4-Lite budgets count from the block's ``cfg_clk`` registers, and the forwarded clock
must therefore leave the block at their mean arrival, which the clock tree stage balances and
measures.

Partition ports
~~~~~~~~~~~~~~~

Each signal between the levels is registered at both ends. The top's send registers stand in the
strip under the partition, within about 30 um of wire and one buffer of its pins, and its first
sum stage and configuration read registers as near. The budgets follow from the plan's nominal
arrivals, the top's registers at 345 ps (spread 30 ps) and the partition's at 385 ps, both counted
from the block's ``core_clk`` port, with the derates applied.

.. list-table::
   :header-rows: 1

   * - term
     - input max
     - input min
     - output max
     - output min
   * - top register's clock against the partition's mean arrival
     - (345 + 15) 1.05 - 385 = -7
     - (345 - 15) 0.95 - 385 = -72
     - capture (345 - 15) 0.95 - 385 = -72
     - capture -7
   * - clock to output of the top's register, late or early
     - 63
     - 57 (SS), 25 (FF)
     -
     -
   * - wire and buffer between the pin and the top's register
     - 30
     - 5
     - 30
     - 5
   * - setup or hold of the top's register
     -
     -
     - 30
     - 10
   * - result
     - 86, budget 100
     - -10 at SS, -15 at FF, budget -30
     - 72 + 30 + 30 = 132, budget 150
     - -7 + 10 - 5 = -2, budget 0

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input max / min (ps)
     - output max / min (ps)
   * - ``ing_valid``, ``ing_data``
     - func
     - ``ing_clk``
     - 3800 / 0
     -
   * - ``core_rst_n``, ``sample_tick``, ``gain``, ``carrier_en``, ``nco_sync``, ``scan_in``
     - both
     - ``core_clk``
     - 100 / -30
     -
   * - ``sum_i``, ``sum_q``
     - both
     - ``core_clk``
     -
     - 150 / 0
   * - ``cfg_rst_n``, ``cfg_sel``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - both
     - ``cfg_clk``
     - 100 / -30
     -
   * - ``cfg_rdata``
     - both
     - ``cfg_clk``
     -
     - 150 / 0
   * - ``scan_out``
     - func
     - ``core_clk``
     -
     - 510 / 0
   * - ``ing_valid``, ``ing_data``
     - shift
     - ``core_clk``
     - 1100 / 0
     -
   * - ``scan_out``
     - shift
     - ``core_clk``
     -
     - 1100 / 0

The link words pass straight through the top, and so does the link's clock. The block budget of
3.7 ns holds at the partition pin with up to 100 ps more for the data's feed-through than for the
clock's, hence 3800 ps. The minimum stays 0, since the data's feed-through only adds delay.
``scan_out`` drives a block port through the top and takes the block budget plus 100 ps of
feed-through in each mode, as do the link inputs in shift. The cfg bus is timed on
``cfg_clk`` with the same budgets as the core side, since its registers stand alike.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - exception
     - level
     - reason
   * - ``set_max_delay -ignore_clock_latency 678.168`` and ``set_false_path -hold`` from
       ``core_rst_n``, ``cfg_rst_n``, ``ing_rst_n*``
     - top
     - asynchronous resets, each into a reset synchronizer here or in a partition. The wire is
       bounded to one core cycle, and the release is timed by the synchronizer.
   * - the same from ``ing_rst_n``
     - partition
     - the link reset into the write side's reset synchronizer
   * - ``set_max_delay -ignore_clock_latency 678.168`` and ``set_false_path -hold`` between
       ``ing_clk`` and ``core_clk``, both ways
     - partition
     - Only Gray pointers and resets through three-stage synchronizers, and FIFO words read after
       their pointer has passed, cross. Each path is bounded to one core cycle.
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - both
     - static test controls, 0 in func and 1 in shift

``cfg_clk`` and ``core_clk`` are synchronous and are timed both ways without an exception. There is
no clock group and no false path that removes a setup check.

Flow
----

The Makefile builds each level in stages, each saving a database and a DEF under
``build/flow/LEVEL/``. A stage's stamp (``STAGE.sum``) holds the checksums of its inputs and is
rewritten only when they change. A stage is therefore redone when the content of its inputs
changes, and the stages after it only if its outputs change.

.. list-table::
   :header-rows: 1

   * - target
     - makes
   * - ``synth-LEVEL``
     - ``synth.v``, cell counts and the register record
   * - ``counts``
     - the partition's synthesis at 4, 3 and 2 carriers, from a copy of the package in
       ``build/flow/carriersN/``
   * - ``floorplan-LEVEL``
     - outline, rows, tracks, macros, taps, supply grid, pins, regions
   * - ``scan-LEVEL``
     - scan flops
   * - ``gplace-LEVEL``
     - first placement, by wire length, for the chains
   * - ``stitch-LEVEL``
     - scan chains
   * - ``place-LEVEL``
     - timing-driven placement, electrical repair, setup repair on the placed wires, legal
       placement, timing (before and after the setup repair) and congestion reports
   * - ``check-floorplan-LEVEL``
     - the floorplan and scan check on the routed database: utilization (67.5 to 68.5% of a
       partition's core), outline, channels, pins, regions and chains, which it follows through
       buffers, inverters and the top's ``scan_en`` gates
   * - ``picture-LEVEL``
     - ``placed.png``

The top's floorplan reads the partition's abstract, ``build/flow/duc_partition/duc_partition.lef``,
which the placed partition gives. Until the routed partition's Liberty view exists, the top is
timed with the partitions as boxes without timing, and paths into and out of them are not judged
at the top.
