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
link carries seven tones at half of full scale. The DAC's full scale is the sum of four carriers at
full scale, so eight carriers at 6 dB of back-off each reach it together, and this is the highest
level at which no overrange can come (chapter *Datapath*). The monitor runs with both thresholds
at the DAC's full scale, and the capture ring is armed, so it writes every sample. The model gives
no sample at full scale and no overrange flag, and the bench compares all 6,149 DAC samples at both
levels. Two windows of the same run are measured:

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - window
     - from
     - to
     - state
   * - ``full_load``
     - 21.8 us
     - 23.9 us
     - every gain at its top from 21.42 us, the compared samples end at 24.19 us
   * - ``full_load_ramp``
     - 20.1 us
     - 21.4 us
     - the eight carriers added at 20.04 us and ramping together, with the gain broadcast changing
       on every tick; the zone changes at 20.73 us
   * - ``workload_compared``
     - 20.98 us
     - 24.79 us
     - the sign-off workload's compared samples alone, without its configuration

Power at TT, in mW, from sign-off's power check on release 1.3's layouts. The top counts each
partition with its own run of the same window and each SRAM with 3 mW on its typical-only model,
so the top's figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - state
     - partition
     - top
   * - full load, steady
     - 71.66
     - 390.69
   * - full load, all carriers ramping
     - 70.68
     - 385.86
   * - workload, compared window
     - 69.66
     - 382.53
   * - half carriers
     - 36.40
     - 247.61
   * - workload, whole run
     - 15.31
     - 143.95
   * - all dropped
     - 2.05
     - 86.06

The steady full load is the peak. A ramp lowers the gains of all carriers for its whole length, and
the products then switch fewer bits, which outweighs the gain broadcast and the zone change (1.4%
less at the partition). The workload's compared window holds drops, rests and gaps. No state of
normal operation holds more carriers live or a higher gain, and the configuration port, which is
idle at full load, switches at half the core rate on a few registers.

Current by region
-----------------

At full load and TT each carrier lane of a partition draws 34.9 mW (49.8 mA at 0.7 V), and the rest
of the partition 1.9 mW, so a partition draws 102.4 mA. The top's own cells draw 52.3 mW (74.7 mA)
and its seven SRAMs 21 mW (30 mA) at sign-off's figure. At FF a partition draws 94.6 mW at 0.77 V
(122.9 mA).

Static drop
-----------

The partition's grid is judged on its own pins, and its drop at full load is 0.23% at TT against its
limit of 1.0%. The top's drop at full load was 3.15% at TT on release 1.3's layout, against 2.0%,
worst at ``u_part1``. Sign-off connects the current of each partition to the partition's M6 supply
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

Decap
-----

At full load the droop in one core cycle, with the placed decap, the quiet gates and the grid
counted (``scripts/decap_need.py``, TT), is 435.8 mV in the partition and 540.4 mV at the top,
against 35 mV. The partition would need 1,822 pF more and the top 2,667 pF. Filling every run of
filler sites that holds a decap cell would add 29.7 pF in the partition and 69.3 pF at the top. The
grid stage does this at the top. The partition keeps release 1.3's layout, because the 1.6% of its
need would not justify a new layout of the partition. The rest must come from the chip, and the
integration notes give it.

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
