Top clock tree, routing and first sign-off
==========================================

``sardana_duc`` with the committed RTL (60,852 synthesized cells) was taken from placement through
``make final-sardana_duc`` and the GDS, with eight threads. The four partitions are the routed
``duc_partition`` as its views give it: the LEF for the layout, the SS and FF Liberty for timing, so
that the paths into and out of the partitions are timed at this level, and its GDS in the merge.
The clock report, the SLVT share and a sign-off run of slack, electrical and clocks followed. The
flow's figures come from its extraction, and those of sign-off are marked.

Clock trunk
-----------

The top's trunk is built by ``flow/cts_top.tcl``, which the Makefile selects for this level. A root
buffer beside the ``core_clk`` pin feeds an H-tree in the strip: a branch buffer midway between the
two partition pins of each half, near a quarter and three quarters of the width, and a leg buffer
4 um under each partition's ``core_clk`` pin. A second buffer on the port's net is the common delay
ahead of the top's tree, which the tree builder then builds below it alone. The ``cfg_clk``
divider register and the test-mode mux's ``core_clk`` input stay on the port's net. ``cfg_clk``
has a trunk of the same shape from the mux output to the partitions' ``cfg_clk`` pins, and a common
delay ahead of its tree. The trunk nets from the root to the legs carry a rule of double width and
spacing on M4 to M7, which the router tapers to the default width, since the width tables of M6
and M7 have no 0.064 um step. The legs end on the partitions' 24 nm pins and keep the default rule.

Each SRAM clock pin is taken off before the tree is built and then driven by a dedicated buffer,
beside the leaf buffer of the nearest register of its clock. ``cfg_clk_out`` leaves through a
dedicated buffer from a leaf of the ``cfg_clk`` tree, near the mean arrival at the ``cfg_clk`` registers.
Each link clock gets one buffer ahead of its partition pin.

The partition's ``core_clk`` registers stand 218.6 to 240.6 ps behind its pin at SS
(``runs/partition_backend.rst``), taken as 230 ps. On placed wires the common delays grow by one
buffer at a time until those registers lie within 10 ps of 15 ps after the top's. Extracted, the
top's tree reads about 11 ps earlier and the pins about 10 ps later than on placed wires, and the
result lies near the clocking plan's 40 ps. Both trunks get the same buffers, and ``cfg_clk`` keeps
its lag at the pins.

.. list-table::
   :header-rows: 1

   * - run E, slow corner, nominal (ps)
     - placed, as built
     - placed, balanced
     - extracted
   * - top ``core_clk`` registers, mean
     - 266.8
     - 346.8
     - 335.7
   * - partition ``core_clk`` pins
     - 131.0 to 132.2
     - 131.4 to 132.6
     - 141.6 to 154.5
   * - partition ``cfg_clk`` pins
     - 233.1 to 239.4
     - 234.2 to 240.6
     - 253.0 to 256.3

Pin access into the partitions
------------------------------

The first routed layout, on the RTL one commit earlier, kept 168 router markers (113 shorts, 48
M5 spacing, 6 end-of-line keep-out and 1 cut spacing). All lay at y = 54.95 um, just below the
partitions' pins at 55.08 um, and each paired VDD or VSS with a signal net, such as the M5 spacing
fault between VDD and a wire at x = 11.30 um. The strip's 0.12 um M5 straps ran up to 54.952 um,
and its last M6 strap lay from 54.664 to 54.952 um. A wire into a partition pin on the track beside
a strap broke M5 spacing and the end-of-line keep-out. With the layout faulty, extraction kept no
parasitics and the final stage stopped. The trunk script now ends the supply shapes under each
partition 2 um below it (3,940 shapes cut or removed) before routing, and all later runs routed
with 0 markers. The proper place
for this is the top's grid, as a halo below the partitions' macro grid.

Setup repair
------------

Sized freely, the setup repair traded slack on paths that met for cell area wherever the worst
miss looked out of reach. At the tree of the first run it resized 32,544 cells, 24,504 of them to
another threshold voltage, and the total negative slack grew from -3.9 to -54.4 ns. At global
routing the generic stage resized 15,030 cells and the total grew from -7.9 to -30.4 ns. The top's tree and
route stages now repair setup without down-sizing or threshold swaps, which upsizes and buffers only
(``flow/route_top.tcl`` differs from ``flow/route.tcl`` in that call alone).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow, final setup / TNS / hold (ps)
     - sign-off
   * - A
     - trunk with branch points at a quarter of the width, pin approach cleared, free sizing at
       global routing
     - -71.5 / -24,171 / +12.9
     - setup/func/SS -68.0 ps on 709 ends, ``scan_out[14]`` -21.9 ps, 7 output ports without a
       buffer
   * - B
     - trunk nets with a rule of double width and spacing (tapered), branch points midway between
       the pins
     - -80.8 / -8,704 / +12.5
     - not run
   * - C
     - outputs buffered, route stage without down-sizing and threshold swaps
     - -122.8 / -5,498 / +12.3
     - electrical passes, setup/func/SS -42.1 ps on 282 ends, ``scan_out[14]`` -87.8 ps
   * - D
     - SRAM clock pins on dedicated buffers, partitions balanced to 15 ps on placed wires
     - -68.0 / -4,136 / +13.2
     - not run
   * - E
     - delay nets named apart from their buffers
     - -68.0 / -4,136 / +13.2
     - setup/func/SS -35.9 ps on 238 ends, ``scan_out[15]`` -34.4 ps, electrical and clocks pass

Moving the branch points in B brought the ``cfg_clk`` pins from a spread of 31.6 ps to 4.4 ps,
since those pins stand in the east third of each partition. In C the flow's worst path is
``scan_out[14]``, which gained an output buffer, while the internal paths improved. Up to D each
delay net of the trunk had the name of its buffer, and a SPEF node of such a net reads as a pin of
that buffer. Sign-off of A and C therefore timed two delay nets without their wires (172 warnings at
SS), which E mends.

Stages of run E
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
   * - place
     - +20.4
     - 0
     - -10.7, ideal clocks
     - 70,275
     - 10,117
     - 54.2%
     - 16 overflowing edges
   * - tree, before repair
     - -211.3
     - -1,096
     - -71.5
     -
     -
     -
     -
   * - tree, repaired
     - -147.2
     - -6,501
     - +9.7
     - 75,075
     - 10,590
     - 56.8%
     -
   * - global route, before repair
     - -98.1
     - -9,539
     - -7.6
     -
     -
     -
     - 3,349 overflowing edges at the first pass, 1 at the end
   * - global route, repaired
     - -80.3
     - -7,350
     - +10.0
     -
     -
     -
     - no overflow reported
   * - detailed route, repaired on extraction
     - -68.0
     - -4,186
     - +13.2
     - 79,317
     - 10,961
     - 58.7%
     - 0 markers, 564,040 um
   * - final, filled
     - -68.0
     - -4,136
     - +13.2
     - 79,317
     -
     - 58.7%
     - 0 markers, 0 wiring faults, 0 antenna violations

Utilization counts cells and taps over the rows. The tree has 260 ``core_clk`` and 56 ``cfg_clk``
buffers below the common delays. Hold repair added 4,077 buffers after the tree and 2,634 on the
routed wires. Of the 79,237 logic cells 20,606 are SLVT (26.0%, at most 35%,
``make slvt-share-sardana_duc``). The setup misses of the flow are the ``scan_out`` ports and the
equalizer's adder rows.

Clocks
------

``make clock-report-sardana_duc`` fails 7 limits in each mode. It counts the ``cfg_clk`` divider,
which the port's net clocks at 10.9 ps, as a top ``core_clk`` register, and so reads a top skew of
372.2 ps and 406.3 ps between any two registers at SS. The specification leaves the divider out of
the ``core_clk`` sinks. The figures below come from a copy of the report that leaves it out, on
run E, in func:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - top ``core_clk`` registers, nominal
     - 319.0 to 362.7 ps
     - 190.6 to 228.5 ps
     -
   * - top ``core_clk`` insertion, OCV
     - 380.8 ps
     - 239.9 ps
     - 380 ps
   * - top ``core_clk`` skew, OCV
     - 77.8 ps
     - 58.8 ps
     - 60 ps
   * - partitions' ``core_clk`` pins, nominal
     - 141.6 to 154.5 ps
     - 92.1 to 101.7 ps
     - within 5 ps
   * - partition ``core_clk`` insertion, OCV
     - 401.3 to 414.8 ps
     - 248.1 to 258.2 ps
     - 646 ps
   * - partition skew, the pin's path shared, OCV
     - 45.0 ps
     - 31.5 ps
     - 60 ps
   * - any two ``core_clk`` registers, OCV
     - 111.8 ps (shift 132.7 ps)
     - 77.1 ps
     - 120 ps
   * - top ``cfg_clk`` insertion, OCV
     - 414.4 ps
     - 242.7 ps
     - 450 ps
   * - partition ``cfg_clk`` mean against ``core_clk`` mean
     - 26.8 to 36.3 ps (shift 42.4 ps)
     - 7.8 to 16.8 ps
     - 60 ps

The top's registers spread by 43.7 ps at SS against 9.4 ps from the tree builder on placed wires.
The latest are the capture registers at the die's west end, the farthest from the root. In the
partitions' pins the west half comes 8 to 13 ps after the east half once routed, while the placed
wires had them within 1.2 ps. Skew here takes no credit for the shared path, and the 5% on the
whole of a 360 ps tree alone is 36 ps.

Sign-off
--------

``signoff run`` with ``--only slack,electrical,clocks`` on run E, from a scratch copy of
``signoff/sardana_duc.toml`` whose files name the run's folder, took 13 minutes:

::

    PASS  electrical   13 of 13 items passed, 178 s
    FAIL  slack        40 of 42 items passed, 178 s
            fail setup/func/SS: -0.035943 ns (at least 0), u_equalizer.operand_i[0][15]$_DFF_P_/QN to u_equalizer.row_i[2][0][20]$_DFF_P_/D; 238 of 21630 endpoints miss, by 2.556 ns in all
            fail output_setup/func/SS: -0.034444 ns (at least 0), u_part3/scan_out[3] to scan_out[15]; 7 of 90 endpoints miss, by 0.1705 ns in all
    PASS  clocks       13 of 13 items passed, 760 s

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - SS
     - TT
     - FF
   * - setup slack, func
     - -35.9 ps
     - +32.1 ps
     - +67.7 ps
   * - hold slack, func
     - +36.1 ps
     - +21.5 ps
     - +12.4 ps
   * - hold slack, shift
     - +36.1 ps
     - +21.5 ps
     - +12.8 ps
   * - mean ``core_clk`` arrival at the top's registers
     - 339.7 ps
     - 253.4 ps
     - 204.3 ps

Port skew is 25.9 ps and the worst clock slew 28.8 ps. Sign-off's clock skew of 350.9 ps is about
the distance from the divider to the latest register, and no limit here. The failing output ports
are ``scan_out[1]`` to ``scan_out[3]`` from ``u_part0`` and ``scan_out[12]`` to ``scan_out[15]``
from ``u_part3``, by 9.7 to 34.4 ps. The worst internal
path loses 22.9 ps to the tree, launched at 364.4 ps and captured at 320.6 ps with 20.9 ps of
common-path credit, which the ideal clocks of placement did not show. The sign-off configuration
needed no new entry for the top.

Open
----

- The trunk pins spread by 12.9 ps at SS and the top's registers by 43.7 ps once routed, and the top
  insertion misses by 0.8 ps. The balance is made on placed wires. A second balance on global-route
  wires, in the route stage, is the next step.
- ``cfg_clk`` reaches the partitions' pins 98 to 108 ps after ``core_clk`` in func and 29 to 40 ps
  after it in shift, against the 80 ps and 30 ps with which the partition was closed. The paths
  between the two clocks inside a partition are not in its Liberty view, and flat timing was not run.
- ``scan_out`` in func fails at the block port. The chain outputs leave the partitions up to 200 um
  from their ports in the centre group, and the 100 ps of feed-through in the budget is not enough.
- The equalizer's adder rows miss setup at SS by up to 35.9 ps at sign-off.
- The project's clock report counts the ``cfg_clk`` divider as a top register.
- ``flow/gds.py`` stops on the SRAMs, which have no layout in the PDK, but KLayout then exits with
  0. ``make gds-sardana_duc`` therefore writes no GDS and still passes. The GDS of these runs was
  written by a copy that lets cells named ``fake*`` stay empty.
- The supply shapes under the partitions are cut by the trunk script, not by the grid (moved to the
  grid script in run F).
- Not run: a whole sign-off run of the top (a partition run held the machine). Its rtl, equiv,
  placement, grid, routing, drc, lvs, power and ir checks are therefore unjudged here (runs F and G
  since).

Run G
-----

Run G is the flow of commit ad5027e, from synthesis, on the RTL with the scan ports gated by
``scan_en``.
The grid script ends the M5 and M6 straps 2 um below each partition and carries each cut M5 strap
through that band on M3. The top's tree is built within 20 ps of skew and evened out on its routed
wires, and the ``cfg_clk`` top tree takes a delay of the common chain only while its registers stay
within 410 ps on placed wires. Run F, the same without the M3 straps and the ``cfg_clk`` aim (commit
7a34650), is the layout of sign-off run F in ``top_signoff.rst``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - TNS (ps)
     - hold (ps)
     - cells
     - result
   * - placement
     - +12.9
     - 0
     - ideal clocks
     - 71,540
     -
   * - clock tree, repaired
     - +3.8
     - 0
     - +7.0
     - 77,085
     -
   * - global route
     - +2.1
     - 0
     -
     -
     - 0 overflow after three extra iterations
   * - routed, extracted, repaired
     - +3.4
     - 0
     - +10.1
     - 81,996
     - 0 router markers
   * - final, filled
     - +3.4
     - 0
     - +10.1
     -
     - 0 wiring faults, 0 antenna violations

The trunk took six delays of the common chain on the ``core_clk`` side and five on the ``cfg_clk``
side. Of 81,916 cells 25,846 are SLVT (31.6%, ``make slvt-share-sardana_duc``).

``make clock-report-sardana_duc`` passes in both modes. Figures at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
     - limit
   * - top ``core_clk`` insertion, OCV
     - 375.0 ps
     - 375.0 ps
     - 380 ps
   * - top ``core_clk`` skew, OCV, shared path taken off (22.2 ps to ``clkbuf_0_core_clk_top``)
     - 49.5 ps
     - 49.5 ps
     - 60 ps
   * - top ``cfg_clk`` insertion, OCV
     - 437.8 ps
     - 363.9 ps
     - 450 ps
   * - any two ``core_clk`` registers, OCV
     - 109.5 ps
     - 109.5 ps
     - 120 ps
   * - partitions' ``core_clk`` pins, nominal
     - 143.0 to 152.6 ps
     - the same
     - plan, within 5 ps

In shift the 1,370 registers below the test-mode mux form the ``cfg_clk`` region, timed by
``core_clk``. The first report counted them, and the divider, among the top's ``core_clk``
registers and read 370 ps of skew there. The partitions' pins spread by 9.7 ps, which no target
bounds. The west pair comes 5 to 10 ps after the east pair once routed, as in run E, while on placed
wires the four were within 0.7 ps. Flat timing passes at both corners in both modes (setup +3.4 ps
at SS in func, hold +3.9 ps at FF in shift, ``flat_timing.rst``), and ``make equiv`` proves both
levels' routed netlists equal to the RTL (``equivalence.rst``).

Runs H to K
-----------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow setup / hold (ps)
     - what it decided
   * - H
     - a second M5 pair over each memory, and a hand-placed cell skips its row's cells until the spot
       is free
     - +4.0 / +10.5
     - the trunk added a seventh delay and the top's insertion reached 383.8 ps with OCV (limit
       380), and flat timing found a ``cfg_clk`` to ``core_clk`` path inside ``u_part1`` 2.3 ps short
       of hold at FF in shift
   * - I
     - the top's ``core_clk`` registers held within 345 ps on placed wires, and the partition of its
       run D, whose ``cfg_clk`` lag is a range
     - -11.3 / +10.8
     - all clock targets met (top insertion 358.2 ps, skew 40.5 ps, ``cfg_clk`` 419.3 ps, any two
       registers 104.0 ps), and the equalizer's rows 11.3 ps short once routed
   * - J
     - up to five more rounds of routed repair that take any gain
     - +0.02 / +10.9
     - sign-off passed all checks but the IR drop and one func path (``scan_in[7]`` to an SI pin,
       0.9 ps short), and flat timing and ``make equiv`` passed
   * - K
     - the scan inputs held low by case analysis in func (commit b068b1f), rebuilt from synthesis
     - +5.7 / +10.1
     - the layout of the last whole sign-off run (``top_signoff.rst``)

The second M5 pair over the memories left sign-off's drop at the queue memory's node unchanged
(1.70% in runs G and J). In run H, one SRAM clock buffer, placed by hand at the end of a row, stood
over the row's end cap. The placement of hand-built cells now refuses a row that it would leave.

Run K's flat timing passes at both corners in both modes (setup +5.7 ps between registers at SS in
func, hold +10.1 ps at FF). The scan shift flush was last run on run G's stitched netlist.
