Simulation checks
=================

Two short simulations of the project's own stand beside sign-off. The
four-state reset check runs the RTL of ``sardana_duc``, and then the final
netlists of both levels, through power-up and shows that no control output
is unknown once the resets end. The scan shift
check runs the final netlist of each level in shift mode and shows that
every chain carries a pattern from its ``scan_in`` to its ``scan_out`` port.
Both run in the simulator on four threads. Each simulation takes a few
seconds at most, and the scan check with its netlists and chain tables takes about
6 s for both levels. ``tools/checks.mk`` holds their make targets.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - runs
   * - ``make check-reset-xprop``
     - the four-state reset check, ``tb/reset_xcheck_tb.sv``
   * - ``make check-scan-shift``
     - the scan shift check at both levels, ``tb/scan_shift_tb.sv``
   * - ``make check-scan-shift-LEVEL``
     - the scan shift check of ``duc_partition`` or ``sardana_duc``

A check passes only when the simulator exits with 0 and its log holds the
line ``RESET XCHECK PASS`` or ``SCAN SHIFT PASS``. A missing tool, file or
table, a compile error or a run past ten minutes fails it.

Four-state reset check
----------------------

The testbench instantiates the whole top and runs twice, once on the RTL and
once on the final netlists of both levels. ``make check-reset-xprop`` runs
both, and each run has a target of its own.

.. list-table:: Runs
   :header-rows: 1
   :widths: 16 30 40 14

   * - run
     - target
     - design and models
     - log
   * - RTL
     - ``check-reset-xprop-rtl``
     - the RTL of the top and of the four partitions, the SRAM models of
       ``rtl/models`` and the kit cells of ``tb/kit_cells.sv``
     - ``sim.log``
   * - netlist
     - ``check-reset-xprop-final``
     - the final netlist of ``sardana_duc`` with the final netlist of
       ``duc_partition`` in ``u_part0`` to ``u_part3``, the cell models and
       clock gates of the scan shift check and the SRAM models of
       ``rtl/models``
     - ``final.log``

The logs are written to ``build/checks/reset_xprop/``. Every register and
memory word starts at X. All data and control inputs are
held at known values (0, with ``s_axi_bready`` and ``s_axi_rready`` at 1),
``test_mode`` and ``scan_en`` are 0, and the clocks run from time 0.

.. list-table:: Stimulus
   :header-rows: 1
   :widths: 22 78

   * - input
     - drive
   * - ``core_clk``
     - 678 ps period
   * - ``ing_clk0`` to ``ing_clk3``
     - 12 core periods, at phases of 1.25, 3.01, 4.70 and 7.33 ns
   * - ``core_rst_n``
     - low from time 0 through 64 rising edges of ``core_clk``
   * - ``cfg_rst_n``
     - low from time 0 through 16 rising edges of ``cfg_clk_out`` after the
       ``core_rst_n`` release
   * - ``ing_rst_n0`` to ``ing_rst_n3``
     - low from time 0 through 8 rising edges of the link's own clock
   * - AXI4-Lite
     - idle, then one read of ``ID`` 300 core cycles after the last release

Each reset is released at the falling edge that follows the last of those
rising edges, so it sees exactly the minimum length of the chapter
*Interface*, and the resets end in the power-up order given there. ``cfg_clk`` has no edges
while the core is in reset, so ``cfg_rst_n`` ends about 35 core cycles after
``core_rst_n``. The ingest resets end last, about 68 ns after time 0.

.. list-table:: Checks
   :header-rows: 1
   :widths: 32 68

   * - outputs
     - rule
   * - ``dac_ovr``, ``cfg_clk_out``, every ``s_axi_*`` output, ``scan_out``
     - not X or Z at any of 400 core cycles from the last release
   * - ``dac_i``, ``dac_q``
     - not X or Z from 21 core cycles after the last release to the end
   * - ``cfg_clk_out``
     - at least 199 rising edges in those 400 cycles
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid``, ``s_axi_rvalid``
     - 0 while ``cfg_rst_n`` is held, from the fourth ``cfg_clk_out`` edge
       after the ``core_rst_n`` release
   * - read of ``ID``
     - ``s_axi_rvalid`` within 32 ``cfg_clk_out`` cycles, with
       ``0x5344_0001`` and OKAY

The 21 cycles are LT (11 cycles, chapter *Datapath*) and ten more samples
for the equalizer's eleven-tap history, since every carrier is disabled and
each partition sum is zero after the reset. Samples are taken at the falling
edge of ``core_clk``. Every unknown output is named in an ``ERROR`` line with
the number of samples at which it was unknown and the first of them, and the
run ends with ``RESET XCHECK FAIL`` and exit code 1. The log also gives the
core cycle after the ``core_rst_n`` release at which each output first became
known. A run that has no result 1,000 core cycles after time 0, about twice
its normal length, ends with ``RESET XCHECK FAIL: no result`` and the state of
the resets. That happens when ``cfg_clk_out`` never toggles, because the
release of ``cfg_rst_n`` and the read of ``ID`` both wait for its edges.

Netlist run
~~~~~~~~~~~

The netlists are the ones that the scan shift check writes from the final
layout databases (``build/checks/LEVEL/final/netlist.v``, without tap and
filler cells), and the make target builds them in the same way. The top's
netlist instantiates ``duc_partition`` four times, so both netlists are
compiled together and the partition netlist is simulated in every instance.
The cell models have no timing and the run uses no specify blocks. Apart
from the reset synchronizers, which are the kit's flops with asynchronous
set and reset (DFFASRHQNx1), every register resets through logic on its D
input. ``XPROP_NETLIST_sardana_duc`` and
``XPROP_NETLIST_duc_partition`` put an edited copy of a netlist in place of
the written one, and the log is then ``final_edited.log``.

.. list-table:: Results, netlists of partition run F and top run M
   :header-rows: 1
   :widths: 14 22 20 44

   * - run
     - ``dac_i``, ``dac_q`` known
     - ``s_axi_rdata`` known
     - result
   * - RTL
     - core cycle 17
     - core cycle 10
     - pass, under 1 s
   * - netlist
     - core cycle 1, already during the core reset
     - core cycle 8
     - pass, 2 s

The cycles count from the ``core_rst_n`` release, as the logs give them.
Both runs end with the same line:

::

    RESET XCHECK PASS: no control output unknown in 400 core cycles after the resets, dac_i and dac_q known within 21

No output stayed unknown in the netlist run. Every output is known as early
as in the RTL run or earlier, and the largest difference is at the DAC
ports. The equalizer's taps stay X until the configuration reset loads the
default coefficients. While the partition sums are zero, the RTL's product
of an X tap and a zero sample is X, whereas the gate-level multiplier gives
0.

What it shows and what it does not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check shows that the resets, at their minimum lengths and in the
power-up order, bring every control output of the block to a known value,
including the ones that depend on registers without a reset. It shows this
for one start state, all X, under Verilog's X semantics, which are
optimistic at an ``if`` or ``case`` whose condition is X. The netlist run
has gates in place of those statements, so it passes without that optimism.
Only the cell models keep some, at their clock, reset and scan enable pins,
which are known in this run. It does not cover
a reset of one domain alone, a reset in mid-traffic or any other release
order, which belong to the block testbench. It watches the
block's ports only, not the registers inside. A reset fault whose X does not
reach a port is therefore not seen. A copy of the partition netlist whose
ingest reset synchronizer (``u_ingest_reset.u_write_reset``) had its reset
pins tied high passed, because every carrier is disabled and nothing from
the ingest FIFOs reaches the ports. The netlist run uses zero-delay models,
so it says nothing about recovery and removal timing at the synchronizers,
which static timing covers.

Power-up of the AXI4-Lite slave
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chapter *Interface* says that the slave holds its ready outputs low
during ``cfg_rst_n``. At power-up that cannot hold from time 0: the slave's
reset is released through a synchronizer and a two-stage reset tree on
``cfg_clk``, and ``cfg_clk`` has no edges until ``core_rst_n`` is released.
The check therefore takes this rule: every ``s_axi_*`` output of the block is
undefined while ``core_rst_n`` is held and for the first three
``cfg_clk_out`` edges after its release, and from the fourth edge until
``cfg_rst_n`` ends the ready and valid outputs are 0. A master that runs on
``cfg_clk_out`` and is held by ``cfg_rst_n`` never samples them before that.
The first run measured all of them known from the fourth edge, ten core
cycles after the release. In silicon the synchronizer clears at once on
``cfg_rst_n`` rather than at the first ``cfg_clk`` edge, which can only make
this earlier.

How it fails
~~~~~~~~~~~~

On a copy of ``rtl/duc_axi_regs.sv`` without the reset of ``b_valid``, the
register behind ``s_axi_bvalid``, given to the RTL run through
``XPROP_REPLACE``, the check failed with these lines and exit code 2 from
make:

::

    ERROR: s_axi_bvalid unknown at 397 of 400 samples, first 3 core cycles after the last release
    FATAL: tb/reset_xcheck_tb.sv:301: RESET XCHECK FAIL: 1 checks failed

The output is gated by the synchronized ``cfg_rst_n``, so it stays 0 while
that reset is held and turns X once it ends.

The netlist run was given a copy of the top's final netlist in which the
three flops of the ``cfg_clk`` reset synchronizer (``u_clocks.u_cfg_sync``)
have their RESETN pins on a tie-high net instead of the buffered
``cfg_rst_n``, through ``XPROP_NETLIST_sardana_duc``. The configuration
logic is never reset, and the run failed in 3 s with eleven checks and exit
code 2 from make. These are some of its lines:

::

    ERROR: during cfg_rst_n at 50511: awready x, wready x, arready x, bvalid x, rvalid x, expected 0
    ERROR: read of ID: rvalid x, rdata xxxxxxxx, rresp xx after 32 cfg_clk_out cycles, expected 1, 53440001, 00
    ERROR: dac_ovr unknown at 400 of 400 samples, first 0 core cycles after the last release
    ERROR: s_axi_rdata unknown at 400 of 400 samples, first 0 core cycles after the last release
    FATAL: tb/reset_xcheck_tb.sv:301: RESET XCHECK FAIL: 11 checks failed

The same edit on the ``core_clk`` synchronizer (``u_clocks.u_core_sync``)
leaves the ``cfg_clk`` divider at X, so ``cfg_clk_out`` never toggles and
``cfg_rst_n`` is never released. That run failed at the testbench's limit:

::

    FATAL: tb/reset_xcheck_tb.sv:183: RESET XCHECK FAIL: no result in 1000 core cycles, core_rst_n 1, cfg_rst_n 0, ing_rst_n 1111, 0 cfg_clk_out edges

Scan shift check
----------------

The check simulates the netlist of a level's final layout, or of another stage
after scan stitching. A script in ``tools/`` writes the Verilog netlist from
that stage's layout database (``SCAN_STAGE``, ``final`` unless set otherwise) without its tap and filler
cells. Cell models without timing come from the kit's Liberty files through
synthesis, and ``tb/scan_cells.sv`` adds the clock gates, which the Liberty
models leave out. The clock mux cells (AO22 and INV) are ordinary
combinational cells there.

``scripts/scan_chains.py`` traces each chain in the netlist from
``scan_in[j]`` through the SI and QN pins of the scan flops, and through any
buffers, inverters and AND gates whose other input carries ``scan_en``
between them, to ``scan_out[j]``. It writes the chain
table (length and number of inversions of each chain), a summary and the
order of the flops on each chain, and it fails if a chain branches, ends
elsewhere or misses a scan flop. The kit's scan flop (SDFH) has only a QN
output, so each flop inverts. A chain of ``n`` flops with no inverters gives
the pattern back inverted when ``n`` is odd, and an inverter added by repair
counts as one more inversion.

At the top each partition is a black box in the netlist.
``tb/scan_partition_standin.sv`` takes its place: its chain k is a shift
register of the length of the partition's chain k in the partition's own
chain table, and each stage inverts. The top's table therefore gives each
block chain as the top segment plus that partition chain, and the check
covers the top's segments from ``scan_in[j]`` to the partition's
``scan_in`` pin and from its ``scan_out`` pin to ``scan_out[j]``, each
through the top's ``scan_en`` gate.

The testbench holds ``test_mode`` and ``scan_en`` at 1 and every other input
at 0, so the resets are held. At the partition it drives ``cfg_clk`` from
``core_clk``, as the top's test-mode mux does. ``core_clk`` runs at 200 MHz.
Each chain gets a pseudo-random pattern of 256 bits of its own, shifted in
from the first cycle, and after ``n`` shifts the testbench expects pattern
bit ``n - L`` on ``scan_out[j]``, inverted if the chain's inversions are odd,
for every ``n`` from the chain's length ``L`` to ``L + 255``. Because every
flop starts at X, it also expects the first known bit on ``scan_out[j]``
after exactly ``L`` shifts. A wrong bit is reported with the chain, the
pattern bit and the shift count, and the run ends with ``SCAN SHIFT FAIL``.

.. list-table:: First results
   :header-rows: 1
   :widths: 22 18 20 40

   * - level
     - chains
     - flops a chain
     - result
   * - ``duc_partition``, stitch
     - 4
     - 2,849 to 2,850
     - pass, 0.64 s
   * - ``duc_partition``, final
     - 4
     - 2,849 to 2,850
     - pass, with an even number of inverters (118 to 184) added on each
       chain
   * - ``sardana_duc``, stitch
     - 16
     - 3,425 to 3,427 (576 or 577 at the top)
     - pass, 0.62 s

The simulator compiled and ran the 70,792-cell partition netlist in 0.64 s.
Verilator took 45 s to build the same netlist with the same testbench and
passed it in two states. The record in ``runs/simulation_checks.rst`` has
the figures.

What it shows and what it does not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check shows that in shift mode every scan flop of the level is on one
chain, that ``scan_en`` reaches every SE pin, that every clock gate opens
through its test enable, that the clock muxes put ``core_clk`` on every
flop, and that each chain has the length and polarity that the tester will
assume. It uses zero-delay models, so it says nothing about hold or setup
on the chains, which static timing in shift mode covers. It does not check
capture (``scan_en`` = 0), the synchronizers and the ``cfg_clk`` divider,
which are not on chains, or the SRAMs. At the top the partitions are
stand-ins, so a fault inside a partition shows only in the partition's own
run, and the stand-ins' lengths come from the partition's table of the same
stage.

How it fails
~~~~~~~~~~~~

``scripts/break_scan_chain.py`` writes a copy of a netlist in which one flop
takes the scan input of the flop before it, so that flop drops out of the
chain. On a copy of the partition's stitched netlist with flop 1500 of
chain 1 rewired, given through ``SCAN_NETLIST``, the check failed:

::

    ERROR: chain 1, pattern bit 0 (after 2849 shifts): expected 1, scan_out[1] is 0
    ERROR: chain 1 gives its first known bit after 2848 shifts, expected 2849
    ERROR: chain 1, 138 of 256 pattern bits wrong
    SCAN SHIFT FAIL: 1 of 4 chains

The same edit on flop 300 of the top's chain 9 failed that chain alone, with
its first known bit after 3,424 shifts instead of 3,425.

Settings
--------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - variable
     - default
     - effect
   * - ``SCAN_STAGE``
     - ``final``
     - layout stage whose database the scan check reads: ``stitch``,
       ``place``, ``cts``, ``route`` or ``final``
   * - ``SCAN_NETLIST``
     - none
     - an edited netlist simulated in place of the written one, against the
       chain table of the written one; the log is ``shift_edited.log``
   * - ``XPROP_REPLACE``
     - none
     - edited RTL files, each taking the place of the file of its name; the
       log is ``sim_edited.log``
   * - ``HOLD_FLOW``
     - none
     - with 1, the scan check reads the stage databases as they stand
       instead of bringing the flow up to date first
   * - ``CHECK_THREADS``
     - 4
     - threads of the simulator and of the netlist writer

Logs, netlists and chain tables are written under ``build/checks/``.

Flat timing
-----------

Sign-off times the top with each partition as its Liberty view, and each
partition alone with its own constraints. The flat timing check times the
whole block at once: the routed netlist of ``sardana_duc`` with the routed
netlist of ``duc_partition`` linked into ``u_part0`` to ``u_part3``, the
top's SPEF, and the partition's SPEF read once for each copy under its
instance path. It runs one session for each corner and mode, with only that
corner's Liberty loaded, on four threads. ``mk/flat_timing.mk`` holds the
targets and ``scripts/flat_timing.tcl`` the session.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - target
     - runs
   * - ``make flat-timing``
     - all four runs, and fails unless every one passes
   * - ``make flat-timing-CORNER-MODE``
     - one run: ``slow`` or ``fast``, ``func`` or ``shift``

.. list-table:: Inputs
   :header-rows: 1
   :widths: 24 76

   * - input
     - source
   * - cells
     - the kit's LEF and the SRAM LEF, ``LIBERTY`` at the slow corner or
       ``LIBERTY_FAST`` at the fast one (the SRAM models are typical at both)
   * - netlists
     - ``final.v`` of each level
   * - parasitics
     - ``final.spef`` of each level, the partition's under ``u_partN``
   * - constraints
     - ``constraints/sardana_duc_func.sdc`` or
       ``constraints/sardana_duc_shift.sdc``, with every clock propagated

The top's constraints leave the partition's link crossings to its timing
view, so the check restates the partition's own bound for each link clock
that the mode has: one ``core_clk`` period with clock latency ignored,
between ``ing_clk``\ n and ``core_clk`` both ways, and no hold check. The
top's SPEF is read again after the constraints, because a port load set
after the parasitics is timed wrongly until they are read again.

The timer, with the hierarchy kept, takes inputs of a gate on different
nets as switching together, where the same netlist linked flat does not.
At the adders of a carrier that costs about 11 ps at each carry output, and
on the layouts of commit 876fab1 it turned a worst partition path of +11.8 ps into
-16.4 ps. A layout hook ``time_inputs_apart``, where ``LAYOUT_HOOKS``
defines it, turns the model off, and the report says which of the two was
timed.

What it reports
~~~~~~~~~~~~~~~

Each run writes ``CORNER-MODE.rpt`` and ``CORNER-MODE.log`` under
``build/flow/flat_timing`` (``FLAT_OUT``). The report gives the inputs, the
linked partitions with their cell counts, the count of nets without
parasitics for each partition and the top, the register clock pins without
a clock, the setup and hold WNS, TNS and failing endpoints of the whole
block, and the worst setup and hold path of each kind below, each also in
full.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - kind
     - paths
   * - partition to top
     - from a partition register to a top register or an output port
   * - top to partition
     - from a top register or an input port to a partition register
   * - inside a partition
     - between registers of the partitions
   * - inside the top
     - between top registers and ports

The last line of the log and of the report is the verdict, for example::

    FLAT TIMING PASS slow func: setup WNS 3.9 ps between registers, -5.6 ps on ports, 4 failing; hold WNS 27.7 ps between registers, 54.6 ps on ports, 0 failing; 0 nets without parasitics in 28 s

A run fails on negative setup or hold slack between registers, of either
level or across them, and also on each of these: a
missing input file, a top without an instance of ``duc_partition``, an
instance that is not linked to the partition netlist, a cell with signal
pins but no timing view, a SPEF that can't be read at its path, a net with
a load but no parasitics, a register clock pin without a clock, a generated
clock without its master, constraints that can't be read, and a mode with
no timed endpoint. A driver without a load needs no parasitics and is only
counted, unused adder outputs among them. A run that stops
before its verdict, for a crash or an error of the tool, gets a ``FAIL``
line from make with the exit code.

What it does not cover
~~~~~~~~~~~~~~~~~~~~~~

The check uses the flow's extraction, not sign-off's own, so its slacks
differ from sign-off's by a few picoseconds on the same path. It chooses
the reference register of each port budget among all ``core_clk`` registers,
the partitions' included, where sign-off takes the top's registers alone,
so a port path's slack here is not the port budget's. Port paths are
therefore reported beside the register paths and left to sign-off's port
budgets; the failing count includes them. It reports no slew,
capacitance, fanout or pulse-width checks, and it does not time the typical
corner. Like sign-off, it takes the SRAM paths from typical models with a
10% derate, so they are estimates. The first results and their comparison
with sign-off are in ``runs/flat_timing.rst``.

How it fails
~~~~~~~~~~~~

On the snapshot of the routed levels, the fast ``func`` run passes with
+77.3 ps of setup slack. With a copy of the functional SDC in which
``core_clk`` has a period of 600 ps instead of 678.168 ps, given through
``FLAT_SDC_func``, it failed::

    FLAT TIMING FAIL fast func: setup WNS -0.8 ps, TNS -0.8 ps, 1 failing; hold WNS 7.5 ps, 0 failing; 0 nets without parasitics (setup slack below 0) in 20 s

With a copy of the partition's SPEF that lacks 2,000 of its 84,371 nets,
given through ``FLAT_PARTITION``, it failed on the parasitics alone, 2,000
nets in each copy::

    FLAT TIMING FAIL fast func: setup WNS 77.3 ps, TNS 0.0 ps, 0 failing; hold WNS 4.2 ps, 0 failing; 8000 nets without parasitics (8000 nets without parasitics) in 20 s

.. list-table:: Settings
   :header-rows: 1
   :widths: 24 30 46

   * - variable
     - default
     - effect
   * - ``FLAT_TOP``
     - ``build/flow/sardana_duc``
     - folder of the top's ``final.v`` and ``final.spef``
   * - ``FLAT_PARTITION``
     - ``build/flow/duc_partition``
     - folder of the partition's ``final.v`` and ``final.spef``
   * - ``FLAT_SDC_func``, ``FLAT_SDC_shift``
     - the top's SDC of the mode
     - constraints of each mode
   * - ``FLAT_OUT``
     - ``build/flow/flat_timing``
     - folder of the reports and logs
   * - ``FLAT_THREADS``
     - 4
     - threads of each run
   * - ``HOLD_FLOW``
     - none
     - with 1, the routed levels are taken as they stand instead of being
       brought up to date first

Floorplan check
---------------

``make check-floorplan`` reads each level's routed database and checks the outline against the
2:1 shape, the partition's utilization (cell area over core area) against the band of 67.5 to
68.5%, the top's row utilization, the SLVT share, pin sides and layers, the supply and routing
layers, that every region box lies inside the core, the carrier regions and gates, the SRAM
orientations and halos, the channels, and the scan chains, which it follows through buffers,
inverters and the top's ``scan_en`` gates.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - routed partition of run E (103.248 x 166.320 um)
     - ``FAIL utilization: 67.41% of the core, wanted 67.5 to 68.5%``
   * - routed partition of run F with the core's top edge moved down 3.24 um
     - ``FAIL utilization: 69.69% of the core, wanted 67.5 to 68.5%``
   * - routed top of run L, whose ramp regions ran from 45 to 2,000 um
     - ``FAIL regions_inside: 10 regions, outside the core: ramp0 ramp3``
