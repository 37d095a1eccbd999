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

**Status: not signed off.** Both levels are routed at full size with GDS. The partition's whole
sign-off run is open on the bench's mutants alone; the top misses setup by 35.9 ps at sign-off and
its clock trunk misses three of the clock targets. [signoff/pending](signoff/pending) lists every
open item with its figure. Figures below are from the runs named, from the routed layouts of commits 44be407 (partition) and 876fab1 (top).

## Targets and results

| target (specification) | limit | measured | run |
|---|---|---|---|
| DAC samples equal to the model's, per core cycle | at least 1.0 | 1.0 | bench `+test=workload` |
| event to every carrier's gain register | at most 8 cycles | 4 cycles | bench `r1_same_timestamp` |
| sample on `dac_i`/`dac_q` to `dac_ovr` | at most 6 cycles | 5 cycles | bench `overrange_capture` |
| images below the carrier | at least 80 dB | 84.6 dB | `python3 model/quality.py` |
| passband ripple over +/-49.152 MHz | at most 0.05 dB | 0.001 dB | `python3 model/quality.py` |
| NCO spurs | at least 90 dBc | 101.0 dBc | `python3 model/quality.py` |
| partition setup and hold, SS and FF, both modes | 0 ps or more | +14.6 ps, +9.2 ps | partition sign-off |
| top setup and hold, SS and FF, both modes | 0 ps or more | -35.9 ps, +12.4 ps | top sign-off timing, run E |
| core_clk insertion to partition flops | at most 646 ps | 401 to 415 ps | top clock report, run E |
| core_clk insertion at the top | at most 380 ps | 380.8 ps | top clock report, run E |
| core_clk skew within a partition | at most 60 ps | 45.0 ps | partition clock report |
| core_clk skew within the top | at most 60 ps | 77.8 ps | top clock report, run E |
| core_clk skew between any two core flops | at most 120 ps | 111.8 ps (132.7 in shift) | top clock report, run E |
| cfg_clk insertion at the top / in a partition | at most 450 / 765 ps | 414.4 / 349.8 ps | clock reports |
| partition flops behind a carrier gate | at least 90% | 96.1% | `gating-share-duc_partition` |
| SLVT share of cells | at most 35% | 15.7% partition, 26.0% top | `slvt-share-LEVEL` |
| partition utilization | 68% routed | 67.2% | partition back end |
| block outline | 2:1, long side south | 454.72 x 227.40 um | top floorplan |
| top channels | at most 12 um | 4.92 to 10.08 um | top floorplan |
| routing layers | partition M1-M6, top M1-M7 | as required, 0 router markers | sign-off routing |
| static IR drop | 1.5% a level, 3% in all | 0.15% partition (estimate: typical-only SRAM model at the top) | partition sign-off |

Run records: [runs/index.rst](runs/index.rst). The partition's figures come from its whole
sign-off run of `runs/partition_backend.rst`, the top's from run E of `runs/top_backend.rst`.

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

It compares the locked limits, runs the model's self-test, the testbench and its mutants at both
levels through the sign-off command, the partition through routing with the flow gate, the top
through placement, the sign-off command's early checks on each placed level, the floorplan check,
and the four-state reset and scan shift simulations.

`make final-LEVEL gds-LEVEL` builds a level to GDS, `make views` the partition's hand-off views,
`make signoff-LEVEL` runs the sign-off command on a level (the partition first). The stage targets
are listed in [tools/README.rst](tools/README.rst).

The project needs the machine's sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Verilator, KLayout and Python 3 with
NumPy. `build/` is the build folder; it may be a link to a cache folder.

## Closed and open

Closed: the specification, interface and review table; the model and coefficients; the whole RTL at
two carriers; the testbench (eleven runs, all passing); constraints for both modes; both levels
placed, routed and streamed to GDS; the partition's views; the partition's sign-off except mutants;
the clock, gating, SLVT, floorplan, scan shift and four-state checks.

Open, each with its figure in `signoff/pending`:

- the mutants caught by the bench at both levels (20 of 30 at the partition before the latest tests);
- the top's setup at SS (-35.9 ps in the equalizer's adder rows, `scan_out` feed-through 34.4 ps
  short);
- the top's trunk balance: top skew 77.8 ps, partition pin spread 12.9 ps, top insertion 380.8 ps;
- flat timing across the levels, equivalence of the routed netlists in CI, and RTL freeze.
