Simulation checks
=================

Two short simulations of the project's own stand beside sign-off. The
four-state reset check runs the RTL of ``sardana_duc``, and then the final
netlists of both levels, through power-up and shows that no control output
is unknown once the resets end, also while a carrier comes up with live link
data. The scan shift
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
memory word starts at X. Inputs that the stimulus below does not name are
held at known values (0, with ``s_axi_bready`` and ``s_axi_rready`` at 1), and
``test_mode`` and ``scan_en`` are 0. The run has two parts. The first watches
the block idle after the resets. The second adds carrier 0 with link 0
carrying words, so that the ingest FIFOs, a carrier and the sums must be
known as well.

.. list-table:: Stimulus
   :header-rows: 1
   :widths: 22 78

   * - input
     - drive
   * - ``core_clk``
     - 678 ps period
   * - ``ing_clk0``
     - 12 core periods, starting 1.25 ns after the ``core_rst_n`` release
   * - ``ing_clk1`` to ``ing_clk3``
     - 12 core periods from time 0, at phases of 3.01, 4.70 and 7.33 ns
   * - ``ing0_valid``, ``ing0_data``
     - a valid word at every ``ing_clk0`` edge, also during ``ing_rst_n0``;
       word ``n`` holds ``n*1237 + 4099*c`` as I and
       ``n*2741 + 613*c + 77`` as Q of carrier field ``c``, modulo 2^16
   * - ``core_rst_n``
     - low from time 0 through 64 rising edges of ``core_clk``
   * - ``cfg_rst_n``
     - low from time 0 through 16 rising edges of ``cfg_clk_out`` after the
       ``core_rst_n`` release
   * - ``ing_rst_n0`` to ``ing_rst_n3``
     - low from time 0 through 8 rising edges of the link's own clock
   * - AXI4-Lite
     - idle, then one read of ``ID`` 300 core cycles after the last release,
       then the accesses of the second part
   * - ``sysref``
     - one pulse of four core cycles in the second part

Each reset is released at the falling edge that follows the last of those
rising edges, so it sees exactly the minimum length of the chapter
*Interface*. The check releases ``core_rst_n`` first and ``cfg_rst_n`` after
it, the order that release 1.1 required, and each ingest reset on its own
clock. Release 1.2 allows any release order (specification, *Resets*), and
the check applies only this one. ``cfg_clk`` has no edges while the core is in
reset, so ``cfg_rst_n`` ends about 35 core cycles after ``core_rst_n``.
``ing_rst_n0`` ends last, about 106 ns after time 0.

Link 0's clock starts only after the core reset. A running link clock lets
the core reset clear the write side of the FIFOs as well, through the copy of
the core reset that the write side takes, so with all links running from time
0 the ingest reset synchronizer could be left out without a trace. With link
0 late, only ``ing_rst_n0`` clears the write side of partition 0's FIFOs. The
chapter *Integration* asks only that each reset is held for its minimum
length on its running clock, which a link clock that starts after the core
reset still meets.

The second part starts 400 core cycles after the last release. Every access
runs on ``cfg_clk_out``, and an access that gets no handshake within 32
``cfg_clk_out`` cycles ends the part.

.. list-table:: Second part
   :header-rows: 1
   :widths: 8 40 52

   * - step
     - access
     - expected
   * - 1
     - read ``FIFO_STATUS`` of carrier 0 (``0x0808``)
     - known, running bit set
   * - 2
     - write step 1 of partition 0's ramp profile (``0x1008``, ``0x100C``),
       lane 0 gain ``0x8000``
     - OKAY
   * - 3
     - write ``NCO_FREQ`` of carrier 0 (``0x0800``) with ``0x1555_5555``
     - OKAY
   * - 4
     - write ``CONTROL`` with ``0x0000_0F01``: ``RAMP_SHIFT`` 15, ``ARM``
     - OKAY
   * - 5
     - ``sysref`` pulse, then ``STATUS`` read until ``TIME_VALID``
     - ``TIME_VALID`` within 32 reads
   * - 6
     - read ``TIME_NOW_LO``, push an add of carrier 0 stamped 120 cycles
       later (``QUEUE_LO``, ``QUEUE_HI``)
     - OKAY
   * - 7
     - read ``CARRIER_STATE`` until bit 0 is set
     - bit 0 within 32 reads
   * - 8
     - 1,200 core cycles with carrier 0 enabled
     - ``dac_i`` or ``dac_q`` not 0 in at least one cycle

With ``RAMP_SHIFT`` at 15 the ramp ticks every 32,768 cycles, so carrier 0
stays at step 1 for the rest of the run and no profile word is read that was
not written. The gain must not be 0, because a gate-level multiplier gives 0
for an X operand times 0 and would hide an X sample.

.. list-table:: Checks
   :header-rows: 1
   :widths: 32 68

   * - outputs
     - rule
   * - ``dac_ovr``, ``cfg_clk_out``, every ``s_axi_*`` output, ``scan_out``
     - not X or Z in any core cycle from the last release to the end of the
       run, except ``s_axi_rdata`` as below
   * - ``s_axi_rdata``
     - from the first ramp write on, judged only while ``s_axi_rvalid`` is 1
   * - ``dac_i``, ``dac_q``
     - not X or Z from 21 core cycles after the last release to the end
   * - ``cfg_clk_out``
     - at least one rising edge for every two core cycles watched, less one
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid``, ``s_axi_rvalid``
     - 0 while ``cfg_rst_n`` is held, from the fourth ``cfg_clk_out`` edge
       after the ``core_rst_n`` release
   * - read of ``ID``
     - ``s_axi_rvalid`` within 32 ``cfg_clk_out`` cycles, with
       ``0x5344_0001`` and OKAY
   * - every other access
     - as in the table of the second part, with known read data

The 21 cycles are LT (11 cycles, chapter *Datapath*) and ten more samples
for the equalizer's eleven-tap history, since every carrier is disabled and
each partition sum is zero after the reset. A ramp write loads
``s_axi_rdata`` with the word that it overwrites, and a word that was never
written is X in the SRAM model, hence the rule for ``s_axi_rdata``. Samples are taken at the falling
edge of ``core_clk``. Every unknown output is named in an ``ERROR`` line with
the number of samples at which it was unknown and the first of them, and the
run ends with ``RESET XCHECK FAIL`` and exit code 1. The log also gives the
core cycle after the ``core_rst_n`` release at which each output first became
known. A run that has no result 5,000 core cycles after time 0, 2.5 times
its normal length, ends with ``RESET XCHECK FAIL: no result`` and the state of
the resets. That happens when ``cfg_clk_out`` never toggles, because the
release of ``cfg_rst_n`` and every access wait for its edges.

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

.. list-table:: Results, final netlists of release 1.0
   :header-rows: 1
   :widths: 14 22 20 44

   * - run
     - ``dac_i``, ``dac_q`` known
     - ``s_axi_rdata`` known
     - result
   * - RTL
     - core cycle 17
     - core cycle 10
     - pass, 0.2 s
   * - netlist
     - core cycle 1, already during the core reset
     - core cycle 8
     - fail at the first ramp write, 4.5 s with the netlists written

The cycles count from the ``core_rst_n`` release, as the logs give them. The
times are those of the make targets, on four threads. The RTL run ends with:

::

    carrier 0 enabled at core cycle 626 after the last release, dac_i or dac_q not 0 at 1094 of the 1201 samples after
    RESET XCHECK PASS: no control output unknown in 1827 core cycles after the resets, dac_i and dac_q known within 21, carrier 0 live for 1201

The first part passes in both runs, as it did before the second part was
added. Every output is known as early as in the RTL run or earlier, and the
largest difference is at the DAC ports. The equalizer's taps stay X until the
configuration reset loads the default coefficients. While the partition sums
are zero, the RTL's product of an X tap and a zero sample is X, whereas the
gate-level multiplier gives 0. In the netlist run the read of ``FIFO_STATUS``
passes, and the write response to the second ramp write never becomes known:

::

    ERROR: write of 00000000 to 100c: bvalid x, bresp x0 after 32 cfg_clk_out cycles, expected 1, 00
    ERROR: s_axi_bvalid unknown at 192 of 634 samples, first 442 core cycles after the last release
    ERROR: s_axi_rvalid unknown at 192 of 634 samples, first 442 core cycles after the last release
    ERROR: carrier 0 was not brought up
    FATAL: tb/reset_xcheck_tb.sv:502: RESET XCHECK FAIL: 10 checks failed

The cause is described below under *Commands at power-up*. It is a finding
of the design at power-up, not a fault of the netlist, and it stays listed
until the design or the power-up sequence changes.

Commands at power-up
~~~~~~~~~~~~~~~~~~~~

In release 1.1 the slave passes ramp accesses, ``ARM`` and the capture
commands to the core side through its ``command`` register on ``cfg_clk``,
which the core side takes as a one-cycle request (``command_first``). That register is reset by
the slave's ``cfg_rst_n`` tree, whose two stages are plain flops on
``cfg_clk``. At power-up the core side leaves its reset first, and the
first two ``cfg_clk`` edges after the release find the tree still unknown,
so ``command`` is unknown for those edges while the core side is already
running. The core side therefore takes a request of unknown kind. The queue's
clear handshake after the core reset has the same exposure, because its
``cfg_clk`` side is reset by the same tree.

In the netlist run, internal probes in a scratch copy of the testbench showed
``command`` at X for three ``cfg_clk`` edges after the core release, and
then ``access_pending`` of partition 0's ramp player and ``armed`` of the
capture block at X for the rest of the run. The ramp write then never
finishes in simulation. With ``command`` forced to 0 until ``cfg_rst_n`` is
released, the ramp writes passed and the ``QUEUE_HI`` push was answered with
an unknown ``s_axi_bresp`` from the queue's clear handshake. The RTL run
does not see any of this, because an ``if`` with an X condition takes its
``else`` branch.

In silicon the unknown values are random. A ramp request then completes and
its ``access_pending`` clears, which the gate-level simulation cannot show.
A random ``ARM`` is undone by ``cfg_rst_n``, which also clears the
scheduler's ``armed``. Capture, which only the core reset clears, can stay
armed without a write until software writes ``CAPTURE_CONTROL``. A ramp
access at power-up can also write a random word into a ramp profile before
software writes the profile. The RTL is frozen, so the
netlist run of this check fails until an ECO or a power-up rule removes the
exposure. On release 1.1's final netlists it failed with ten checks
(release run, ``runs/release_1_1.rst``).

Release 1.2 removes the exposure by its ECO (``eco/rtl.patch``). The core
side takes a command only while ``cfg_rst_n_core`` is high, a ``core_clk``
register of the ``cfg_clk`` reset synchronizer's output, and the queue's read
side ends its clear only at an acknowledge seen while it is high. At power-up
that register is low from the first ``core_clk`` edge, and after the release
it rises one ``core_clk`` cycle after the synchronizer's output. The tree
clears ``command`` and the acknowledge no later than the edge at which the
synchronizer's output rises, so neither is taken while it is unknown, in any
release order of the resets. The chapter *Top control* describes the change.
The four-state reset check is run on release 1.2's final netlist, and the
run record of release 1.2 gives its result.

What it shows and what it does not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check shows that the resets, at their minimum lengths and in the
release order above, bring every control output of the block to a known value,
including the ones that depend on registers without a reset. It shows this
for one start state, all X, under Verilog's X semantics, which are
optimistic at an ``if`` or ``case`` whose condition is X. The netlist run
has gates in place of those statements, so it passes without that optimism.
Only the cell models keep some, at their clock, reset and scan enable pins,
which are known in this run. It does not cover
a reset of one domain alone, a reset in mid-traffic or any other release
order, which belong to the block testbench. It watches the
block's ports only, not the registers inside. A reset fault whose X does not
reach a port is therefore not seen. The second part brings the write and
read sides of link 0's FIFOs, carrier 0's datapath, partition 0's sum and the
equalizer with live data to the ports, which the first part left idle. It
does not exercise carrier 1 or partitions 1 to 3, whose links carry no words.
The netlist run uses zero-delay models, so it says nothing about recovery and
removal timing at the synchronizers, which static timing covers.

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

    ERROR: s_axi_bvalid unknown at 428 of 1827 samples, first 0 core cycles after the last release
    FATAL: tb/reset_xcheck_tb.sv:502: RESET XCHECK FAIL: 1 checks failed

The output is gated by the synchronized ``cfg_rst_n``, so it stays 0 while
that reset is held and turns X once it ends. The first write response of the
second part makes it known again.

For the netlist run, a copy of the final partition netlist was made whose
ingest reset synchronizer (``u_ingest_reset.u_write_reset``) has the RESETN
pins of its three flops on the tie-high net that already drives their SETN
pins (``_3800_`` in that netlist), with this command:

::

    sed -E '/u_write_reset\.stage/,/SETN/ s/\.RESETN\([^)]*\)/.RESETN(_3800_)/' \
      build/checks/duc_partition/final/netlist.v > build/checks/duc_partition/tied.v

Given through
``XPROP_NETLIST_duc_partition=build/checks/duc_partition/tied.v``, the run
failed in 2.4 s with exit code 2 from make. The write side of link 0's FIFOs is
never cleared, because link 0's clock starts after the core reset, so the
write pointers stay X and the read side's level with them. These lines are
the ones that the untied netlist does not give:

::

    ERROR: read of 0808: rvalid 1, rdata 000000xX, rresp 00 after 9 cfg_clk_out cycles, expected 1, known, 00
    ERROR: FIFO_STATUS of carrier 0 is 00000000, expected running with link 0 live
    ERROR: s_axi_rdata unknown at 4 of 634 samples, first 414 core cycles after the last release
    FATAL: tb/reset_xcheck_tb.sv:502: RESET XCHECK FAIL: 13 checks failed

The rest of its 13 checks are those of the untied netlist. In a scratch copy
of the testbench with link 0's clock running from time 0, the tied copy gave
no error at ``FIFO_STATUS``, since the core reset then clears the write side. Because that run
stops at the first ramp write, the X of the tied synchronizer was seen at
``FIFO_STATUS`` and not yet at ``dac_i`` and ``dac_q``. The tied copy passed
the earlier version of the check, which had no carrier and no link traffic.

The two runs below were made with that earlier version, which ended 400 core
cycles after the last release.

A copy of the top's final netlist was given to the netlist run in which the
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

Carrier gate proofs
-------------------

Three proofs in ``formal/`` show that the carrier clock gates change no
output while the ramp player drives them. A lane whose gate were open in
every cycle would give the same partition sums as the gated lane. Each runs in SymbiYosys from the project's root, for example
``sby -f formal/partition_mask.sby -d build/formal/partition_mask``, and
passes only with ``PASS`` in the status file of its folder. A failed proof,
an error or a time-out fails it.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - proof
     - design and engine
     - property
   * - ``carrier_clear``
     - two copies of ``duc_carrier``, every register made an output,
       SMT solver over two steps
     - from two independent start states, one edge with all 17 clear copies
       high and ``reset`` or ``restart`` high leaves every register bit
       (5,173) and both outputs equal
   * - ``partition_mask``
     - ``duc_partition`` with ``formal/carrier_stale.sv`` for each carrier,
       ``core_clk`` and the gates modelled edge by edge, PDR
     - after a core reset, a lane that missed a ``core_clk`` edge at its gate
       since its last full clear is never added into ``sum_i`` or ``sum_q``
   * - ``ramp_restart``
     - ``duc_ramp_player`` with its SRAM cut out, PDR
     - after a core reset, a carrier enable rises only in the cycle in which
       its restart is sent, given ramp ticks at least 8 cycles apart

In ``partition_mask`` each carrier is a model that sets a flag at a
``core_clk`` edge that its gate holds back, clears it at a gated edge with a
full clear, and drives 1 on both outputs while flagged and 0 otherwise. The
link and configuration clocks are held low, since the model takes no data. The
proof assumes of the partition's inputs only that a carrier enable rises
together with its ``nco_sync``, which ``ramp_restart`` shows of the ramp
player. The three results together give the argument in ``runs/mutants.rst``
for the top's mutant 12.

The proofs take 7 s, 3 s and under 1 s. Each was seen to fail on a bad
input. ``carrier_clear`` failed at step 1 with the clear copies high but
neither ``reset`` nor ``restart``, since the NCO's phase accumulator then
keeps its own value. ``partition_mask`` failed at step 23 without the
assumption on ``nco_sync``, and at step 21 on a copy of
``rtl/duc_partition.sv`` whose sum masks each lane by ``enable_input``
instead of ``enable_last``. ``ramp_restart`` failed when ramp ticks could
come in any cycle, which a time base reload allows (see
``runs/mutants.rst``).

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

Clock slew check
----------------

The constraints of both levels limit the slew on clock paths to 60 ps in
both modes (``set_max_transition 60 -clock_path [all_clocks]``). The clock
slew check measures every pin of each level's clock tree on its final layout
at the slow and the fast corner, in each mode, and reports the worst slew of
each clock region with the pin that gives it. It runs one session for each
level and mode, with both corners in it, on four threads.
``mk/clock_slew.mk`` holds the targets and ``scripts/clock_slew.tcl`` the
session.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - runs
   * - ``make clock-slew``
     - both levels, and fails unless all four runs pass
   * - ``make clock-slew-LEVEL``
     - both modes of ``duc_partition`` or ``sardana_duc``

.. list-table:: Inputs
   :header-rows: 1
   :widths: 24 76

   * - input
     - source
   * - layout
     - ``final.odb`` of the level, with its routed wires extracted by the
       flow's extraction
   * - cells
     - ``LIBERTY`` at the slow corner and ``LIBERTY_FAST`` at the fast one,
       and at the top the partition's views ``duc_partition_ss.lib`` and
       ``duc_partition_ff.lib``
   * - constraints
     - ``constraints/LEVEL_func.sdc`` in ``func`` and
       ``constraints/LEVEL_shift.sdc`` in ``shift``, with every clock
       propagated

Pins and regions
~~~~~~~~~~~~~~~~

The clock nets are the ones that the timer finds in the clock network of the
mode. Every pin on them is checked: the clock ports, the inputs and outputs
of clock buffers, inverters, gates and muxes, the clock pins of registers,
latches and SRAMs, and at the top the clock pins of each partition copy. The
``cfg_clk`` divider drives the ``cfg_clk`` mux as data, so the timer leaves
its output out of the clock network. The check therefore follows each mux
input that is not on a clock net back through buffers and inverters, and
where that ends at a clocked cell it adds the leg to the mux's region. At
the top that leg is the divider's clock pin and output, one inverter and the
mux's ``A1`` input.

Each pin belongs to one region. The regions follow those of the clock
report, with the top's trunk and tree and the ingest clocks added.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - level
     - region
     - pins
   * - ``duc_partition``
     - ``g_lane[N].u_gate.u_icg``
     - each carrier gate and the tree below it
   * -
     - ``shared``
     - ``core_clk`` from its port to the gates, and the registers behind no
       gate
   * -
     - ``cfg_clk``
     - ``cfg_clk`` from its port
   * -
     - ``ing_clk``
     - ``ing_clk`` from its port, and the write clock mux
       (``u_write_clock.u_mux``) with the tree below it
   * - ``sardana_duc``
     - ``trunk``
     - ``core_clk`` from its port to the partitions' pins: root, branch and
       leg buffers
   * -
     - ``top tree``
     - the buffers of the top's own ``core_clk`` tree
   * -
     - ``top registers``
     - the clock pins of the top's ``core_clk`` registers
   * -
     - ``u_part0`` to ``u_part3``
     - the clock pins of each partition copy
   * -
     - ``SRAMs``
     - the clock pins of the seven SRAMs
   * -
     - ``cfg_clk``
     - the divider, the ``cfg_clk`` mux (``u_clocks.u_cfg_mux.u_mux``), its
       trunk, tree and registers, and ``cfg_clk_out``
   * -
     - ``ing_clk``
     - the ports ``ing_clk0`` to ``ing_clk3`` and their buffers

Every region must hold pins in every mode, except the top's ``ing_clk``.
The top's shift constraints hold the link clocks low, so that region is empty
in shift and left out.

The wires are those of the level's final layout as the open extractor gives
them with the platform's via resistances (``flow/extract.tcl``), read from a
SPEF. That extraction gave sign-off's delays at every endpoint that ``make
extraction-correlation`` compares, and on release 1.6's top it gives sign-off's
62.02 ps at ``core_clk_west_buffer/A`` to the tenth of a picosecond. Each
release's target names the SPEF of its top (the one its flat timing reads)
and the open extraction of release 1.3's partition; ``make
clock-slew-LEVEL`` on another folder extracts ``LEVEL/final.def`` into
``LEVEL/open.spef`` beside it.

The limit is read back from the timer once the constraints are read: the
constraints are written out again and the ``set_max_transition -clock_path``
line of each clock is read. A pin's limit is that of the tightest clock that
reaches it, and the divider's leg takes the tightest of all. A rise or fall
limit binds both edges. The slew at a pin is that of the late analysis, the
worse of the rising and the falling edge, and at an input it includes the
wire. Timing derates do not change slews.

How it fails
~~~~~~~~~~~~

Each run writes ``clock_slew_MODE.txt`` and its log in the level's folder.
The report gives the limits read, then for each corner and region the
number of pins, the number over the limit, the worst slew, its edge and the
pin, and then the worst 40 pins over the limit at each corner. Its last line
is the verdict, for example::

    CLOCK SLEW PASS: duc_partition func, 12124 pins in 5 regions, worst 57.0 ps rise at clkbuf_leaf_29__1251_/A, slow, limit 60 ps

The run fails on a pin over its limit and on each of these: a clock of the
mode without a ``set_max_transition -clock_path`` line, a limit line that
can't be read, a region that must hold pins and holds none, a clock net that
no clock port reaches, and a pin without a slew. A layout without routed
wires, a missing or empty SPEF, a time unit other than ps, a missing clock port or clock mux, and
constraints that the timer can't read end the run with an error, and make
fails. The target fails unless both reports of the level end with
``CLOCK SLEW PASS``, so a missing report fails it too.

Results on release 1.0
~~~~~~~~~~~~~~~~~~~~~~

The check was run on copies of the final databases of release 1.0 (commit
1e42b90), with the four constraint files of that commit and the 60 ps line
added as above. Each run took 15 to 25 s on four threads and at most 2.1 GB.
Both modes gave the same worst slew in every region. Only the pin counts
differ. In shift the top's partition copies have no ``ing_clk`` pin, and the
partition's ``ing_clk`` region loses its port, its first buffer and the mux
input that they drive.

.. list-table:: Worst slew in ps, release 1.0, limit 60 ps
   :header-rows: 1
   :widths: 16 22 10 9 9 34

   * - level
     - region
     - pins
     - slow
     - fast
     - worst pin
   * - ``duc_partition``
     - ``g_lane[0].u_gate.u_icg``
     - 5,416
     - 57.0
     - 40.9
     - ``clkbuf_leaf_29__1251_/A``
   * -
     - ``g_lane[1].u_gate.u_icg``
     - 5,416
     - 55.1
     - 40.9
     - ``clkbuf_leaf_84__1250_/A``
   * -
     - ``shared``
     - 457
     - 42.4
     - 34.7
     - ``clkbuf_0_core_clk/A``
   * -
     - ``cfg_clk``
     - 234
     - 28.2
     - 17.9
     - ``clkbuf_leaf_1_cfg_clk/A``
   * -
     - ``ing_clk``
     - 601
     - 44.1
     - 30.6
     - ``clkbuf_leaf_1__1249_/A``
   * - ``sardana_duc``
     - ``trunk``
     - 16
     - **88.5**
     - **76.5**
     - ``core_clk_east_buffer/A``
   * -
     - ``top tree``
     - 605
     - 57.6
     - 42.8
     - ``clkbuf_2_3_0_core_clk_top/A``
   * -
     - ``top registers``
     - 8,892
     - 41.4
     - 28.4
     - ``u_equalizer.row_q[0][7][19]$_DFF_P_/CLK``
   * -
     - ``u_part0`` to ``u_part3``
     - 3 each
     - 20.3
     - 15.2
     - ``u_part2/ing_clk``
   * -
     - ``SRAMs``
     - 8
     - 36.2
     - 25.7
     - ``u_queue.u_ram.u_ram/rclk``
   * -
     - ``cfg_clk``
     - 1,562
     - **110.6**
     - **97.7**
     - ``cfg_clk_east_buffer/A``
   * -
     - ``ing_clk``
     - 12
     - 18.8
     - 10.5
     - ``ing_clk0_buffer/A``

The partition passes in both modes, with 3.0 ps to spare at the slow
corner, and so does the top's own tree, with 2.4 ps. The top fails in both modes with 13 pins over the limit at the slow
corner and 4 at the fast one, all on the two trunks::

    CLOCK SLEW FAIL: sardana_duc func, 17 pin slews over the limit (13 at slow, 4 at fast); worst 110.6 ps rise at cfg_clk_east_buffer/A, slow, limit 60 ps

.. list-table:: Pins over 60 ps at the top, release 1.0
   :header-rows: 1
   :widths: 46 27 27

   * - pin
     - slow, ps
     - fast, ps
   * - ``cfg_clk_east_buffer/A``
     - 110.6
     - 97.7
   * - ``cfg_clk_west_buffer/A``
     - 92.0
     - 76.2
   * - ``core_clk_east_buffer/A``
     - 88.5
     - 76.5
   * - ``core_clk_west_buffer/A``
     - 84.5
     - 71.8
   * - ``core_clk_u_part0_buffer/A`` to ``core_clk_u_part3_buffer/A``
     - 65.5 to 68.3
     - 55.2 to 57.0
   * - ``cfg_clk_u_part0_buffer/A``, ``cfg_clk_u_part1_buffer/A``
     - 61.9, 67.6
     - 49.6, 56.5
   * - ``u_clocks.u_cfg_mux.u_mux/Y``, ``cfg_clk_root_buffer/A``,
       ``cfg_clk_top_buffer_delay0/A``
     - 65.2 to 65.8
     - 34.0 to 35.5

Each trunk runs from its root buffer beside the port, at the centre of the
south edge, to a branch buffer near a quarter and three quarters of the
width, and from each branch buffer to a leg buffer under each partition pin.
One BUFx12f drives each of these nets, on wires whose rule of double width and
spacing the router tapers to the default width:
248 um of routed wire from the ``core_clk`` root to both branch buffers, 254
um from the ``cfg_clk`` root, and 125 to 145 um from each branch buffer to
its two legs. At the slow corner the branch buffers see 84 to 111 ps and
the leg buffers 62 to 68 ps. The ``cfg_clk`` mux (AO22x2) drives 32 um to two BUFx12f and gives
65 ps. The timer's own max-slew report of the top in ``func``, run on the
same database and constraints, lists the same 13 pins with the same slews at
the slow corner. The remedy belongs in the top's clock tree script: the
feeds split at the root with a repeater on each, shorter branch wires, and a
buffer at the mux output. That moves the trunk's delay, which the clock
report must then confirm. Until then the top misses the limit.

.. list-table:: Bad inputs, release 1.0 databases
   :header-rows: 1
   :widths: 44 56

   * - input
     - result
   * - the four constraint files with a limit of 20 ps
     - ``FAIL`` at both levels in both modes; partition ``func``: 12,100
       pins over at the slow corner and 4,482 at the fast one; top
       ``func``: 10,949 and 3,816
   * - the partition's ``func`` constraints of commit 1e42b90, without the
       line
     - ``FAIL no set_max_transition -clock_path for core_clk``, and the same
       for ``cfg_clk`` and ``ing_clk``
   * - the partition's ``func`` constraints with
       ``set_max_transition 50 -clock_path -rise [get_clocks core_clk]``
       added
     - ``core_clk`` read as 50 ps, the other clocks as 60 ps; ``FAIL``
       with 209 pins over at the slow corner, all behind the carrier gates
   * - the partition's ``shift`` constraints without the ``cfg_clk`` clock
     - ``FAIL no clock pin in region cfg_clk``
   * - the partition's ``func`` constraints with the limit written ``6O``
     - the timer refuses the line, the run ends with an error and make
       fails

Results on release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Partition run I and top run W pass in both modes. The trees are built for
the limit, and the top's trunk has a BUFx24 root buffer for each half
(``runs/release_1_1.rst``). These figures came from the flow's own
extraction, which the check read until release 1.7 (below).

.. list-table:: Worst slew at SS, both modes alike
   :header-rows: 1
   :widths: 22 24 12 42

   * - level
     - region
     - slew
     - pin
   * - ``duc_partition``
     - worst of all regions
     - 52.5 ps
     - a product register of carrier 1's polyphase filter
   * - ``sardana_duc``
     - top registers
     - 57.0 ps
     - ``u_equalizer.group_i[0][0][3]``
   * - ``sardana_duc``
     - trunk
     - 55.7 ps
     - ``core_clk_west_buffer/A``
   * - ``sardana_duc``
     - ``cfg_clk``
     - 53.2 ps
     - ``cfg_clk_u_part0_buffer/A``

Results on the open extractor's parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the flow's extraction the check read 55.7 to 57.0 ps at the tops of
releases 1.1 to 1.6, while sign-off, with the SDC's clock limit, found
0.06202 ns at ``core_clk_west_buffer/A`` of release 1.6's top at SS. On the
open extractor's parasitics (``runs/trunk_eco_1_7.rst``, runs C1 and C2):

.. list-table:: Worst slew at SS, both modes alike, limit 60 ps
   :header-rows: 1
   :widths: 34 14 52

   * - layout
     - slew
     - pin, verdict
   * - release 1.3's partition
     - 51.0 ps
     - a product register of carrier 1's polyphase filter, PASS
   * - tops of releases 1.2 to 1.6
     - 62.0 ps
     - ``core_clk_west_buffer/A``, the only pin over the limit, FAIL
   * - release 1.7's top
     - 58.8 ps
     - ``core_clk_u_part0_buffer/A``; ``core_clk_west_buffer/A`` 58.4 ps, PASS

The tops of releases 1.2 to 1.6 are the bad input on which the check is seen
to fail. ``make eco-clock-slew-listed``, in CI, runs the check on release
1.2's top and passes only when both modes fail with that pin as the only one
over the limit, since CI can't build release 1.7. The check also failed as it
must on release 1.7's top with the west feed's net taken out of the SPEF
(``FAIL 1 clock nets without parasitics``) and with a SPEF that does not
exist (an error, exit 1).

What it does not cover
~~~~~~~~~~~~~~~~~~~~~~

The typical corner is not run. The slews come from the open extractor's
SPEF, without crosstalk. A clock net whose driver the SPEF does not annotate
fails the run, but a SPEF of another layout with the same netlist is not
detected. Each level is measured alone: the
partition's clock ports are driven by the constraints' driving cell
(BUFx4), where in the block the top's leg buffers (BUFx12f) drive them, and
the top measures up to the partition's pins, loaded as the partition's views
give them. The SRAM clock pins load the tree as the typical-only SRAM
models give them, so the SRAM figures are estimates. A pin without a slew
was not seen on these databases, so that failure is untested. The regions
rely on the two clock muxes' instance names and on the carrier gates being
the partition's only integrated clock gates, and a renamed mux stops the run
with an error.

.. list-table:: Settings
   :header-rows: 1
   :widths: 34 26 40

   * - variable
     - default
     - effect
   * - ``CLOCK_SLEW_FLOW``
     - ``build/flow``
     - folder of ``LEVEL/final.odb`` and of the partition's views; the
       reports are written beside the databases
   * - ``CLOCK_SLEW_SDC_LEVEL_MODE``
     - the level's SDC of the mode
     - constraints of each level and mode
   * - ``CLOCK_SLEW_SPEF_LEVEL``
     - ``CLOCK_SLEW_FLOW/LEVEL/open.spef``
     - parasitics of the level's final layout; the release targets name
       their own
   * - ``CLOCK_SLEW_THREADS``
     - 4
     - threads of each run

Checks of the release 1.7 top
-----------------------------

Release 1.7's top is release 1.6's routed top with the west ``core_clk`` feed laid again and three
flavour swaps (``runs/trunk_eco_1_7.rst``); ``mk/trunk_eco.mk`` holds the targets, and ``make
signoff`` runs them on what ships.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - runs
   * - ``make trunk-eco-clock-report``, ``trunk-eco-clock-slew``, ``trunk-eco-slvt-share``
     - the clock report, the clock slew (both levels, open extractor) and the SLVT share
   * - ``make trunk-eco-flat-timing``, ``trunk-eco-check-floorplan``
     - flat timing with release 1.3's partition, and the floorplan and chain check
   * - ``make trunk-eco-netlist``
     - ``scripts/netlist_swaps.py``: the final netlist against release 1.6's with the listed swaps
       applied; each swap must name another flavour of the same cell, and any other difference
       fails
   * - ``make trunk-eco-wires``, ``trunk-eco-xor``
     - every net off the list keeps its wires; the GDS against release 1.6's with M2 to M7, their
       vias and the implant layers allowed to differ
   * - ``make trunk-eco-handoff``
     - the views, with the LEF compared with release 1.6's

``scripts/netlist_swaps.py`` was seen to fail on release 1.7's netlist before its swaps, given
two swaps (``NETLIST SWAPS FAIL: 2 lines differ beyond the 2 swaps``). The equivalence, scan
shift and four-state reset checks are not rerun on release 1.7: its netlist differs from release
1.6's in three cells' flavour only, which the netlist check confirms, and sign-off's equiv and rtl
checks pass on it.

Checks of the release 1.2 top
-----------------------------

Release 1.2's top is release 1.1's routed top with the ECO of ``doc/eco.rst``, so the top's checks
run on ``build/eco``, which is what ships, and the partition's on release 1.1's unchanged
partition. ``mk/eco.mk`` holds the targets.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - runs
   * - ``make eco-clock-report``, ``eco-clock-slew``, ``eco-slvt-share``
     - the clock report, clock slew and SLVT share of the ECO's top
   * - ``make eco-flat-timing``
     - flat timing of the ECO's top with release 1.1's partition
   * - ``make eco-check-floorplan``
     - the floorplan and chain check of the ECO's top
   * - ``make eco-equiv``
     - the ECO's routed netlist against the patched RTL, with the used spare flops named after
       their registers (``eco/registers.txt``)
   * - ``make eco-scan-shift``, ``eco-reset-xprop``
     - the scan shift and four-state reset checks on the ECO's netlist, chains traced from it
   * - ``make eco-reset-xprop-rtl``
     - the four-state reset check on the patched RTL
   * - ``make check-formal-eco``
     - ``tick_spacing`` and ``ramp_restart_eco`` on the patched RTL
   * - ``make eco-handoff``
     - the ECO's views, with its LEF compared with release 1.1's by ``scripts/lef_compare.py``

``scripts/lef_compare.py`` takes the PIN statements in any order and compares every statement. It
was seen to fail on a copy of the ECO's LEF with one rectangle of the VDD pin moved by 10 nm
(``LEF COMPARE FAIL: 1 differences: pin VDD``). The equivalence proof was seen to fail on a copy of
the ECO's netlist with ``spare_8_6`` turned from NOR2 into OR2 (exit 2), and without the pairing
of the spare flops it found no relation between the registers after 1,800 s (exit 2), so the
pairing is needed.

Release 1.1's top is still rebuilt, as the ECO's start, and CI routes it, holds it to the flow
gate and runs the sign-off command's early checks and the floorplan check on it. Its equivalence
and four-state reset checks are no longer run by CI or make signoff. The reset check failed on its
netlists (``Netlist run``) and passes on release 1.2's.

Reset crossing check
--------------------

Each reset synchronizer is cleared by its reset port without a clock, so its output falls at any
point of the clock cycle. A register that takes that output through logic can capture a changing
input and resolve late. The project therefore keeps the asynchronous fall to the synchronizer
stages and to one register behind each synchronizer, its registered copy, from which the reset
tree and the functional logic take the reset. The reset crossing check holds a synthesized
netlist to that rule, and it fails while a register other than a synchronizer stage or that one
copy takes the output of an asynchronously cleared register without a register between. Gates
before the copy are allowed, as in the partition's ``write_hold``, which takes the ingest reset
synchronizer's output through an OR gate. ``scripts/reset_crossing.py`` is the check and
``mk/reset_crossing.mk`` holds its targets.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - target
     - runs
   * - ``make check-reset-crossing``
     - the partition's netlist (``build/flow/duc_partition/synth.v``) with its RTL, and release
       1.6's top (``build/reset_eco/synth.v``) with its patched RTL; both must pass
   * - ``make check-reset-crossing-1.5``
     - release 1.5's top (``build/eco/synth.v``) with its patched RTL, which must fail and name
       ``u_clocks.phase`` and ``u_clocks.divider``
   * - ``make check-reset-crossing-cases``
     - the hand-written netlists of ``tests/cases/reset_crossing``, each against its expected exit
       code and name

The targets depend on the synthesized netlists only, so they run synthesis when its inputs have
changed and never a layout stage. Each run takes 5 to 7 s and less than 0.5 GB. The reports are
written to ``build/reset_crossing/``.

What it checks
~~~~~~~~~~~~~~

The check reads one flat netlist, the kit's LEF files and the SRAM LEF files for pin directions
and cell classes, and the RTL files of the level. A cell with a ``CLK`` pin is a register, a cell
of class ``BLOCK`` in the LEF is a macro, and every other cell is logic. A module that the netlist
instantiates but the LEF files do not define is taken from the RTL as a black box, with the
directions of its port list (``duc_partition`` at the top).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - term
     - meaning
   * - source
     - a register whose ``RESETN`` or ``SETN`` pin is on a net that is not constant; tie cells,
       literals and logic whose inputs are all constant give constant nets
   * - synchronizer stage
     - a register inside an instance of ``duc_reset_sync`` or ``duc_sync``, that is, a register
       whose name holds ``.INSTANCE.stage[`` or begins with ``INSTANCE.stage[``, where the
       instance names are found in the RTL files
   * - taker
     - any other register, macro or black box that the source's output reaches, directly or
       through logic
   * - copy
     - the taker of a source that has exactly one

The trace starts at the output pins of each source and runs through logic cells and ``assign``
statements. It ends at every register, macro and black box that it reaches. Reaching the
``RESETN`` or ``SETN`` pin of another register is not counted, since that register is then a
source of its own. Every other input pin counts, the ``D`` pin and also the enable of a clock gate
or a clock pin. A macro or black box pin is named as ``INSTANCE/PIN``, because the level above
cannot see what the register behind that pin is. Output ports that the trace reaches are listed
but do not fail the check. A source fails when it has more than one taker. The stages that it
feeds do not count against it.

The report has a line on the netlist, one line for each source with its copy or its takers, its
stages and its output ports, and the verdict as the last line. The check exits with 0 on
``RESET CROSSING PASS``, with 1 on ``RESET CROSSING FAIL``, which gives the number of takers
beyond one copy and the failing sources, and with 2 on ``RESET CROSSING ERROR``. An error is
given for a missing or unreadable file, netlist text or a statement that the check does not read
(for example ``reg`` or positional connections), a cell that neither the LEF files nor the RTL
define, a pin whose direction is not known, an instance of a module of the netlist itself, which
is then not flat, and a netlist without a source.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - netlist
     - sources
     - result
   * - ``duc_partition``
     - 3
     - pass, ``u_ingest_reset.u_write_reset.stage[2]`` with the copy
       ``u_ingest_reset.write_hold``
   * - release 1.5's top
     - 6
     - fail, 57 takers beyond a copy at ``u_clocks.u_core_sync.stage[2]`` and
       ``u_clocks.u_cfg_sync.stage[2]``
   * - release 1.6's top
     - 6
     - pass, ``u_clocks.u_core_sync.stage[2]`` with the copy ``u_clocks.core_tree_n``, and
       ``u_clocks.u_cfg_sync.stage[2]`` with the copy ``u_clocks.cfg_tree_n`` and the stage
       ``u_clocks.u_cfg_core_sync.stage[0]``

The netlists are those that the make rules synthesize from the sources of each release. Release
1.5's report gives these lines, the first cut short here after its first takers::

    source u_clocks.u_cfg_sync.stage[2]: FAIL, 56 registers take its output (u_clocks.cfg_rst_n_core, u_clocks.cfg_tree_n, u_regs.address[10], ...
    source u_clocks.u_core_sync.stage[2]: FAIL, 3 registers take its output (u_clocks.core_tree_n, u_clocks.divider, u_clocks.phase), stages none, output ports none
    RESET CROSSING FAIL: 57 registers take the output of an asynchronously cleared register beyond its registered copy, at 2 of 6 such registers (u_clocks.u_cfg_sync.stage[2], u_clocks.u_core_sync.stage[2])

In release 1.5 the ``cfg_clk`` divider (``phase`` and ``divider``) takes ``core_sync_n`` beside
``core_tree_n``, so a core reset that falls inside their setup or hold window can give a runt
``cfg_clk`` pulse. ``cfg_rst_n_core`` takes ``cfg_sync_n`` beside ``cfg_tree_n``. The AXI4-Lite
slave gates its ready and valid outputs with ``cfg_sync_n`` and took its own handshakes from the
gated outputs, so the fall also reached the ``D`` pins of 54 of its registers (``address``,
``write_data``, ``state``, ``writing``, ``strobe_full``, ``b_valid`` and ``r_valid``). In the
netlist the path to ``u_regs.b_valid`` ran from the synchronizer's ``QN`` pin through an inverter,
the AND2 gate that drives ``s_axi_bvalid``, an AND3, an inverter and an OA211 to the ``D`` pin.
Release 1.6 moves the divider to ``core_tree_n``, puts the two-stage synchronizer
``u_cfg_core_sync`` before ``cfg_rst_n_core``, and lets the slave's handshakes take its own
flags, so only the ports stay gated.

How it fails
~~~~~~~~~~~~

The cases of ``tests/cases/reset_crossing`` are written for the check and described in the
folder's ``README.rst``. The good netlist passes. A second register on the synchronizer's output
and a counter fed through an AND gate each fail with exit 1 and are named, and a cell that the kit
does not have ends the run with exit 2. Beyond the cases, the check was seen to stop with exit 2
on a ``reg`` statement, on an unknown pin of an ``INVx1``, on a positional connection, on a
missing LEF file and on a netlist whose synchronizer has its ``RESETN`` pins on the tie-high net.

What it does not cover
~~~~~~~~~~~~~~~~~~~~~~

The check is structural. It does not know the clocks, so it neither tells a register of another
domain from one of the synchronizer's own, nor judges which of several takers ought to be the
copy. It reads synthesized netlists, not the final ones with their scan flops and buffers. The
stages are found by instance name, so a register named ``stage`` inside another instance of the
same name would pass as a stage. Recovery and removal timing at the synchronizers belong to
static timing.

Core reset sweep
----------------

A core reset alone stops ``cfg_clk`` while the AXI4-Lite slave may be in the middle of an access
into the core side. The interface promises that such an access is answered OKAY only when it was
carried out, and SLVERR otherwise. The locked bench sweeps a core reset over a ramp write, a ramp
read and a capture read (``r2_axi_core_reset``). ``tb/core_reset_sweep_tb.sv`` sweeps it over the
other writes that pass a request to the core side, on the top's RTL.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - target
     - runs
   * - ``make check-core-reset-sweep``
     - release 1.6's patched RTL, which must print ``CORE RESET SWEEP PASS``
   * - ``make check-core-reset-sweep-1.5``
     - release 1.5's patched RTL, which must fail with at least one OKAY answer not carried out

Each sweep point brings the block up with both resets, sets a precondition, starts one access from
a master on ``cfg_clk_out`` and asserts ``core_rst_n`` alone a quarter cycle after a chosen core
edge, for 64 core cycles. The offsets run from 3 core cycles before the access's handshake to 16
after its undisturbed response, so both ``cfg_clk`` phases are taken. Both targets run in about a
second and write their logs to ``build/checks/core_reset_sweep/``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - access
     - points
     - effect checked after the release
   * - ``STATUS`` write 1 to clear
     - 24
     - ``OVR_PEAK`` and ``BAD_OPCODE`` set beforehand and cleared, ``OVR_POWER`` kept; SLVERR
       allows both cleared or neither
   * - ``CONTROL`` write ``0x0A01``
     - 24
     - ``RAMP_SHIFT`` reads 10, and ``ARMED`` follows the arm where the reset leaves it visible
   * - ``CAPTURE_CONTROL`` arm
     - 24
     - the post-trigger count and the armed state, with no capture triggered
   * - ``QUEUE_HI`` push
     - 28
     - a response shown before ``cfg_clk_out`` stopped is OKAY, a push in flight is SLVERR with
       ``PUSH_ERROR``, a push accepted after the release follows the clear's edge 4 rule,
       ``QUEUE_LEVEL`` reads 0 and a later push is taken
   * - ramp word, high half
     - 32
     - the whole 64-bit word on OKAY, the old or the new word on SLVERR, the next word unchanged

At every point the bench also checks the clock: ``cfg_clk_out`` toggles at core edge +1 after the
fall, is low from edge +2, rises first at edge 5 after the release and has no phase shorter than a
core cycle. The slave's outputs hold while the clock is stopped, and no response shows later than
edge +1 of the fall. An unknown response, a third response code or an access without a response
within 300 core cycles fails.

Release 1.5's RTL fails the sweep: ``CONTROL``, ``CAPTURE_CONTROL`` and ramp writes cut at offsets
+0 to +2 are answered OKAY and not carried out, and ``cfg_clk_out`` stops one edge earlier and
restarts at edge 4.

What it does not cover
~~~~~~~~~~~~~~~~~~~~~~

The simulation has no delays, so every bring-up gives the same ``cfg_clk`` phase and a reset
edge never falls inside a register's setup and hold window. ``s_axi_bready`` and
``s_axi_rready`` stay high, so no response is held back across a reset. An arm that the core side
took before the fall is cleared by the reset and cannot be seen (20 points each for ``CONTROL``
and ``CAPTURE_CONTROL``), nor can an entry that the queue's clear empties before the scheduler
takes it (9 points). Only arming is tested, not disarming. The ``STATUS`` write clears two of the
five sticky bits. A push accepted after the release is tried at edge 1 only. Reads are not swept
here.
