Slow corner and scan shift
==========================

The specification sets every target at SS (0.63 V, 100 C) in both modes, and the static drop of 3%
per rail, each SRAM taken at 3 mW, is one of them. Release 1.4 signed off the drop at full load at
TT. Release 1.5 signs it off at SS, bounds the drop in scan shift, and times the partitions with the
top's M7 straps above them. The split of the drop stays 1.0% for the partition and 2.0% for the
top, and the chip's feed-point model stays as the integration notes give it.

Static drop at SS
-----------------

At SS the full load draws 59.32 mW in a partition and 335.63 mW in the block (estimate, with the
typical-only SRAM model). Release 1.3's partition drops 0.23%. Release 1.4's top drops 2.27% on VDD
and 2.17% on VSS, both at the queue SRAM's node (292.524, 15.552), against 2.0%. No other node of
the top is over 1.8% on either rail. The other six SRAMs reach 1.07% to 1.30% on VDD and 1.05% to
1.28% on VSS, the partitions' nodes 1.59% (``u_part0``, VDD) and 1.64% (``u_part2``, VSS), and the
top's cells 1.50%.

.. list-table:: Worst nodes of release 1.4's top at SS, full load (sign-off's power run)
   :header-rows: 1
   :widths: 40 30 30

   * - node
     - VDD
     - VSS
   * - queue SRAM (``u_queue.u_ram.u_ram``)
     - 2.27%
     - 2.17%
   * - capture and ramp SRAMs
     - 1.07 to 1.30%
     - 1.05 to 1.28%
   * - partitions
     - 1.59% (``u_part0``)
     - 1.64% (``u_part2``)
   * - top cells
     - 1.50%
     - 1.47%

Cause
~~~~~

The queue SRAM is the strip's densest load. Its typical-only model gives 6.08 mW, so with the
specification's 3 mW it counts 9.08 mW, 14.4 mA at 0.63 V, in a macro of 8.36 um by 28 um. The
current leaves its 18 M4 pins of each net through the strip's M5 straps, which cross them every
2.16 um, climbs to the M6 straps every 4.32 um, and runs along them to the one M7 strap of each net
that stands over the macro, at its right edge (VDD at x = 295.352 um, VSS at 294.680 um). The
strip has a single feed row, at y = 20 um, and the macro's node lies 4.4 um below it. Sign-off's
current file shows 2.1 mA in the VDD strap between the via at y = 15.93 um and the feed point, 4.0
um of M7 at 0.74 ohm/um (6.3 mV), and up to 2.4 mA in the M6 straps over the 2.8 um from the
macro's centre to that strap.

The floorplan gives each SRAM an M5 strap midway between the strip's straps, so that its pins meet
the grid every 1.08 um, but only where the strip's straps span the whole macro. The VDD straps of
every SRAM and both nets' straps of the queue SRAM start 0.4 to 0.8 um above the macro's lower
edge, so the 43 midway straps are all VSS straps of the six larger SRAMs. Those M5 tracks over the
queue SRAM now carry the top's signal wires (for example at x = 293.148, 293.244 and 293.340 um),
so the missing straps can't be added without rerouting.

With one layer at a time made ideal in the project's own grid analysis (``scripts/ir_grid.tcl``,
below), the queue SRAM's node of 14.29 mV on VDD at SS loses:

.. list-table:: Share of each layer in the queue SRAM's drop, VDD, SS
   :header-rows: 1
   :widths: 30 35 35

   * - layer made ideal
     - drop left
     - saved
   * - M7
     - 7.90 mV
     - 6.39 mV
   * - M6
     - 7.91 mV
     - 6.38 mV
   * - M5
     - 9.76 mV
     - 4.52 mV
   * - M4 (the SRAM's pins)
     - 10.63 mV
     - 3.65 mV
   * - V4
     - 12.75 mV
     - 1.54 mV
   * - V6
     - 13.73 mV
     - 0.55 mV
   * - V5
     - 13.79 mV
     - 0.50 mV

The vias count for little. The drop is in the M7 run to the feed row and in the M6 run to the
strap at the macro's edge, so more M7 straps over the macro, each crossing the feed row, shorten
both.

Project grid analysis
~~~~~~~~~~~~~~~~~~~~~

``scripts/ir_grid.tcl`` runs OpenROAD's grid analyzer on a layout's DEF with the platform's
resistances (a metal's per-length figure at its minimum width as its sheet resistance, a via's per
cut), each instance's power from a power run (``scripts/ir_power.py``, with the SRAMs' 3 mW and
each partition's figure added as sign-off adds them), and the feed points of a table
(``scripts/feed_list.py``). On release 1.4's top at SS it gives 2.27% on VDD and 2.17% on VSS at the
queue SRAM's node, 0.615715 V against sign-off's 0.615714 V, so within 0.001 percentage points of
sign-off. It is the project's figure for grids and modes that sign-off does not run. Sign-off's own
figure stands for the release.

Fix
~~~

A stage on release 1.4's routed top adds M7 straps of each net over the queue SRAM. A strap goes on
an M7 track that is free of every other M7 shape, 0.1 um across it (the wide-metal spacing is
0.072 um) and 0.2 um beyond its ends, from 1.2 um up through the feed row at y = 20 um and as far
as the track stays free, below 53.0 um (2 um under the partitions, where the strip's straps end).
It must cross at least three M6 straps of its net and stand at least 1.8 um, half the pitch of
a net's straps over the partitions, from any other strap of that net, so that a strap beside the
block's adds no path of its own. The straps are 0.544 um wide, as the block's, with the grid's 3 by 7 V6 array at each
M6 crossing, and they are supply pins of the block. The chip's M8 straps cross each at y = 20 um,
so the feed-point model gives each a point there. No cell moves and no signal wire changes.
``scripts/strip_straps.py`` finds the tracks in the routed DEF, and ``flow/grid_strip.tcl`` adds the
shapes.

Only the queue SRAM gets straps. The other six are at 1.30% or less, and fewer shapes over the
strip's M6 wires leave the top's timing as it is. The strip's M6 wires under the new straps include
``core_clk`` branches (``clknet_1_1_0_core_clk_top`` at y = 29.52 um and
``clknet_4_11__f_core_clk_top`` at y = 16.21 um), so the stage's configuration holds release 1.4's
slack (+7.723 ps setup, +12.748 ps hold) to 0.1 ps.

The tracks give two VDD straps (x = 289.424 and 291.792 um) and three VSS straps (288.656, 290.896
and 292.752 um) with 33 via arrays. The project's grid analysis then gives the queue SRAM's node
1.64% on VDD and 1.57% on VSS at SS, and the top's worst VSS node becomes ``u_part2``'s (1.64%). Sign-off's figures are in ``runs/ir_ss_1_5.rst``.

Scan shift
----------

Sign-off's power check runs the bench, which can't drive the netlist's scan inputs, so the project
measures shift itself on what ships at both levels. A simulation of the routed netlist shifts random
data through every chain with ``scan_en`` held high and ``core_clk`` at 200 MHz, with the clock gates
as shift mode sets them. OpenSTA takes that activity with the netlist and its parasitics and gives
each instance's power at SS and TT. These are the project's figures, not sign-off's.

A resistive grid's drop at every node can only grow with each sink's current. So if every sink
draws no more in shift than at full load, the drop in shift is below full load's everywhere. The
check compares the current in tiles of the layout, no larger than the strap pitch (3.6 um at the top
over the partitions), and requires shift's current to be at most full load's in every tile, at the
same corner. The tiling approximates that per-instance bound. At the top each partition counts as
one sink with its own shift figure, as sign-off counts it at full load, and each SRAM with its
model and the specification's 3 mW. Where a tile is over, the shift drop is run instead on the same
grid and feed points with the project's grid analysis, which agrees with sign-off's full-load figure
to within 0.1 percentage points.

Partitions under the top's straps
---------------------------------

Release 1.4 added 151 M7 straps over the partitions, 3.6 um apart for each net, above the
partitions' M6 wires. The partition is extracted on its own, so neither its sign-off nor flat timing
counted that capacitance. Release 1.5 writes the partition's DEF with every M7 shape of the top that
lies over a placed instance, in the partition's coordinates, and extracts it with the open extractor
that equals sign-off's (the platform's rules and via resistances). The straps fall at a different
offset over each of the four instances, so each instance is extracted. The partition is timed at SS
and FF in both modes on each extraction, and the worst 200 endpoints are compared with its own
extraction. Flat timing then reads each instance's own context extraction. It must stay at 0 ps or
more and no worse than release 1.4's +7.7 ps setup and +11.5 ps hold, or the loss is named with its
path. The integration notes give the density of M7 above a partition that was timed.

Results
-------

Sign-off at SS gives the strip stage's top 1.64% on VDD at the queue SRAM's node and 1.64% on VSS at ``u_part2``, SIGNOFF PASS, and the partition 0.23% on VDD and 0.22% on VSS, SIGNOFF PASS. The top's worst
setup and hold slack stay release 1.4's (+7.752 ps setup against +7.723 ps, +12.748 ps hold). The figures by level, rail and corner, the
picture of the new straps and every check are in ``runs/ir_ss_1_5.rst``.

The review of the plan (``doc/design_review.rst``, V1 to V10) moved a strap that added no path,
ran the drop of shift on the grid itself as well as tile by tile, and compared every one of the
top's worst endpoints before and after the stage. Two of its cases stay open. Full load bounds the
drop of shift at every node of the top but not in the partition's ingest band, where the FIFOs run
at the shift clock, faster than their link clock, and some nodes drop up to 0.08 mV more in shift
(``shift_drop_bound``). The drop of shift is 0.035% in the partition and at most 0.74% at the top (SS).
Under the new straps the worst slack of each mode, check and corner holds, but ten of the top's
endpoints compared lose 0.11 to 0.25 ps (``strip_endpoint_loss``).

Under the top's straps the partition's worst setup slack between registers falls from +8.51 to
+7.78 ps in the project's timing, no endpoint goes below zero, and flat timing keeps release 1.4's
+7.7 ps setup and +11.5 ps hold.

