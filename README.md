# Sardana-DUC

Sardana-DUC is a digital upconverter for an RF-sampling transceiver, on ASAP7 at 1474.56 MHz. It
takes carriers from four JESD204C transport links, interpolates each by 12, mixes it with its own
32-bit NCO, ramps its gain and sums the carriers. A complex equalizer corrects the DAC's sinc
roll-off for the selected Nyquist zone, and one complex sample leaves for the DAC every core cycle.
Timestamped events add and drop carriers and change the zone against a SYSREF-aligned time counter.
The block is built as four hardened partitions (`duc_partition`) under a top (`sardana_duc`) that
holds the scheduler, ramp players, equalizer, overrange monitor, capture and AXI4-Lite control, with
seven SRAMs. This build has two carriers a partition (`CARRIERS` = 2, carriers 0, 1, 4, 5, 8, 9, 12
and 13), the value that the sizing rule gives ([runs/first_synthesis.rst](runs/first_synthesis.rst)).

![the routed top: four partitions above the top's strip, SRAMs at the strip's ends](runs/pictures/sardana_duc_routed.png)

**Status.** Release 1.7 is release 1.6 with the west `core_clk` feed of the top's clock trunk laid
again ([runs/trunk_eco_1_7.rst](runs/trunk_eco_1_7.rst)). Sign-off, holding the SDC's clock limit,
found release 1.6's west branch buffer input at 62.02 ps at SS against 60 ps, in both modes
(`sardana_duc_reset:electrical:slew/func/SS`, `.../shift/SS`, and the same for
`sardana_duc_reset_ss`); the project's clock slew check had read 57.0 ps on the flow's own
extraction and now reads the open extractor's parasitics, which give sign-off's 62.0 ps. The
feed, routed in eight M6 and M7 pieces with twelve vias through the top's logic, is now one M6
run and one M7 run like the east feed; 12 nets beside it are routed again, and three cells on the
paths that this slowed take their SLVT flavour in place. No cell is added, removed or moved. The
branch buffer sees 58.4 ps at SS, the top's worst clock pin is 58.8 ps (a leg buffer), and the
west partitions' clock pins move 4.1 ps nearer the east ones. Figures of release 1.7 come from
runs in a build folder rebuilt from empty, on the layout of commit 32ad9e6: **SIGNOFF PASS** (30
checks) for release 1.7's top at full load at TT (S3) and at SS (S4), setup +7.546 ps and hold
+12.748 ps, 394.62 mW and 335.64 mW, static drop 1.562% / 1.610% at TT and 1.635% / 1.643% at SS;
**SIGNOFF PASS** for the partition at TT and SS (S1, S2); power of every mode as release 1.6's
(`power-1.7`); the project's checks of the top pass. The setup slack is 0.3 ps below release
1.6's +7.807 ps (*Open*). This sign-off command does not apply the SDC's clock limit in its
electrical check; the project's clock slew check stands in for it.

Release 1.6 is release 1.5 with three faults of the top around a core reset alone
mended ([doc/reset_eco.rst](doc/reset_eco.rst), [runs/reset_eco_1_6.rst](runs/reset_eco_1_6.rst)):
`QUEUE_LEVEL` reads 0 until the queue's clear after a core reset is acknowledged, an access that a
core reset cuts is answered SLVERR so that OKAY always means carried out, and the `cfg_clk`
divider takes the core reset's registered copy instead of the synchronizer's output, whose fall is
asynchronous. The RTL change is `eco/reset_rtl.patch`, wired on release 1.5's routed top from
release 1.1's spare cells: no cell is added, removed or moved, 72 nets are routed again on M2 to
M4, and V7 to M9 are unchanged. The partition is release 1.3's. Figures of release 1.6 come from
runs in a build folder rebuilt from empty, the top's on the layout of commit 189b101: **SIGNOFF PASS** for the partition at
full load at TT and SS (S1, S2), and **SIGNOFF PASS** (30 checks) for release 1.6's top at full
load at TT (S3): setup +7.807 ps and hold +12.748 ps (release 1.5: +7.752, +12.748), 394.62 mW,
static drop 1.562% / 1.610%, and at SS (S4), 30 checks, the same slack, 335.64 mW and drop 1.635% /
1.643% (release 1.5: 1.64% / 1.64%). The project's checks of the top passed, the equivalence of
its final netlist to the patched RTL among them, with the clock slew check then on the flow's own
extraction. A release run from a fresh clone of commit
65cc0a1 (`make signoff SIGNOFF_FLAGS=--release`, 2 h 34 min) rebuilt every release byte for byte and
gave SIGNOFF PASS at both levels and corners with the same figures, but exited 2: the shift checks'
power runs of release 1.5's top had lost their design file. With that mended (355f544) and the
shift checks run in turn (bc51b53), they passed in the same build, open under `shift_drop_bound`
as before ([runs/reset_eco_1_6.rst](runs/reset_eco_1_6.rst), *Release run*). Under the SDC's
clock limit release 1.6's top misses at `core_clk_west_buffer/A` (*Known issues* below), which
release 1.7 mends.

Release 1.5 (commit 5f8b982) signed off the static drop at full load at SS as well as TT with five
M7 straps over the queue SRAM ([doc/slow_corner.rst](doc/slow_corner.rst),
[runs/ir_ss_1_5.rst](runs/ir_ss_1_5.rst)); its release run from a fresh clone into an empty build
folder ended with `make signoff SIGNOFF_FLAGS=--release` exiting 0. Scan shift draws 10.28 mW in a
partition and 79.13 mW in the block at SS (the project's figure, estimate), and its drop is 0.035%
and 0.74% at worst. Under the top's straps the partition's worst setup slack falls from +8.51 to
+7.78 ps in the project's timing. `make` still rebuilds releases 1.1 to 1.5 byte for byte as the
starts of the later stages.

**RTL freeze.** The RTL in `rtl/` is frozen at commit bf4ffa1, and releases 1.2 to 1.7 change it
only through `eco/rtl.patch` and, from release 1.6, `eco/reset_rtl.patch` applied after it. The block outline is **451.264 um x 225.780 um** (101,886 um2, 2:1, long
side south), with four partitions of 102.816 um x 165.780 um, the same as in release 1.0.

## Targets and results

Figures are sign-off's where the run column names it, from release 1.7's runs (S1 to S4,
`runs/trunk_eco_1_7.rst`), release 1.6's runs (S1 to S4, `runs/reset_eco_1_6.rst`), release 1.5's record runs (S3 to S5, `runs/ir_ss_1_5.rst`), release
1.4's (S1 and S2, `runs/full_load_1_4.rst`) or release 1.3's (L3 and L4, `runs/power_1_3.rst`)
where the row says so. Neither the swaps of 1.3 nor the grid stage of 1.4 changes the clock
network. The clock reports of release 1.3 equal release 1.2's line for line, and release 1.4's
differ from them by at most 0.1 ps, so the clock rows hold for all three. Release 1.6's differ
from release 1.5's by at most 0.2 ps. Release 1.7 brings the west partitions' clock 4.1 ps
earlier, and the rows name its figures where they differ.

| target (specification) | limit | measured | run |
|---|---|---|---|
| DAC samples equal to the model's, per core cycle | at least 1.0 | 1.0 | bench `+test=workload` |
| event to every carrier's gain register | at most 8 cycles | 4 cycles | bench `r1_same_timestamp` |
| sample on `dac_i`/`dac_q` to `dac_ovr` | at most 6 cycles | 5 cycles | bench `overrange_capture` |
| images below the carrier | at least 80 dB | 84.6 dB | `python3 model/quality.py` |
| passband ripple over +/-49.152 MHz | at most 0.05 dB | 0.001 dB | `python3 model/quality.py` |
| NCO spurs | at least 90 dBc | 101.0 dBc | `python3 model/quality.py` |
| partition setup and hold, SS and FF, both modes | 0 ps or more, and no worse than release 1.3 (+10.8, +8.6 ps) | +10.8 ps, +8.6 ps (release 1.3's layout) | partition sign-off (S1, S3) |
| top setup and hold, SS and FF, both modes | 0 ps or more | release 1.7: +7.546 ps, +12.748 ps (release 1.6: +7.807, +12.748; release 1.5: +7.752, +12.748; release 1.4: +7.723, +12.748) | top sign-off (release 1.7's S3, S4; release 1.6's S3, S4) |
| flat setup and hold between registers across the levels | 0 ps or more, and no worse than the release before | release 1.7: +7.5 ps, +11.5 ps, 0.3 ps of setup below release 1.6's +7.8 (*Open*); release 1.4: +7.7, +11.5; on the open extractor's parasitics, which equal sign-off's; 1.3 the same, 1.2: +7.6, +11.5 | `make trunk-eco-flat-timing`, `reset-eco-flat-timing`, `grid-flat-timing`, `leak-flat-timing`, `leak-flat-timing-start` |
| core_clk insertion to partition flops | at most 646 ps | 405.5 to 413.1 ps (release 1.7; release 1.6: 405.5 to 417.5) | `make trunk-eco-clock-report`, `leak-clock-report` |
| core_clk insertion at the top | at most 380 ps | 374.5 ps (release 1.7; 1.3 to 1.6: 373.8) | `make trunk-eco-clock-report`, `leak-clock-report` |
| core_clk skew within a partition | at most 60 ps | 42.9 ps alone, 45.2 ps at the top | clock reports |
| core_clk skew within the top | at most 60 ps | 49.8 ps (releases 1.6 and 1.7: 49.7) | `make leak-clock-report`, `trunk-eco-clock-report` |
| core_clk skew between any two core flops | at most 120 ps | 108.6 ps (release 1.7; 1.3 to 1.6: 113.5) | `make trunk-eco-clock-report`, `leak-clock-report` |
| cfg_clk insertion at the top / in a partition | at most 450 / 765 ps | 439.1 / 519.4 ps (release 1.7; 1.5 and 1.6: 438.4 / 519.4) | `make trunk-eco-clock-report`, `leak-clock-report` |
| clock slew at every clock-tree pin, SS and FF, both modes | at most 60 ps | 51.0 ps partition, 58.8 ps top (release 1.7, on the open extractor's parasitics; the tops of releases 1.2 to 1.6: 62.0 ps at `core_clk_west_buffer/A`, a miss) | `make trunk-eco-clock-slew`, `eco-clock-slew-listed`, `reset-eco-clock-slew` |
| partition flops behind a carrier gate | at least 90% | 96.1% | `make leak-gating-share` |
| SLVT share of cells | at most 35%, and release 1.3 no higher than 1.2 (17.8%, 21.5%) | 7.3% partition, 7.4% top (release 1.7: 6,013 of 81,001 cells; 1.6: 6,010) | `make trunk-eco-slvt-share`, `leak-slvt-share` |
| leakage at SS, full workload | release 1.3 at least 30% below 1.2 at each level | partition 1.551 to 0.971 mW (-37.4%), top 2.898 to 1.959 mW (-32.4%, SRAMs an estimate) | power runs, `runs/power_1_3.rst` |
| power at TT, full workload | release 1.3 no higher than 1.2 within 1% | partition 15.66 to 15.31 mW, top 145.69 to 143.95 mW (estimate) | sign-off power and goals |
| planning power, full load (releases 1.4 to 1.7) | the highest state of normal operation | partition 71.75 / 59.32 / 94.77 mW, block 394.62 / 335.64 / 504.16 mW at TT / SS / FF (releases 1.6 and 1.7, estimate; release 1.5: 394.61 / 335.63 / 504.15) | `make power-1.7` (P1 of `runs/trunk_eco_1_7.rst`), sign-off power |
| dropped carrier's gated region, dynamic power | at most 5% of the live region's | 0.42% (release 1.3), 0.41% (release 1.2) | `make power-gated-duc_partition_leak` |
| partition utilization (decap and fill left out) | 68% routed (67.5 to 68.5%) | 67.86% | `make leak-check-floorplan` |
| block outline | 2:1, long side south, at most 102,950 um2 | 451.264 x 225.780 um, 101,886 um2, as release 1.0 | `make leak-check-floorplan`, sign-off goals |
| top channels | at most 12 um | 4.92 to 10.08 um | `make leak-check-floorplan` |
| routing layers | partition M1-M6, top M1-M7 | as required, 0 router markers | sign-off routing |
| static IR drop at full load, SS | 1.0% partition, 2.0% top (3% in all) | 0.23% / 0.22% partition (S3); 1.64% / 1.64% top (S5; releases 1.6 and 1.7, S4: 1.635% / 1.643%; release 1.4: 2.27% / 2.17% at the queue SRAM's node, run B1); estimate, typical-only SRAM model | sign-off ir (release 1.5's S3, S5; S4 of releases 1.6 and 1.7) |
| static IR drop at full load, TT and FF | 1.0% partition, 2.0% top | TT: 0.23% partition, 1.56% / 1.61% top (release 1.5's S1, S4; S3 of releases 1.6 and 1.7: 1.562% / 1.610%); FF: 0.25% partition, 1.70% / 1.76% top (power runs of releases 1.5 to 1.7) | sign-off ir, `make power-1.5`, `power-1.6`, `power-1.7` |
| static IR drop in scan shift, SS and TT | 1.0% partition, 2.0% top | 0.035% partition, 0.74% top at worst (SS) (project's grid analysis); full load bounds it at every top node but not in the partition's ingest band (`shift_drop_bound`) | `make shift-ir`, `shift-drop` |
| strip stage of release 1.5 | no cell moved, no signal net rerouted, slack of release 1.4 held to 0.1 ps | 0 moved, 87,054 nets unchanged, netlist identical; 5 M7 straps, 33 V6 arrays; setup +7.752 ps and hold +12.748 ps at sign-off (1.4: +7.723, +12.748); ten compared endpoints lose 0.11 to 0.25 ps (`strip_endpoint_loss`) | sign-off frozen and goals, `make strip-checks` |
| partitions under the top's M7 straps | 0 ps or more | worst partition setup +8.51 to +7.78 ps, no endpoint below zero, flat +7.7 / +11.5 ps as release 1.4 | `make context-timing`, `context-flat-timing` |
| decap | droop of one cycle within 35 mV, as derived in the specification | not met at full load: 436.6 mV partition, 411.7 mV top, counting 43.4 / 116.3 pF of placed decap, the quiet gates and the grid; the chip must provide about 10 nF | `scripts/decap_need.py`, `signoff/pending` |
| ECO of release 1.2 | metal-only, on release 1.1's spares | 0 cells added or moved, 19 nets rerouted, V4 to M9 unchanged | ECO sign-off, frozen and goals |
| ECO of release 1.7 | the west `core_clk` feed within the clock slew limit, no cell added, removed or moved | 0, 0, 0; 13 nets rerouted on M2 to M7 (the feed and 12 in its way), 3 cells swapped to SLVT in place, V7 to M9 unchanged; the top's LEF equals release 1.6's | sign-off frozen and goals (S3, S4), `make trunk-eco-wires`, `trunk-eco-netlist`, `trunk-eco-xor`, `trunk-eco-handoff` |
| ECO of release 1.6 | metal-only, on release 1.1's spares | 0 cells added, removed or moved, 72 nets rerouted on M2 to M4, V7 to M9 unchanged; nine of the nets lose wires on M5 to M7; the top's LEF equals release 1.5's | sign-off frozen and goals (S3, S4), `make reset-eco-wires`, `reset-eco-xor`, `reset-eco-handoff` |
| asynchronously cleared registers | their outputs reach synchronizer stages and one registered copy only | synthesized netlists: release 1.6's top and the partition pass; release 1.5's top fails (57 registers) | `make check-reset-crossing`, `check-reset-crossing-1.5` |
| access cut by a core reset alone | answered OKAY only when carried out | release 1.6's RTL: 132 points over five writes pass, and the bench's ramp and capture sweeps; release 1.5's fails (OKAY not carried out at +0 to +2) | `make check-core-reset-sweep`, `check-core-reset-sweep-1.5`, bench `r2_axi_core_reset` |
| recovery of release 1.3 | no cell added, removed or moved, no net rerouted, every metal and via layer unchanged | 0, 0, 0, 0; 19,750 and 18,932 cells resized; GDS differs on 97/0 and 98/0 only | sign-off frozen and goals, `make leak-xor` |
| grid stage of release 1.4 | no cell moved, no signal net rerouted | 0 moved, no signal net rerouted, netlist byte-identical; 151 M7 straps, 5,738 V6 arrays, 27,746 decap cells in place of filler; GDS differs on M7, V6 and the decap's cell layers only | sign-off frozen and goals, `make grid-netlist`, `grid-xor` |
| hand-off abstracts | the partition's unchanged | the partition's LEF equals release 1.2's; the top's gains the new M7 straps as supply pins (releases 1.4 and 1.5) | `make leak-handoff`, `grid-handoff`, `strip-handoff` |
| flow's extraction against sign-off's | within 2 ps at each of the worst 200 endpoints | 0.00 ps at both levels, setup at SS and hold at FF, with the open extractor that release 1.4's stages use (the flow's own: up to 25.2 ps) | `make extraction-correlation` |
| equivalence of the routed netlists to the RTL | proved | partition to the RTL, release 1.6's top to its patched RTL | sign-off equiv and rtl, `make leak-equiv`, `reset-eco-equiv` |
| bench coverage | 90% of lines and branches | 99.8% / 97.0% partition, 99.7% / 98.5% top | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30 (2 more proved equivalent) and 17 of 20 partition, 28 of 30 and 17 of 20 top | sign-off mutants |
| no control output unknown after reset (four-state) | none | release 1.6's patched RTL and netlists pass, as do releases 1.2 and 1.3; release 1.1's netlists failed | `make reset-eco-reset-xprop-rtl`, `reset-eco-reset-xprop`, `leak-reset-xprop` |

## Power by operating mode

Sign-off's power check on the final layouts, in mW with leakage in parentheses
([runs/trunk_eco_1_7.rst](runs/trunk_eco_1_7.rst), [runs/reset_eco_1_6.rst](runs/reset_eco_1_6.rst), [runs/ir_ss_1_5.rst](runs/ir_ss_1_5.rst), [runs/full_load_1_4.rst](runs/full_load_1_4.rst),
[runs/power_1_3.rst](runs/power_1_3.rst)). The
block's figures include its four partitions and count each SRAM with its typical-only model and
sign-off's added 3 mW, so they are estimates. The partitions of releases 1.4 and 1.5 are release 1.3's, and release 1.5's block draws what
release 1.4's does (every mode and corner to the hundredth of a mW). Full load
has every built carrier live at its top gain with its NCO near a band edge; the full workload is
the sign-off workload over its whole run; half carriers (0, 4, 8 and 12 live) and all dropped are
steady states.

| mode | corner | block 1.2 | block 1.3 | block 1.4 | block 1.6 and 1.7 | partition 1.2 | partition 1.3 to 1.7 |
|---|---|---|---|---|---|---|---|
| full load | TT | | 390.69 (1.03), NCOs spread | 394.61 (1.02) | 394.62 (1.02) | | 71.75 (0.09) |
| full load | SS | | 332.41 (1.84), NCOs spread | 335.63 (1.82) | 335.64 (1.82) | | 59.32 (0.72) |
| full load | FF | | 498.95 (0.98), NCOs spread | 504.15 (0.98) | 504.16 (0.98) | | 94.77 (0.06) |
| full workload | TT | 145.69 (1.20) | 143.95 (1.04) | 143.95 (1.04) | 143.96 (1.04) | 15.66 (0.22) | 15.31 (0.13) |
| full workload | SS | 136.56 (2.90) | 131.24 (1.96) | 131.24 (1.96) | 131.24 (1.96) | 14.35 (1.55) | 13.34 (0.97) |
| half carriers | TT | 251.89 (1.17) | 247.61 (1.03) | 247.61 (1.03) | 247.62 (1.03) | 37.20 (0.20) | 36.40 (0.12) |
| half carriers | SS | 225.69 (2.71) | 216.03 (1.86) | 216.03 (1.86) | 216.03 / 216.04 (1.86) | 32.35 (1.44) | 30.56 (0.91) |
| all dropped | TT | 86.67 (1.23) | 86.06 (1.06) | 86.06 (1.06) | 86.06 (1.06) | 2.16 (0.25) | 2.05 (0.15) |
| all dropped | SS | 88.43 (3.12) | 84.63 (2.06) | 84.63 (2.06) | 84.64 (2.06) | 3.33 (1.79) | 2.65 (1.11) |

Release 1.3's block at full load was measured with the NCOs spread (`full_load`), which draws
1.0% less than the full load of release 1.4. Release 1.6's block (`make power-1.6` at commit
65cc0a1, P1 of `runs/reset_eco_1_6.rst`) draws within 0.01 mW of release 1.5's in every mode and
corner, and its full load equals its sign-off's (S3, S4). Release 1.7's (`make power-1.7`, P1 of
`runs/trunk_eco_1_7.rst`) draws what release 1.6's does, to 0.01 mW, with the same static drop.

The block's leakage is that of the top's own cells and SRAMs; each partition adds its own. A
dropped carrier's gated region draws 0.42% of a live one's dynamic power.

Run records: [runs/index.rst](runs/index.rst), with release 1.7 in `runs/trunk_eco_1_7.rst`, release 1.6 in `runs/reset_eco_1_6.rst`, release 1.5 in `runs/ir_ss_1_5.rst`, release 1.4 and the full load in
`runs/full_load_1_4.rst`, release 1.3 and the power of each operating mode in `runs/power_1_3.rst`, release 1.2 in `runs/eco_1_2.rst`, release
1.1 in `runs/release_1_1.rst` and its clock regions in `runs/clock_regions_1_1.rst`, release 1.0's
closure in `runs/closure.rst`, and the flat timing and equivalence runs in `runs/flat_timing.rst`
and `runs/equivalence.rst`.

## Layout of the repository

| directory | holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the SRAM models |
| `eco/` | release 1.2's patches to copies of `rtl/` and `tb/`, and the spare flops' registers |
| `tb/` | the self-checking testbench and the reset and scan simulations |
| `model/` | the bit-exact reference model, the filter design and the coefficient generator |
| `tests/cases/` | bench scenarios written by `model/make_cases.py` |
| `constraints/` | SDC for each level and mode (`func`, `shift`), in ps and fF |
| `flow/` | the layout stages and the ECO stages, in OpenROAD Tcl |
| `scripts/` | the project's own checks (floorplan, clocks, gating, SLVT, scan chains, flow gate, LEF comparison) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `signoff/`, `designs/` | the sign-off configuration of each level, the locked limits and `pending` |
| `doc/` | specification, interface, integration notes, design review ([doc/index.rst](doc/index.rst)) |
| `runs/` | the run table, run records and layout pictures |

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It compares the locked limits, runs the model's self-test, the testbench with its coverage and
mutants on the partition's RTL and on release 1.6's patched top, both levels of release 1.1 through
detailed routing and the ECO of release 1.2 on the routed top, each held to the flow gate (router
markers, wiring, antennas and slack unless `signoff/pending` lists them), the equivalence proofs of
the partition's and the ECO's routed netlists, the sign-off command's early checks on each placed
level, the floorplan checks, the four-state reset check on the patched RTL and the ECO's netlists,
the scan shift checks, the proofs, the clock slew of the partition and, as its listed miss, of the
ECO's top (`make eco-clock-slew-listed`), and the reset crossing check on releases 1.6 and 1.5 and
its cases. CI does not run release 1.3's recovery, the
grid and strip stages of releases 1.4 and 1.5 or the ECOs of releases 1.6 and 1.7: the sign-off extractions, swap stages
and views add about 40 minutes to the 32 that CI already takes, so `make signoff` alone runs them.
The full-load bench runs in no CI job either; through sign-off's power check it takes 15 to 25
minutes a level.

| target | does |
|---|---|
| `make final-LEVEL gds-LEVEL` | a level to its routed, filled database and GDS |
| `make views-LEVEL`, `make handoff` | the hand-off views of a level or of both: GDS, LEF, Liberty at SS, TT and FF (each corner in a session of its own), netlist, SPEF and both SDCs |
| `make signoff-LEVEL` | the sign-off command on a level, the partition first |
| `make signoff` | both levels of release 1.1 rebuilt to GDS, the ECO of release 1.2 applied to the top, release 1.3's recovery at both levels, release 1.4's grid stage, release 1.5's strip stage and the ECOs of releases 1.6 and 1.7 on the top, then, five jobs at a time, sign-off at full load at TT and SS of the recovered partition and release 1.7's top, the project's own checks on them (the clock slew check on what ships only), the extraction correlation, the context timing, the shift checks and the power of each operating mode on release 1.7's top (`power-1.7`) |
| `make trunk-eco`, `trunk-eco-checks`, `trunk-eco-handoff`, `trunk-eco-picture` | release 1.7's ECO on release 1.6's top (the west `core_clk` feed laid again, the nets in its way routed again, two flavour swaps) with its GDS and parasitics, its project checks (clock reports and slew, SLVT share, floorplan, flat timing, netlist against release 1.6's with the swaps, signal wires, layer XOR), its views with the LEF compared with release 1.6's, and the picture with the new feed marked |
| `make eco-clock-slew-listed` | the clock slew check on release 1.2's top, which must fail at `core_clk_west_buffer/A` alone (the listed miss of releases 1.2 to 1.6) |
| `make reset-eco`, `reset-eco-checks`, `reset-eco-handoff`, `reset-eco-picture` | release 1.6's ECO on the strip stage's top with its GDS and parasitics, its project checks (clock reports and slew, SLVT share, floorplan, flat timing, equivalence, scan shift, four-state reset on netlists and RTL, signal wires, layer XOR, reset crossing), its views with the LEF compared with release 1.5's, and the picture with the used spares marked |
| `make check-reset-crossing`, `check-reset-crossing-1.5`, `check-reset-crossing-cases` | the reset crossing check on both levels of release 1.6, on release 1.5's top (which must fail) and on its hand-written cases |
| `make check-core-reset-sweep`, `check-core-reset-sweep-1.5` | a core reset swept over every core edge of a cut `STATUS`, `CONTROL`, `CAPTURE_CONTROL`, `QUEUE_HI` and ramp write on release 1.6's RTL, and on release 1.5's, which must fail |
| `make strip`, `strip-checks`, `strip-handoff`, `strip-picture` | release 1.5's strip stage on the grid stage's top with its GDS and parasitics, its project checks (netlist identity, signal wires, feed list, floorplan, clock reports and slew, flat timing, layer XOR, endpoint comparison), its views, and the picture of the straps |
| `make shift-power`, `shift-drop`, `shift-ir` | scan shift power of both levels at SS and TT from a shift simulation, and its drop against full load tile by tile and node by node on the grid |
| `make context-extraction`, `context-timing`, `context-flat-timing` | each partition instance extracted with the top's M7 above it, timed at SS and FF in both modes against its own extraction, and flat timing on those extractions |
| `make grid`, `grid-checks`, `grid-handoff`, `grid-picture` | release 1.4's grid stage on the recovered top with its GDS and parasitics, its project checks (netlist identity, feed list, floorplan, clock reports and slew, flat timing, layer XOR), its views, and the picture of the straps |
| `make extraction-correlation` | the worst 200 endpoints of each level on sign-off's extraction, the flow's, the router's closest setting and the open extractor's |
| `make leak`, `leak-handoff`, `leak-checks` | release 1.3's recovery of both levels with GDS, its views with both LEFs compared with release 1.2's, and the project's checks on both recovered levels, the layer XOR included |
| `make power-1.2`, `power-1.3`, `power-1.4`, `power-1.5`, `power-1.6`, `power-1.7`, `power-variants-1.5`, `power-review` | sign-off's power of both levels in each operating mode at TT and SS, and from release 1.3 on at full load (TT, SS, FF) with the static drop, with region tables and the dropped region's bound; the review's variants of the full load |
| `make eco`, `eco-gds`, `eco-handoff` | release 1.2's ECO on the routed top, its GDS, and its views with the LEF compared with release 1.1's |
| `make eco-checks`, `check-formal-eco`, `eco-picture` | the project's checks on the ECO's top, the proofs on the patched RTL, the picture with the used spares marked |
| `make clock-report-LEVEL`, `gating-share-LEVEL`, `slvt-share-LEVEL` | insertion and skew by region in both modes, clock-gating share, SLVT share |
| `make clock-slew-LEVEL` | the slew at every clock-tree pin of the final layout, SS and FF, both modes, against the SDC's limit, on the open extractor's parasitics |
| `make check-formal` | the proofs on the carrier gates and the ramp restart (`formal/`) |
| `make flat-timing` | both levels' routed netlists and parasitics timed together, SS and FF, both modes |
| `make equiv` | each level's routed netlist proved equal to its RTL |
| `make check-floorplan`, `check-scan-shift`, `check-reset-xprop` | the routed floorplan and chain check, the scan flush, the four-state reset simulation |
| `make routed-picture-LEVEL` | the layout picture of a routed level |

The stage targets are listed in [tools/README.rst](tools/README.rst).

The project needs the machine's sign-off command `signoff` (only its SIGNOFF PASS counts as signed
off), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD, Verilator, KLayout, SymbiYosys (the proofs of `formal/`) and Python 3 with NumPy.
`build/` is the build folder; it may be a link to a cache folder. The SDCs limit the clock-path
slew to 60 ps. Sign-off's clocks check holds clock pins to that at the typical corner, and
`make clock-slew-LEVEL` measures every clock-tree pin of the final layout at SS and FF.

## Closed and open

Closed: the specification, interface, integration notes and review tables; the model and
coefficients; the whole RTL at two carriers, frozen, with release 1.2's patch; the testbench with
its coverage and mutants at both levels; constraints for both modes with a clock slew limit; scan
at both levels; decap at both levels and spare cells at the top; both levels routed on the 1.0
footprint and streamed to GDS with their hand-off views; release 1.2's ECO on the spares; release
1.3's leakage recovery at both levels with its own sign-off, views, layer XOR and checks; the
power of each operating mode at TT and SS on releases 1.2 to 1.7 with the dropped region's bound;
release 1.4's full load with its review variants and the top's grid stage; release 1.5's static
drop signed off at full load at TT and SS at both levels, the strip stage with its checks, views
and picture, scan shift power with its drop on the grid, the partitions timed under the top's
straps, and flat timing on those extractions; the extraction correlation with the open extractor;
release 1.6's three core reset fixes in the top's RTL, wired from the spares with the project's
checks, views and picture, the reset crossing check and the core reset sweep; release 1.7's west
`core_clk` feed laid again within the clock slew limit, with its checks, views, picture and power;
the project's clock region, clock slew (on the open extractor's parasitics), gating, SLVT,
floorplan, scan shift, four-state reset, flat timing, equivalence and proof checks.

Releases 1.1 and 1.2 are still rebuilt as the recovery's start. CI routes release 1.1, applies
the ECO and runs the flow gate, the sign-off command's early checks and the floorplan check on
them; the recovery, the grid and strip stages, the ECOs of releases 1.6 and 1.7 and their checks
run in `make signoff` only.

Known issues, by the name that sign-off gives them with the SDC's limit on clock paths:

- `sardana_duc_reset:electrical:slew/func/SS`, `sardana_duc_reset:electrical:slew/shift/SS`,
  `sardana_duc_reset_ss:electrical:slew/func/SS` and `sardana_duc_reset_ss:electrical:slew/shift/SS`:
  release 1.6's top has 1 pin over, `core_clk_west_buffer/A` at 0.06202 ns against 0.06 ns. The
  tops of releases 1.2 to 1.5 have the same pin at 62.0 ps in the project's check (`make
  eco-clock-slew-listed`, `leak-clock-slew`, `grid-clock-slew`, `strip-clock-slew`,
  `reset-eco-clock-slew` fail). Release 1.7 (`sardana_duc_trunk`, `sardana_duc_trunk_ss`) meets the
  limit at 58.4 ps on that pin and 58.8 ps at its worst clock pin, and is what `make signoff` signs
  off ([runs/trunk_eco_1_7.rst](runs/trunk_eco_1_7.rst)).

Open:

- release 1.7's worst setup at SS is +7.5 ps against release 1.6's +7.807 ps, the flat timing's
  +7.5 against +7.8 between registers, so it misses the rule that a release be no worse than the
  one before by 0.3 ps: `net7331`, which had to leave its tracks beside the new feed, adds 5 fF to
  the buffer of the equalizer's output bit 3, whose many branches into the overrange monitor have
  nearly equal delays; three flavour swaps on them won back 1.2 of the 1.5 ps lost
  ([runs/trunk_eco_1_7.rst](runs/trunk_eco_1_7.rst), W2 to W6);
- release 1.7's west feed keeps 1.6 ps to the clock slew limit at SS; the other trunk nets keep
  the tapered rule, and the clock reports still come from the flow's own extraction;
- release 1.7 has had no release run from a fresh clone; its figures come from runs in this
  session's build folder, rebuilt from empty;
- release 1.6's release run is not one uninterrupted `make signoff` with exit 0: the shift checks
  were made after two fixes in the same clone and build, and sign-off's lock check had no locked
  limits beside the clone (N/A there; `signoff lock` on a checkout of 65cc0a1 passes);
- the shift checks still read release 1.5's strip top, not release 1.7's, whose wiring differs in
  the 72 nets of release 1.6's ECO and the 13 of release 1.7's;
- the core reset sweep (`make check-core-reset-sweep`, `doc/checks.rst`) runs on the RTL without
  delays, with `s_axi_bready` and `s_axi_rready` held high; an arm that the core side took before
  the fall cannot be seen after it, and reads other than the locked bench's ramp and capture reads
  are not swept;
- a ramp read that a core reset cuts is answered SLVERR with the data of an earlier ramp access,
  as the interface states; only a cut capture read returns 0;
- scan shift's drop: full load bounds it at every node of the top but not in the partition's
  ingest band, where the FIFOs and their write-clock buffers run at the 200 MHz shift clock against
  their 122.88 MHz link clock; 6,386 to 6,714 nodes drop up to 0.08 mV more in shift than at full
  load, while shift's drop is 0.035% at worst against 1.0% (`shift_drop_bound` in
  `signoff/pending`); the shift with an alternating pattern, which toggles every flop every
  cycle, was not run;
- under the strip stage's straps ten of the top's compared endpoints lose 0.11 to 0.25 ps, while
  the worst slack of every mode, check and corner holds (`strip_endpoint_loss`);
- no grid run adds the top's drop under a partition to the partition's own drop; each level is
  signed off against its share of the 3%;
- the partition's views, its sign-off and the clock reports keep the partition's own extraction;
  the straps above cost its worst setup path up to 1.6 ps in the project's timing, which the
  integration notes' rule for metal above a partition bounds;
- decap: at full load the placed decap, the quiet gates and the grid keep a cycle's droop to
  436.6 mV in the partition and 411.7 mV at the top, against 35 mV; the free rows cannot hold the
  rest, and the chip must provide about 10 nF (`signoff/pending`, the integration notes'
  *Decoupling*); dynamic drop is not analysed;
- AXI4-Lite traffic during full load is not measured, since the locked bench writes its registers
  before the time base loads;
- the stages of releases 1.1 to 1.3 keep the router's own extraction, which reads long top wires
  up to 25 ps faster than sign-off's, so that they rebuild as released; those releases are closed
  on sign-off's extraction;
- release 1.4's record gave the power and drop of its top from runs on the grid stage in its
  variant with filler kept near clock wires; the released stage differs in decap and filler only,
  and release 1.5's run B1 measured it at SS (2.27%);
- survivor 12 of the top's mutants (a dropped lane's gate held open) stays a survivor. With the
  patched time base driving the ramp player, `make check-formal` and `check-formal-eco` show that
  it changes no port in normal operation, given that `TIME_LOAD` is not written while `ARMED`;
- the spare flops that releases 1.2 and 1.6 use, four in all, are on no scan chain. A single
  capture then no longer tests the ramp tick's compare (about 100 stuck-at faults), nor
  `command_cut` and the first stage of `u_cfg_core_sync`; no fault coverage was computed;
- the equalizer's register balance: its worst paths still run from its latest registers to its
  earliest (48 ps apart with OCV, 14 ps nominal, as in release 1.0), and evening the routed tree
  to 10 ps did not change that (`runs/release_1_1.rst`);
- the trunk nets' rule of double width is tapered to the default width by the router, since the
  width tables of M6 and M7 have no 0.064 um step; release 1.7 relaid the west core_clk feed only;
- the SRAMs have a typical view only, so the top's leakage at SS and every figure that times or
  powers an SRAM is an estimate.

The sign-off command's clocks check holds clock-pin slew at the typical corner to 60 ps on ASAP7
(`signoff help timing`); the project's own measurement (`make clock-slew-LEVEL`, `leak-clock-slew`)
adds the slow and fast corners and every pin of the tree.
