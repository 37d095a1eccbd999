Simulation checks, first results
================================

``make check-reset-xprop`` and ``make check-scan-shift`` (chapter *Simulation
checks*) were first run on four threads each. The reset check ran on
the RTL of the working tree. The scan check ran with ``HOLD_FLOW=1`` on the
stitched databases already in the build folder, whose DEFs have the SHA-256
prefixes ``df6397eb8d4c3f5c`` (``duc_partition``, 70,792 cells) and
``ec6447a8caadf1df`` (``sardana_duc``, 50,637 cells), and on the partition's
finished database (``SCAN_STAGE=final``).

.. list-table::
   :header-rows: 1
   :widths: 26 28 16 30

   * - check
     - input
     - result
     - wall time
   * - reset, four-state
     - ``sardana_duc`` RTL
     - pass
     - 0.18 s
   * - scan shift
     - ``duc_partition``, stitch
     - pass
     - 0.64 s simulation
   * - scan shift
     - ``sardana_duc``, stitch
     - pass
     - 0.62 s simulation
   * - scan shift, both levels
     - netlists, tables and simulations
     - pass
     - 6.1 s
   * - scan shift
     - ``duc_partition``, final
     - pass
     - 4.8 s with its netlist
   * - reset, four-state
     - ``s_axi_bvalid`` reset removed
     - fail, as intended
     - 0.15 s
   * - scan shift
     - partition chain 1 rewired at flop 1500
     - fail, as intended
     - 0.9 s
   * - scan shift
     - top chain 9 rewired at flop 300
     - fail, as intended
     - 5.3 s with both levels' netlists

Reset check
-----------

All three resets were held at their minimum lengths. The log gives
when each output became known:

::

    dac_ovr known from core cycle 1 after the core_rst_n release (0 cfg_clk_out edges)
    s_axi_awready known from core cycle 10 after the core_rst_n release (4 cfg_clk_out edges)
    dac_i known from core cycle 17 after the core_rst_n release (7 cfg_clk_out edges)
    resets released: core_rst_n at 43392 ps, cfg_rst_n at 66783 ps, the last at 68350 ps
    RESET XCHECK PASS: no control output unknown in 400 core cycles after the resets, dac_i and dac_q known within 21

All ``s_axi_*`` outputs are unknown until the fourth ``cfg_clk_out`` edge
after the core release, because ``cfg_clk`` stands still during the core
reset and the slave's reset needs those edges. The interface chapter did not
state this. The check therefore takes the rule written in the chapter
*Simulation checks* and holds the ready and valid outputs at 0 from that edge until
``cfg_rst_n`` ends. ``dac_i`` and ``dac_q`` were known 17 core cycles after
the core release, before ``cfg_rst_n`` ended.

The bad input was a copy of ``rtl/duc_axi_regs.sv`` without the line
``s_axi_bvalid <= 1'b0;`` in the reset branch of the access state machine,
made in ``build/checks/bad/`` and run with
``make check-reset-xprop XPROP_REPLACE=build/checks/bad/duc_axi_regs.sv``:

::

    ERROR: during cfg_rst_n at 50511: awready 0, wready 0, arready 0, bvalid x, rvalid 0, expected 0
    ERROR: s_axi_bvalid unknown at 400 of 400 samples, first 0 core cycles after the last release
    RESET XCHECK FAIL: 2 checks failed

Scan shift check
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 14 30 32

   * - level and stage
     - chains
     - flops a chain
     - inversions a chain
   * - ``duc_partition``, stitch
     - 4
     - 2,849, 2,849, 2,849, 2,850
     - the same as the flops
   * - ``duc_partition``, final
     - 4
     - 2,849, 2,849, 2,849, 2,850
     - 3,023, 2,977, 3,033, 2,968
   * - ``sardana_duc``, stitch
     - 16
     - 3,425 to 3,427, of which 576 or 577 at the top
     - the same as the flops

Each chain gave its first known bit after as many shifts as it has flops, and
all 256 pattern bits right. The chain lengths agree with those that the
stitching printed. On the finished partition the repair had put an even number
of inverters on each chain, and the polarity is unchanged.

For the partition's netlist the simulator compiled and ran the check in
0.64 s. Verilator 5.046 built the same netlist and testbench in 45 s on four
threads (``elab=3.867, cvt=25.762, bld=12.335``) and passed it in two states
in 0.04 s. The check therefore runs in the simulator, in four states.

The broken partition netlist came from
``scripts/break_scan_chain.py build/checks/duc_partition/stitch/netlist.v
build/checks/duc_partition/stitch/chains_order.txt 1 1500
build/checks/bad/duc_partition_netlist.v``, which moved the SI pin of
``g_lane[0].u_carrier.u_poly.g_pair[2].g_channel[1].u_product.g_slice[1].partial[10]``
from ``_01683_`` to ``_01655_``, the scan input of the flop before it:

::

    ERROR: chain 1, pattern bit 0 (after 2849 shifts): expected 1, scan_out[1] is 0
    ERROR: chain 1 gives its first known bit after 2848 shifts, expected 2849
    ERROR: chain 1, 138 of 256 pattern bits wrong
    SCAN SHIFT FAIL: 1 of 4 chains

The same edit at flop 300 of the top's chain 9 (``u_sum.near_q[1][5]``)
gave ``chain 9 gives its first known bit after 3424 shifts, expected 3425``
and 126 wrong bits, and no other chain failed.

The first run on the edited top netlist was made without ``HOLD_FLOW``. The
RTL had changed since the top was stitched, and make brought the top's
synthesis, floorplan, scan swap and first placement up to date in
``build/flow/sardana_duc`` before it ran the check. ``HOLD_FLOW=1`` was added
so that the check can read the databases as they stand, and all other runs
above used it. The top's stitched database checked here is the one from
before that rebuild.

Not run
-------

The scan check has not run on the top's placed, routed or finished
database, which the flow had not yet produced for the current RTL, nor on
the partition's ``place``, ``cts`` and ``route`` stages. The reset check ran
with one start state (all X) and one set of ingest clock phases.
