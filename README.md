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

**Status.** Release 1.3 (commit 6d4642e) is release 1.2 with its leakage recovered at both levels
([doc/power.rst](doc/power.rst), [runs/power_1_3.rst](runs/power_1_3.rst)). 19,750 combinational
cells of the partition and 18,932 of the top move from SLVT to LVT or from LVT to RVT where their
worst path keeps 13.6 ps of setup slack at SS on sign-off's extraction. No cell is added, removed
or moved, every metal and via layer is release 1.2's, and the abstract LEF of both levels is
unchanged. Leakage at SS with the full workload falls by 37.4% in the partition and 32.4% at the
top (35.8% for the block with its partitions), and power at TT by 2.2% in the partition and 1.2%
at the top. Sign-off's record runs gave **SIGNOFF PASS** at the recovered partition (28 checks)
and top (30 checks), with every project check passing (runs L3 and L4, figures in
`runs/signoff.csv` of 6d4642e). A release run, `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of 6d4642e with an empty build folder, rebuilt
releases 1.1, 1.2 and 1.3 with final DEFs byte-identical to runs I, E1, L3 and L4 and ended in
**SIGNOFF PASS** with the release bars at the partition (29 checks) and the top (31 checks, the
record compared), with every project check passing and the twelve power runs of release 1.3 equal
to those in the table below, in 2 h 53 min. Later commits change only documents. Release 1.2 (commit 64948b1) is the
previous release, and `make` still rebuilds its layouts byte for byte as the start of the
recovery.

**RTL freeze.** The RTL in `rtl/` is frozen at commit bf4ffa1, and releases 1.2 and 1.3 change it
only through `eco/rtl.patch`. The block outline is **451.264 um x 225.780 um** (101,886 um2, 2:1, long
side south), with four partitions of 102.816 um x 165.780 um, the same as in release 1.0.

## Targets and results

Figures are sign-off's where the run column names it, from the recovered partition and top of
release 1.3 (runs L3 and L4, `runs/power_1_3.rst`), unless the row says otherwise. The swaps leave
the clock network as it was, and the clock reports of both levels equal release 1.2's line for
line, so the clock rows hold for both releases.

| target (specification) | limit | measured | run |
|---|---|---|---|
| DAC samples equal to the model's, per core cycle | at least 1.0 | 1.0 | bench `+test=workload` |
| event to every carrier's gain register | at most 8 cycles | 4 cycles | bench `r1_same_timestamp` |
| sample on `dac_i`/`dac_q` to `dac_ovr` | at most 6 cycles | 5 cycles | bench `overrange_capture` |
| images below the carrier | at least 80 dB | 84.6 dB | `python3 model/quality.py` |
| passband ripple over +/-49.152 MHz | at most 0.05 dB | 0.001 dB | `python3 model/quality.py` |
| NCO spurs | at least 90 dBc | 101.0 dBc | `python3 model/quality.py` |
| partition setup and hold, SS and FF, both modes | 0 ps or more, and release 1.3 no worse than 1.2 (+10.6, +8.6 ps) | +10.8 ps, +8.6 ps | partition sign-off |
| top setup and hold, SS and FF, both modes | 0 ps or more, and release 1.3 no worse than 1.2 (+7.6, +12.7 ps) | +7.7 ps, +12.7 ps | top sign-off |
| flat setup and hold between registers across the levels | 0 ps or more, and release 1.3 no worse than 1.2 | +7.7 ps, +11.5 ps on sign-off's extraction (release 1.2: +7.6, +11.5) | `make leak-flat-timing`, `leak-flat-timing-start` |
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
| dropped carrier's gated region, dynamic power | at most 5% of the live region's | 0.42% (release 1.3), 0.41% (release 1.2) | `make power-gated-duc_partition_leak` |
| partition utilization (decap and fill left out) | 68% routed (67.5 to 68.5%) | 67.86% | `make leak-check-floorplan` |
| block outline | 2:1, long side south, at most 102,950 um2 | 451.264 x 225.780 um, 101,886 um2, as release 1.0 | `make leak-check-floorplan`, sign-off goals |
| top channels | at most 12 um | 4.92 to 10.08 um | `make leak-check-floorplan` |
| routing layers | partition M1-M6, top M1-M7 | as required, 0 router markers | sign-off routing |
| static IR drop | 1.0% partition, 2.0% top (3% in all) | 0.14% partition; 1.80% top at the queue SRAM's node (estimate: typical-only SRAM model) | sign-off ir |
| decap | droop of one cycle within 35 mV, as derived in the specification | not met: 71.9 mV partition (186.8 mV at half carriers), 384.9 mV top, counting 43.4 / 47.0 pF of placed decap, the quiet gates and the grid | `scripts/decap_need.py`, `signoff/pending` |
| ECO of release 1.2 | metal-only, on release 1.1's spares | 0 cells added or moved, 19 nets rerouted, V4 to M9 unchanged | ECO sign-off, frozen and goals |
| recovery of release 1.3 | no cell added, removed or moved, no net rerouted, every metal and via layer unchanged | 0, 0, 0, 0; 19,750 and 18,932 cells resized; GDS differs on 97/0 and 98/0 only | sign-off frozen and goals, `make leak-xor` |
| hand-off abstracts | unchanged | both levels' LEF equal release 1.2's, which has release 1.1's statements | `make leak-handoff` |
| equivalence of the routed netlists to the RTL | proved | partition to the RTL, top to the patched RTL | sign-off equiv, `make leak-equiv` |
| bench coverage | 90% of lines and branches | 99.8% / 97.0% partition, 99.7% / 98.5% top | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30 (2 more proved equivalent) and 17 of 20 partition, 28 of 30 and 17 of 20 top | sign-off mutants |
| no control output unknown after reset (four-state) | none | patched RTL and the netlists of releases 1.2 and 1.3 pass; release 1.1's netlists failed | `make eco-reset-xprop-rtl`, `leak-reset-xprop` |

## Power by operating mode

Sign-off's power check on the final layouts, in mW with leakage in parentheses
([runs/power_1_3.rst](runs/power_1_3.rst)). The block's figures include its four partitions and
count each SRAM with its typical-only model and 3 mW, so they are estimates. The full workload is
the sign-off workload over its whole run; half carriers (0, 4, 8 and 12 live) and all dropped are
steady states.

| mode | corner | block 1.2 | block 1.3 | partition 1.2 | partition 1.3 |
|---|---|---|---|---|---|
| full workload | TT | 145.69 (1.20) | 143.95 (1.04) | 15.66 (0.22) | 15.31 (0.13) |
| full workload | SS | 136.56 (2.90) | 131.24 (1.96) | 14.35 (1.55) | 13.34 (0.97) |
| half carriers | TT | 251.89 (1.17) | 247.61 (1.03) | 37.20 (0.20) | 36.40 (0.12) |
| half carriers | SS | 225.69 (2.71) | 216.03 (1.86) | 32.35 (1.44) | 30.56 (0.91) |
| all dropped | TT | 86.67 (1.23) | 86.06 (1.06) | 2.16 (0.25) | 2.05 (0.15) |
| all dropped | SS | 88.43 (3.12) | 84.63 (2.06) | 3.33 (1.79) | 2.65 (1.11) |

The block's leakage is that of the top's own cells and SRAMs; each partition adds its own. A
dropped carrier's gated region draws 0.42% of a live one's dynamic power.

Run records: [runs/index.rst](runs/index.rst), with release 1.3 and the power of each operating
mode in `runs/power_1_3.rst`, release 1.2 in `runs/eco_1_2.rst`, release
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
not run release 1.3's recovery: its sign-off extractions, swap stages and views add about 40
minutes to the 32 that CI already takes, so `make signoff` alone runs them.

| target | does |
|---|---|
| `make final-LEVEL gds-LEVEL` | a level to its routed, filled database and GDS |
| `make views-LEVEL`, `make handoff` | the hand-off views of a level or of both: GDS, LEF, Liberty at SS, TT and FF (each corner in a session of its own), netlist, SPEF and both SDCs |
| `make signoff-LEVEL` | the sign-off command on a level, the partition first |
| `make signoff` | both levels of release 1.1 rebuilt to GDS, the ECO of release 1.2 applied to the top, release 1.3's recovery at both levels, sign-off of both recovered levels, the project's own checks on them, and the power of each operating mode (`power-1.3`) |
| `make leak`, `leak-handoff`, `leak-checks` | release 1.3's recovery of both levels with GDS, its views with both LEFs compared with release 1.2's, and the project's checks on both recovered levels, the layer XOR included |
| `make power-1.2`, `power-1.3` | sign-off's power of both levels in each operating mode at TT and SS, with region tables and the dropped region's bound |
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
power of each operating mode at TT and SS on releases 1.2 and 1.3 with the dropped region's bound;
the project's clock region, clock slew, gating, SLVT, floorplan, scan shift, four-state reset,
flat timing, equivalence and proof checks.

Releases 1.1 and 1.2 are still rebuilt as the recovery's start. CI routes release 1.1, applies
the ECO and runs the flow gate, the sign-off command's early checks and the floorplan check on
them; the recovery and its checks run in `make signoff` only.

Open:

- decap: the placed decap, the quiet gates and the grid keep a cycle's droop to 71.9 mV in the
  partition and 384.9 mV at the top with the full workload (186.8 and 525.1 mV with half the
  carriers live), against 35 mV; the free rows cannot hold the rest (`signoff/pending`, the
  specification's *Decoupling capacitance*), and dynamic drop is not analysed;
- the flow's own extraction and sign-off's differ by up to 33 ps on long buffered top wires; on
  the flow's, flat timing of release 1.3 reads -19.3 ps between registers, and release 1.3 is
  closed on sign-off's (`runs/power_1_3.rst`);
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
