Full load
=========

The block's highest power in normal operation comes with every built carrier live at its top gain
and every link carrying data. Release 1.4 measures that state, signs off the static drop at its
power at both levels, and derives again the grid and the decap that it needs. Releases up to 1.3
judged the drop at the sign-off workload's power, which averages a run that spends most of its
time in configuration.

Full-load state
---------------

The scenario ``full_load`` (``tests/cases/README.rst``) adds the eight built carriers (0, 1, 4, 5,
8, 9, 12 and 13) on one timestamp. They ramp together at the shortest ramp interval of 8 cycles a
step, and the zone changes half way up. Each then holds the top gain 65535. Every field of every
link carries seven tones at half of full scale, the back-off at which the datapath chapter lets the
eight carriers of the block reach the DAC's full scale together. The equalizer can lift a tone near
the band edge by up to about 2 dB, so a worse alignment of the tones could still overrange, but the
model gives no sample at full scale and no overrange flag in these runs. The monitor runs with both
thresholds at the DAC's full scale, and the capture ring is armed, so it writes every sample. The
bench compares all 6,149 DAC samples at both levels.

``full_load_edge`` is the same run with every NCO near plus or minus 565 MHz and zone set 1, whose
taps are the largest. Near the band edge the phase accumulator and the mixer's upper bits change on
almost every cycle. It draws 0.13% more in a partition and 1.0% more at the top (the equalizer),
and it is the full load that sign-off judges. ``full_load_gain`` holds every gain at 0xAAAA, whose
radix-4 Booth recoding has the most non-zero digits. The windows, in the bench's time:

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - window
     - from
     - to
     - state
   * - ``full_load_edge``, ``full_load``, ``full_load_gain``
     - 21.8 us
     - 23.9 us
     - every gain at its top from 21.42 us, the compared samples end at 24.19 us
   * - ``full_load_ramp``
     - 20.1 us
     - 21.4 us
     - the eight carriers added at 20.04 us and ramping together, with the gain broadcast changing
       on every tick; the zone changes at 20.73 us
   * - ``full_load_ramp_end``
     - 21.1 us
     - 21.4 us
     - the last 0.3 us of the ramp, with every gain above 0.9 of its top
   * - ``workload_compared``
     - 20.98 us
     - 24.79 us
     - the sign-off workload's compared samples alone, without its configuration

Power at TT, in mW, from sign-off's power check, on release 1.3's partition and release 1.4's top.
The top counts each partition with its own run of the same window, and each SRAM with its
typical-only model (about 4.4 mW) plus sign-off's 3 mW, so the top's figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - state
     - partition
     - top
   * - full load, NCOs near the band edges (``full_load_edge``)
     - 71.75
     - 394.61
   * - full load, NCOs spread (``full_load``)
     - 71.66
     - 390.69
   * - full load, every gain at 0xAAAA
     - 69.95
     - not run
   * - the last 0.3 us of the ramp
     - 71.01
     - not run
   * - full load, all carriers ramping
     - 70.68
     - 385.86 (release 1.3's top)
   * - workload, compared window
     - 69.66
     - 382.53 (release 1.3's top)
   * - half carriers
     - 36.40
     - 247.61 (release 1.3's top)
   * - workload, whole run
     - 15.31
     - 143.95 (release 1.3's top)
   * - all dropped
     - 2.05
     - 86.06 (release 1.3's top)

The steady full load with the NCOs near the band edges is the peak. The top gain switches more
than a gain of many Booth digits (2.4% more), so the product's magnitude outweighs its recoding. A
ramp lowers the gains of all carriers, and even its last 0.3 us draws 0.9% less than the steady
state, so the gain broadcast and the zone change count for less than the gains. The workload's
compared window holds drops, rests and gaps. The configuration port is idle at full load, because
the bench writes every register before the time base loads. Over the workload's run, most of it
configuration, the register file and the queue draw 1.7 mW together, 0.12 mW of it switching, so
register traffic during full load would add well under 0.1% (``doc/design_review.rst``, F6).

Current by region
-----------------

At full load (``full_load``) and TT each carrier lane of a partition draws 34.9 mW (49.8 mA at
0.7 V), and the rest of the partition 1.9 mW, so a partition draws 102.4 mA. The top's own cells
draw 52.3 mW (74.7 mA) and its seven SRAMs 51.7 mW (73.9 mA), of which 21 mW is sign-off's added
figure. At FF a partition draws 94.6 mW at 0.77 V (122.9 mA). With the NCOs near the band edges the
partition draws 0.1 mW more and the top's equalizer 3.2 mW more.

Static drop
-----------

The partition's grid is judged on its own pins, and its drop at full load is 0.23% at TT against its
limit of 1.0%. The top's drop at full load was 3.06% on VDD and 3.15% on VSS at TT on release 1.3's
layout, against 2.0%, worst at ``u_part1``. Sign-off connects the current of each partition to the partition's M6 supply
pins along the partition's centre column. The current then runs along each 0.288 um pin strap to the
nearest M6 to M7 via of the top's grid. Those vias stand where the top's M7 straps cross the pins,
one strap of each net every 10.8 um. At ``u_part1`` the nearest VDD straps stand 3.5 um and 7.3 um
from the centre column, and the M6 segments carry up to 5.1 mA each at FF. That run of M6 accounts
for 24 of the 25.7 mV of VDD drop at FF, and the M7 straps and the vias for the rest.

Grid derivation
~~~~~~~~~~~~~~~

A point of a pin strap at distance d from the nearest M7 strap of its net, with the next one at the
pitch p, reaches the grid through a resistance of (R_M6 / w) d (p - d) / p, with R_M6 = 0.38 ohm a
square and w = 0.288 um. That is at most 1.32 ohm/um times p/4, wherever sign-off or the cells put
the current. At p = 10.8 um the worst point sees 3.56 ohm. The measured drop of 21.4 mV at TT at
``u_part1``, whose centre column sees 3.12 ohm of lateral M6 (2.36 um equivalent), sets the scale.
The top's limit of 2.0% is 14 mV at TT, of which the queue SRAM's node already took 12.6 mV
at the workload's power, through the strip's grid. The partitions' share must therefore fall well under 14 mV.

With two more straps of each net between every pair over the partitions, p = 3.6 um and the worst
point sees 0.9 um equivalent, 38% of ``u_part1``'s present figure, which puts the lateral M6 drop
under 8 mV at TT. The new straps are 0.544 um wide, as the block's, so that each crossing takes the
grid's via of 3 by 7 V6 cuts (0.39 ohm at 8.2 ohm a cut). They start 1.5 um above each partition's
lower edge, clear of the wires that come up to its pins, and end with the block's straps at the top.
No signal wire of the top runs on M7 over a partition there, so no net is rerouted. The straps are
supply pins of the block, so the chip's M8 straps cross them as they cross the others, and the
feed-point model stays as the integration notes give it, with more points.

The grid stage (``flow/grid_straps.tcl``) adds 151 straps and 5,738 via arrays. At full load the
top then drops 1.87% at TT, worst at the queue SRAM's node (13.1 mV on VDD), and the partitions'
nodes at most 11.3 mV. The partitions' M6 is no longer the limit. The queue SRAM's node leaves
0.13% to the limit, and at SS, whose supply is 10% lower, it reads 2.26% (for the record).

Decap
-----

At full load the droop in one core cycle, with the placed decap, the quiet gates and the grid
counted (``scripts/decap_need.py``, TT), is 436.6 mV in the partition, against 35 mV, and the
partition would need 1,825 pF more. On release 1.3's top it was 540 mV with the NCOs spread. Filling
every run of filler sites that holds a decap cell would add 29.7 pF in the partition and 69.3 pF at
the top. The grid stage does this at the top with 27,746 decap cells, 116.3 pF placed in all, and the
top's droop at full load falls to 411.7 mV, with 2,699 pF still wanted. The partition keeps
release 1.3's layout, because 1.6% of its need would not justify a new layout. The rest, about
10 nF for the block, must come from the chip, and the integration notes give it.

Extraction correlation
----------------------

The flow's own extraction read long buffered top wires up to 25 ps faster than sign-off's. The
router's extractor spreads each segment's coupling capacitance along the wire, where sign-off's
extractor puts it on one end node, and no setting of the router changes that. Its closest setting
came within 1.7 ps at the partition but 12.5 ps at the top. The open extractor that sign-off runs,
with the platform's via resistances, gives sign-off's slack at every one of the worst 200 endpoints
of both levels. The stages of release 1.4 extract with it, and the stages of earlier releases keep
their own extraction so that they rebuild as released. ``make extraction-correlation`` gives the
table.
