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

**Status.** Both levels are signed off. `make signoff` from a clean checkout of commit 9e8fe24 with
an empty build folder rebuilt both levels to GDS in 14 minutes with every project check passing,
and whole sign-off runs on that build end in **SIGNOFF PASS** at the partition and at the top, both
with the record and then with the release bars (release 1.0 at commit 1e42b90)
([runs/signoff_release.rst](runs/signoff_release.rst), figures in `runs/signoff.csv`). Their layouts
are byte-identical to partition run F and top run M ([runs/closure.rst](runs/closure.rst)), whose
figures the table gives. The pending list is empty.

**RTL freeze.** The RTL is frozen at commit bf4ffa1 (`rtl/` has not changed since). The block
outline is **451.264 um x 225.780 um** (101,886 um2, 2:1, long side south), with four partitions of
102.816 um x 165.780 um at 68.31% utilization once routed.

## Targets and results

Figures are from partition run F and top run M unless the row says otherwise.

| target (specification) | limit | measured | run |
|---|---|---|---|
| DAC samples equal to the model's, per core cycle | at least 1.0 | 1.0 | bench `+test=workload` |
| event to every carrier's gain register | at most 8 cycles | 4 cycles | bench `r1_same_timestamp` |
| sample on `dac_i`/`dac_q` to `dac_ovr` | at most 6 cycles | 5 cycles | bench `overrange_capture` |
| images below the carrier | at least 80 dB | 84.6 dB | `python3 model/quality.py` |
| passband ripple over +/-49.152 MHz | at most 0.05 dB | 0.001 dB | `python3 model/quality.py` |
| NCO spurs | at least 90 dBc | 101.0 dBc | `python3 model/quality.py` |
| partition setup and hold, SS and FF, both modes | 0 ps or more | +17.3 ps, +10.9 ps | partition sign-off |
| top setup and hold, SS and FF, both modes | 0 ps or more | +8.3 ps, +12.7 ps | top sign-off |
| flat setup and hold between registers across the levels | 0 ps or more | +5.9 ps, +10.8 ps | `make flat-timing` |
| core_clk insertion to partition flops | at most 646 ps | 395.7 to 402.5 ps | top clock report |
| core_clk insertion at the top | at most 380 ps | 354.6 ps | top clock report |
| core_clk skew within a partition | at most 60 ps | 46.7 ps alone, 43.0 ps at the top | clock reports |
| core_clk skew within the top | at most 60 ps | 38.5 ps | top clock report |
| core_clk skew between any two core flops | at most 120 ps | 107.8 ps | top clock report |
| cfg_clk insertion at the top / in a partition | at most 450 / 765 ps | 419.0 / 451.7 ps | top clock report |
| partition flops behind a carrier gate | at least 90% | 96.1% | `make gating-share-duc_partition` |
| SLVT share of cells | at most 35% | 18.0% partition, 30.0% top | `make slvt-share-LEVEL` |
| partition utilization | 68% routed (67.5 to 68.5%) | 68.31% | `make check-floorplan-duc_partition` |
| block outline | 2:1, long side south, at most 102,950 um2 | 451.264 x 225.780 um, 101,886 um2 | `make check-floorplan-sardana_duc`, sign-off goals |
| top channels | at most 12 um | 4.92 to 10.08 um | `make check-floorplan-sardana_duc` |
| routing layers | partition M1-M6, top M1-M7 | as required, 0 router markers | sign-off routing |
| static IR drop | 1.0% partition, 2.0% top (3% in all) | 0.14% partition; 1.80% top at the queue SRAM's node (estimate: typical-only SRAM model) | sign-off ir |
| equivalence of the routed netlists to the RTL | proved | both levels proved | sign-off equiv |
| bench coverage | 90% of lines and branches | 99.8% / 97.0% partition, 98.9% / 97.1% top | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30 (2 more proved equivalent) and 17 of 20 partition, 28 of 30 and 17 of 20 top | sign-off mutants |

Run records: [runs/index.rst](runs/index.rst), with this closure in `runs/closure.rst`, the earlier
top runs in `runs/top_backend.rst` and `runs/top_signoff.rst`, and the flat timing and equivalence runs in `runs/flat_timing.rst` and
`runs/equivalence.rst`.

## Layout of the repository

| directory | holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the SRAM models |
| `tb/` | the self-checking testbench and the reset and scan simulations |
| `model/` | the bit-exact reference model, the filter design and the coefficient generator |
| `tests/cases/` | bench scenarios written by `model/make_cases.py` |
| `constraints/` | SDC for each level and mode (`func`, `shift`), in ps and fF |
| `flow/` | the layout stages, in OpenROAD Tcl |
| `scripts/` | the project's own checks (floorplan, clocks, gating, SLVT, scan chains, flow gate) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `signoff/`, `designs/` | the sign-off configuration of each level, the locked limits and `pending` |
| `doc/` | specification, interface, integration notes, design review ([doc/index.rst](doc/index.rst)) |
| `runs/` | the run table, run records and layout pictures |

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It compares the locked limits, runs the model's self-test, the testbench with its coverage and
mutants at both levels through the sign-off command, both levels through detailed routing with the
flow gate (router markers, wiring, antennas and slack unless `signoff/pending` lists them), the
equivalence proof of both routed netlists, the sign-off command's early checks on each placed
level, the floorplan check on the routed levels, and the four-state reset and scan shift
simulations.

| target | does |
|---|---|
| `make final-LEVEL gds-LEVEL` | a level to its routed, filled database and GDS |
| `make views-LEVEL`, `make handoff` | the hand-off views of a level or of both: GDS, LEF, Liberty at SS, TT and FF (each corner in a session of its own), netlist, SPEF and both SDCs |
| `make signoff-LEVEL` | the sign-off command on a level, the partition first |
| `make signoff` | every level rebuilt to GDS, both sign-off runs, then the project's own checks |
| `make clock-report-LEVEL`, `gating-share-LEVEL`, `slvt-share-LEVEL` | insertion and skew by region in both modes, clock-gating share, SLVT share |
| `make flat-timing` | both levels' routed netlists and parasitics timed together, SS and FF, both modes |
| `make equiv` | each level's routed netlist proved equal to its RTL |
| `make check-floorplan`, `check-scan-shift`, `check-reset-xprop` | the routed floorplan and chain check, the scan flush, the four-state reset simulation |
| `make routed-picture-LEVEL` | the layout picture of a routed level |

The stage targets are listed in [tools/README.rst](tools/README.rst).

The project needs the machine's sign-off command `signoff` (only its SIGNOFF PASS counts as signed
off), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD, Verilator, KLayout and Python 3 with NumPy. `build/` is the build folder; it may be a link
to a cache folder. The SDCs limit no clock-path slew, so no clock-pin slew measurement is made.

## Closed and open

Closed: the specification, interface, integration notes and review table; the model and
coefficients; the whole RTL at two carriers, frozen; the testbench (eleven runs) with its coverage
and mutants at both levels; constraints for both modes; scan at both levels; both levels routed at
68% partition utilization and streamed to GDS with their hand-off views (`make handoff`); both
levels' sign-off and release runs (SIGNOFF PASS, recorded); the project's clock, gating, SLVT, floorplan, scan shift,
four-state reset (final netlists and RTL), flat timing and equivalence checks.

Open:

- survivor 12 of the top's mutants (a dropped lane's clock gate held open by its test enable) is
  caught by no test: it changes no port, and a check on the gate's pins would reach inside the
  design, which sign-off's bench rule refuses (`runs/mutants.rst`);
- a weakness of the four-state reset check: a partition netlist with its ingest reset synchronizer
  tied off still passes, since every carrier is disabled during the check (`doc/checks.rst`).
