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

**Status.** Release 1.4 (commit 9ed0032) is release 1.3 signed off at full load, the block's
highest power in normal operation, with the top's supply grid mended for it
([doc/full_load.rst](doc/full_load.rst), [runs/full_load_1_4.rst](runs/full_load_1_4.rst)). At full
load, with every built carrier live at its top gain and its NCO near a band edge, a partition draws
71.75 mW and the block 394.61 mW at TT (estimate), against 15.31 and 143.95 mW for the sign-off
workload. On release 1.3's top the static drop at that power was 3.15%, against 2.0%, because the
partitions' current ran along their M6 pins to top straps 10.8 um apart. Release 1.4's grid stage
adds two more M7 straps of each net between every pair over the partitions, with their vias, and
decap in place of filler, on the routed top: no cell moves, no signal wire changes and the netlist
is release 1.3's. The top's drop is now 1.87% at TT and the partition's 0.23%. The partition ships
as release 1.3's layout. Sign-off's record runs at full load gave **SIGNOFF PASS** at the partition
(27 checks) and the grid stage's top (30 checks), runs S1 and S2, figures in `runs/signoff.csv` of 9ed0032.
The top's worst setup slack reads +7.723 ps against release 1.3's +7.725 ps: any supply shape that
the stage adds moves sign-off's extraction of two `core_clk` trunk nets by about 0.001 fF, which
the routes tried did not change (`runs/full_load_1_4.rst`).
Later commits change documents and the source of the extraction correlation's sign-off parasitics
(the same figures). No release run of 1.4 from a clean checkout has been made yet, so release 1.4 has no
`make signoff SIGNOFF_FLAGS=--release` figures (release 1.3's is in `runs/power_1_3.rst`). Release 1.3 (commit 6d4642e) is the previous release, and `make` still rebuilds it byte
for byte as the start of the grid stage.

**RTL freeze.** The RTL in `rtl/` is frozen at commit bf4ffa1, and releases 1.2 to 1.4 change it
only through `eco/rtl.patch`. The block outline is **451.264 um x 225.780 um** (101,886 um2, 2:1, long
side south), with four partitions of 102.816 um x 165.780 um, the same as in release 1.0.

## Targets and results

Figures are sign-off's where the run column names it, from release 1.4's record runs of the
partition and the grid stage's top (runs S1 and S2, `runs/full_load_1_4.rst`), or from release
1.3's (runs L3 and L4, `runs/power_1_3.rst`) where the row says so. Neither the swaps of 1.3 nor the
grid stage of 1.4 changes the clock network. The clock reports of release 1.3 equal release 1.2's
line for line, and release 1.4's differ from them by at most 0.1 ps, so the clock rows hold for
all three.

| target (specification) | limit | measured | run |
|---|---|---|---|
| DAC samples equal to the model's, per core cycle | at least 1.0 | 1.0 | bench `+test=workload` |
| event to every carrier's gain register | at most 8 cycles | 4 cycles | bench `r1_same_timestamp` |
| sample on `dac_i`/`dac_q` to `dac_ovr` | at most 6 cycles | 5 cycles | bench `overrange_capture` |
| images below the carrier | at least 80 dB | 84.6 dB | `python3 model/quality.py` |
| passband ripple over +/-49.152 MHz | at most 0.05 dB | 0.001 dB | `python3 model/quality.py` |
| NCO spurs | at least 90 dBc | 101.0 dBc | `python3 model/quality.py` |
| partition setup and hold, SS and FF, both modes | 0 ps or more, and release 1.4 no worse than 1.3 (+10.8, +8.6 ps) | +10.8 ps, +8.6 ps (the same layout) | partition sign-off (S1) |
| top setup and hold, SS and FF, both modes | 0 ps or more, and release 1.4 no worse than 1.3 (+7.7, +12.7 ps) | +7.723 ps, +12.748 ps (release 1.3: +7.725, +12.748; the 2 fs are named in the run record) | top sign-off (S2) |
| flat setup and hold between registers across the levels | 0 ps or more, and no worse than the release before | +7.7 ps, +11.5 ps (release 1.4, on the open extractor's parasitics, which equal sign-off's; 1.3 the same, 1.2: +7.6, +11.5) | `make grid-flat-timing`, `leak-flat-timing`, `leak-flat-timing-start` |
| core_clk insertion to partition flops | at most 646 ps | 405.4 to 417.5 ps | `make leak-clock-report` |
| core_clk insertion at the top | at most 380 ps | 373.8 ps | `make leak-clock-report` |
| core_clk skew within a partition | at most 60 ps | 42.9 ps alone, 45.2 ps at the top | clock reports |
| core_clk skew within the top | at most 60 ps | 49.8 ps | `make leak-clock-report` |
| core_clk skew between any two core flops | at most 120 ps | 113.5 ps | `make leak-clock-report` |
| cfg_clk insertion at the top / in a partition | at most 450 / 765 ps | 438.3 / 519.3 (shift) ps | `make leak-clock-report` |
| clock slew at every clock-tree pin, SS and FF, both modes | at most 60 ps | 52.5 ps partition, 57.0 ps top | `make leak-clock-slew` |
| partition flops behind a carrier gate | at least 90% | 96.1% | `make leak-gating-share` |
| SLVT share of cells | at most 35%, and release 1.3 no higher than 1.2 (17.8%, 21.5%) | 7.3% partition, 7.4% top | `make leak-slvt-share` |
| leakage at SS, full workload | release 1.3 at least 30% below 1.2 at each level | partition 1.551 to 0.971 mW (-37.4%), top 2.898 to 1.959 mW (-32.4%, SRAMs an estimate) | power runs, `runs/power_1_3.rst` |
| power at TT, full workload | release 1.3 no higher than 1.2 within 1% | partition 15.66 to 15.31 mW, top 145.69 to 143.95 mW (estimate) | sign-off power and goals |
| planning power, full load (release 1.4) | the highest state of normal operation | partition 71.75 / 59.32 / 94.77 mW, block 394.61 / 335.63 / 504.15 mW at TT / SS / FF (estimate) | `make power-1.4`, sign-off power (S1, S2) |
| dropped carrier's gated region, dynamic power | at most 5% of the live region's | 0.42% (release 1.3), 0.41% (release 1.2) | `make power-gated-duc_partition_leak` |
| partition utilization (decap and fill left out) | 68% routed (67.5 to 68.5%) | 67.86% | `make leak-check-floorplan` |
| block outline | 2:1, long side south, at most 102,950 um2 | 451.264 x 225.780 um, 101,886 um2, as release 1.0 | `make leak-check-floorplan`, sign-off goals |
| top channels | at most 12 um | 4.92 to 10.08 um | `make leak-check-floorplan` |
| routing layers | partition M1-M6, top M1-M7 | as required, 0 router markers | sign-off routing |
| static IR drop at full load (TT) | 1.0% partition, 2.0% top (3% in all) | 0.23% partition; 1.87% top at the queue SRAM's node (release 1.3's top: 3.15% at `u_part1`); estimate, typical-only SRAM model | sign-off ir (S1, S2) |
| decap | droop of one cycle within 35 mV, as derived in the specification | not met at full load: 436.6 mV partition, 411.7 mV top, counting 43.4 / 116.3 pF of placed decap, the quiet gates and the grid; the chip must provide about 10 nF | `scripts/decap_need.py`, `signoff/pending` |
| ECO of release 1.2 | metal-only, on release 1.1's spares | 0 cells added or moved, 19 nets rerouted, V4 to M9 unchanged | ECO sign-off, frozen and goals |
| recovery of release 1.3 | no cell added, removed or moved, no net rerouted, every metal and via layer unchanged | 0, 0, 0, 0; 19,750 and 18,932 cells resized; GDS differs on 97/0 and 98/0 only | sign-off frozen and goals, `make leak-xor` |
| grid stage of release 1.4 | no cell moved, no signal net rerouted | 0 moved, no signal net rerouted, netlist byte-identical; 151 M7 straps, 5,738 V6 arrays, 27,746 decap cells in place of filler; GDS differs on M7, V6 and the decap's cell layers only | sign-off frozen and goals, `make grid-netlist`, `grid-xor` |
| hand-off abstracts | the partition's unchanged | the partition's LEF equals release 1.2's; the top's gains the new M7 straps as supply pins | `make leak-handoff`, `grid-handoff` |
| flow's extraction against sign-off's | within 2 ps at each of the worst 200 endpoints | 0.00 ps at both levels, setup at SS and hold at FF, with the open extractor that release 1.4's stages use (the flow's own: up to 25.2 ps) | `make extraction-correlation` |
| equivalence of the routed netlists to the RTL | proved | partition to the RTL, top to the patched RTL | sign-off equiv, `make leak-equiv` |
| bench coverage | 90% of lines and branches | 99.8% / 97.0% partition, 99.7% / 98.5% top | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30 (2 more proved equivalent) and 17 of 20 partition, 28 of 30 and 17 of 20 top | sign-off mutants |
| no control output unknown after reset (four-state) | none | patched RTL and the netlists of releases 1.2 and 1.3 pass; release 1.1's netlists failed | `make eco-reset-xprop-rtl`, `leak-reset-xprop` |

## Power by operating mode

Sign-off's power check on the final layouts, in mW with leakage in parentheses
([runs/full_load_1_4.rst](runs/full_load_1_4.rst), [runs/power_1_3.rst](runs/power_1_3.rst)). The
block's figures include its four partitions and count each SRAM with its typical-only model and
sign-off's added 3 mW, so they are estimates. Release 1.4's partition is release 1.3's. Full load
has every built carrier live at its top gain with its NCO near a band edge; the full workload is
the sign-off workload over its whole run; half carriers (0, 4, 8 and 12 live) and all dropped are
steady states.

| mode | corner | block 1.2 | block 1.3 | block 1.4 | partition 1.2 | partition 1.3 and 1.4 |
|---|---|---|---|---|---|---|
| full load | TT | | 390.69 (1.03), NCOs spread | 394.61 (1.02) | | 71.75 (0.09) |
| full load | SS | | 332.41 (1.84), NCOs spread | 335.63 (1.82) | | 59.32 (0.72) |
| full load | FF | | 498.95 (0.98), NCOs spread | 504.15 (0.98) | | 94.77 (0.06) |
| full workload | TT | 145.69 (1.20) | 143.95 (1.04) | 143.95 (1.04) | 15.66 (0.22) | 15.31 (0.13) |
| full workload | SS | 136.56 (2.90) | 131.24 (1.96) | 131.24 (1.96) | 14.35 (1.55) | 13.34 (0.97) |
| half carriers | TT | 251.89 (1.17) | 247.61 (1.03) | 247.61 (1.03) | 37.20 (0.20) | 36.40 (0.12) |
| half carriers | SS | 225.69 (2.71) | 216.03 (1.86) | 216.03 (1.86) | 32.35 (1.44) | 30.56 (0.91) |
| all dropped | TT | 86.67 (1.23) | 86.06 (1.06) | 86.06 (1.06) | 2.16 (0.25) | 2.05 (0.15) |
| all dropped | SS | 88.43 (3.12) | 84.63 (2.06) | 84.63 (2.06) | 3.33 (1.79) | 2.65 (1.11) |

Release 1.3's block at full load was measured with the NCOs spread (`full_load`), which draws
1.0% less than the full load of release 1.4.

The block's leakage is that of the top's own cells and SRAMs; each partition adds its own. A
dropped carrier's gated region draws 0.42% of a live one's dynamic power.

Run records: [runs/index.rst](runs/index.rst), with release 1.4 and the full load in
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
mutants on the partition's RTL and on the patched top's, both levels of release 1.1 through
detailed routing and the ECO of release 1.2 on the routed top, each held to the flow gate (router
markers, wiring, antennas and slack unless `signoff/pending` lists them), the equivalence proofs of
the partition's and the ECO's routed netlists, the sign-off command's early checks on each placed
level, the floorplan checks, the four-state reset check on the patched RTL and the ECO's netlists,
the scan shift checks, the proofs and the clock slew of the partition and the ECO's top. CI does
not run release 1.3's recovery or release 1.4's grid stage: the sign-off extractions, swap stages
and views add about 40 minutes to the 32 that CI already takes, so `make signoff` alone runs them.
The full-load bench runs in no CI job either; through sign-off's power check it takes 15 to 25
minutes a level.

| target | does |
|---|---|
| `make final-LEVEL gds-LEVEL` | a level to its routed, filled database and GDS |
| `make views-LEVEL`, `make handoff` | the hand-off views of a level or of both: GDS, LEF, Liberty at SS, TT and FF (each corner in a session of its own), netlist, SPEF and both SDCs |
| `make signoff-LEVEL` | the sign-off command on a level, the partition first |
| `make signoff` | both levels of release 1.1 rebuilt to GDS, the ECO of release 1.2 applied to the top, release 1.3's recovery at both levels, release 1.4's grid stage on the top, sign-off at full load of the recovered partition and the grid stage's top, the project's own checks on them, the extraction correlation, and the power of each operating mode (`power-1.4`) |
| `make grid`, `grid-checks`, `grid-handoff`, `grid-picture` | release 1.4's grid stage on the recovered top with its GDS and parasitics, its project checks (netlist identity, feed list, floorplan, clock reports and slew, flat timing, layer XOR), its views, and the picture of the straps |
| `make extraction-correlation` | the worst 200 endpoints of each level on sign-off's extraction, the flow's, the router's closest setting and the open extractor's |
| `make leak`, `leak-handoff`, `leak-checks` | release 1.3's recovery of both levels with GDS, its views with both LEFs compared with release 1.2's, and the project's checks on both recovered levels, the layer XOR included |
| `make power-1.2`, `power-1.3`, `power-1.4`, `power-review` | sign-off's power of both levels in each operating mode at TT and SS, and from release 1.3 on at full load (TT, SS, FF) with the static drop, with region tables and the dropped region's bound; the review's variants of the full load |
| `make eco`, `eco-gds`, `eco-handoff` | release 1.2's ECO on the routed top, its GDS, and its views with the LEF compared with release 1.1's |
| `make eco-checks`, `check-formal-eco`, `eco-picture` | the project's checks on the ECO's top, the proofs on the patched RTL, the picture with the used spares marked |
| `make clock-report-LEVEL`, `gating-share-LEVEL`, `slvt-share-LEVEL` | insertion and skew by region in both modes, clock-gating share, SLVT share |
| `make clock-slew-LEVEL` | the slew at every clock-tree pin of the final layout, SS and FF, both modes, against the SDC's limit |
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
power of each operating mode at TT and SS on releases 1.2, 1.3 and 1.4 with the dropped region's
bound; release 1.4's full load with its review variants, static drop signed off at full load at
both levels, the top's grid stage with its checks, views and picture, and the extraction
correlation with the open extractor in release 1.4's stages;
the project's clock region, clock slew, gating, SLVT, floorplan, scan shift, four-state reset,
flat timing, equivalence and proof checks.

Releases 1.1 and 1.2 are still rebuilt as the recovery's start. CI routes release 1.1, applies
the ECO and runs the flow gate, the sign-off command's early checks and the floorplan check on
them; the recovery and its checks run in `make signoff` only.

Open:

- decap: at full load the placed decap, the quiet gates and the grid keep a cycle's droop to
  436.6 mV in the partition and 411.7 mV at the top, against 35 mV, after decap took the place of
  filler at the top; the free rows cannot hold the rest, and the chip must provide about 10 nF
  (`signoff/pending`, the integration notes' *Decoupling*); dynamic drop is not analysed;
- the top's static drop at full load leaves 0.13% to its limit at TT, at the queue SRAM's node in
  the strip, whose grid release 1.4 did not change; at SS it reads 2.27% (for the record);
- the partitions' M6 wires under the top's new straps gain capacitance that no extraction counts;
- AXI4-Lite traffic during full load is not measured, since the locked bench writes its registers
  before the time base loads;
- the top's worst setup path (`u_equalizer.operand_q[5][2]` to `row_q[0][5][20]`) reads 2 fs below
  release 1.3, +7.723 against +7.725 ps, from sign-off's extraction of two clock trunk nets once the
  grid stage's supply shapes are present;
- the stages of releases 1.1 to 1.3 keep the router's own extraction, which reads long top wires
  up to 25 ps faster than sign-off's, so that they rebuild as released; those releases are closed
  on sign-off's extraction;
- the release run of 1.4 (`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of the
  release commit) was not made: with the rebuild of releases 1.1 to 1.3, the grid stage, both
  sign-off runs and 32 power runs it takes over four hours, more than was left after the record
  runs. Release 1.4's figures come from the record runs S1 and S2 and the power runs G2 on the
  cached build, whose releases 1.1 to 1.3 are those of release 1.3's release run;
- survivor 12 of the top's mutants (a dropped lane's gate held open) stays a survivor. With the
  patched time base driving the ramp player, `make check-formal` and `check-formal-eco` show that
  it changes no port in normal operation, given that `TIME_LOAD` is not written while `ARMED`;
- the two spare flops of release 1.2 are on no scan chain. A single capture then no longer tests
  the ramp tick's compare (about 100 stuck-at faults); no fault coverage was computed;
- a ramp, `ARM`, `STATUS` or capture write accepted in the last `cfg_clk` cycle before a core reset
  is answered OKAY and not carried out, as in release 1.1; the interface tells software to write
  it again;
- the equalizer's register balance: its worst paths still run from its latest registers to its
  earliest (48 ps apart with OCV, 14 ps nominal, as in release 1.0), and evening the routed tree
  to 10 ps did not change that (`runs/release_1_1.rst`);
- the trunk nets' rule of double width is tapered to the default width by the router;
- the SRAMs have a typical view only, so the top's leakage at SS and every figure that times or
  powers an SRAM is an estimate.

The sign-off command's clocks check holds clock-pin slew at the typical corner to 60 ps on ASAP7
(`signoff help timing`); the project's own measurement (`make clock-slew-LEVEL`, `leak-clock-slew`)
adds the slow and fast corners and every pin of the tree.
