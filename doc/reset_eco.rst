Release 1.6 ECO
===============

Release 1.6 fixes three faults of the top's RTL around a core reset on release 1.5's routed top.
The RTL change is ``eco/reset_rtl.patch``, applied after ``eco/rtl.patch``. The layout change
uses spare cells that release 1.1 placed, so no cell is added, removed or moved, and only the
wires of the nets below change. The partition is release 1.3's.

Faults
------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - fault
     - release 1.5
     - release 1.6
   * - ``QUEUE_LEVEL`` after a core reset
     - the read pointer's synchronizer gets no ``cfg_clk`` edge during the reset, so for the first
       ``cfg_clk_out`` edges after the release the level counts from the pointer before the reset
       and reads up to 127
     - the level register takes 0 while the queue's clear is under way
   * - an access cut by a core reset
     - the reset sets the finished flags, so a ramp access or capture read that it cuts is
       answered OKAY without having been carried out, with stale or zero data
     - ``command_cut``, set by the core reset and cleared when the core side takes a command,
       answers such an access SLVERR, and a cut capture read fails
   * - ``cfg_clk`` at the assertion of ``core_rst_n``
     - ``phase`` and ``divider`` take the synchronizer's output, whose fall is asynchronous, so a
       fall inside their setup and hold window can give a runt ``cfg_clk`` pulse
     - both take ``core_tree_n``, the synchronizer's registered copy

Two more registers took a reset synchronizer's output beside its registered copy, which the reset
crossing check (``make check-reset-crossing``) finds: ``cfg_rst_n_core`` beside ``cfg_tree_n``,
and 54 registers of the AXI4-Lite slave through its gated ready and valid flags. Release 1.6
puts a two-stage ``duc_sync`` (``u_cfg_core_sync``) before ``cfg_rst_n_core`` and lets the
slave's handshakes take its own flags, so that only the ports stay gated.

The chapters *Interface*, *Top control* and *Specification* give the behaviour.

Patched logic
-------------

.. code-block:: systemverilog

   if (!core_tree_n) begin phase <= 1'b0; divider <= 1'b0; end   // duc_clocks
   duc_sync #(.STAGES(2)) u_cfg_core_sync (.d(cfg_sync_n), .q(cfg_rst_n_core), ...);

   level <= clear_request ? '0 : fill;                             // duc_queue

   if (!core_rst_n) command_cut <= 1'b1;                           // duc_axi_regs, core_clk
   else if (command_first) command_cut <= 1'b0;
   if (!core_rst_n) capture_failed <= 1'b1;
   if (command_cut && (command_seen || state == STATE_WAIT_RAMP))  // cfg_clk, first in the block
     {s_axi_bresp, s_axi_rresp} <= {RESPONSE_SLVERR, RESPONSE_SLVERR};
   end else if (ar_ready && s_axi_arvalid) begin ...                // handshakes on the flags

``command_seen`` equals ``command`` at every ``cfg_clk`` edge, and it is used in the answer
because ``command`` has no time to spare on its way to ``command_first``. The answer comes first
in the response block, so the netlist takes it only where each response holds its value.
Synthesis of the patched RTL gives three registers more than release 1.5's:
``u_clocks.u_cfg_core_sync.stage[0]`` and ``stage[1]`` in place of ``u_clocks.cfg_rst_n_core``,
and ``u_regs.command_cut``, all ``DFFHQNx1`` without reset. ``eco/reset_registers.txt`` pairs the
spare flops with them for the equivalence proof, and gives ``capture_failed`` the name that its
new reset value gives it in synthesis.

Spares
------

The patch uses groups 6 to 9, 18, 20 and 21. Group 19 is left alone: the register file's wires
wall in the pin of its flop, and the router left shorts there. Each new gate sits beside the
signal that drives it weakly or beside the loads that it serves, so that no weak driver has a long
wire: the level bits whose next state comes straight from a full adder of the queue's subtractor
are gated in groups 8 and 20 beside it, the answer to a cut access is made in group 18 beside the
responses, and long wires are driven by INVx2 spares. Gates that sit on critical paths take
their inputs from copies that have time to spare. The register of the core reset,
``u_clocks.core_rst_n_regs``, drives the slave's reset paths, whose setup slack at SS is a few
ps, so the new gates take its copy after the first buffer of its hold chain to a scan input;
loaded on the register itself, they made the path to ``u_regs.capture_data[13]`` miss setup by
4.2 ps at SS. ``!clear_request`` for the level gates comes from the BUFx4 of its register's hold
chain.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - spare
     - function
     - connections
   * - ``spare_6_1`` (INV)
     - ``core_tree_n``
     - A: QN of ``u_clocks.core_tree_n``; Y to the B input of the AND gate before ``phase`` and
       ``divider``, in place of the synchronizer's copy
   * - ``spare_7_7`` (AOI22), ``spare_7_6`` (NOR2)
     - ``cfg_sync_n``, inverted twice
     - both used as inverters between ``spare_7_1`` (release 1.2's copy of ``cfg_sync_n``) and
       ``spare_7_9``: in shift ``cfg_clk`` is ``core_clk``, and without them the stage missed hold
       by 8.3 ps at FF
   * - ``spare_7_9`` (DFF)
     - ``u_cfg_core_sync.stage[0]``
     - D: ``spare_7_6``; QN to ``spare_7_2``
   * - ``spare_7_2`` (INV)
     - ``u_cfg_core_sync.stage[0]``
     - Y to D of ``spare_20_9``, which is now ``u_cfg_core_sync.stage[1]`` and keeps driving
       ``cfg_rst_n_core``
   * - seven pairs, each a NAND2 (or an AOI22 used as one) and an inverter (or a NOR2 used as
       one): bits 0 ``spare_9_3``/``9_2``, 1 ``20_3``/``8_5``, 2 ``21_3``/``21_1``, 3
       ``20_4``/``20_5``, 4 ``21_4``/``21_2``, 5 ``20_7``/``20_6``, 6 ``8_7``/``8_2``
     - ``fill[i] && !clear_request``
     - A: the level bit's next state, B: ``!clear_request`` from the hold chain's BUFx4; Y to D
       of ``u_queue.level[i]``
   * - ``spare_9_9`` (DFF)
     - ``command_cut``
     - D: ``spare_9_8``; QN to ``spare_9_1``
   * - ``spare_9_8`` (AO22)
     - ``!core_rst_n || command_cut && !command_first``
     - A1, A2: ``!core_rst_n``, the copy of ``u_clocks.core_rst_n_regs`` after the first buffer
       of its hold chain; B1: ``spare_9_1``; B2: ``!command_first`` (output of ``u_regs._05438_``)
   * - ``spare_9_1`` (INVx2)
     - ``command_cut``
     - A: QN of ``spare_9_9``; Y to ``spare_9_8`` and to ``spare_18_7``
   * - ``spare_20_2`` (INVx2), ``spare_18_1`` (INV)
     - ``command_seen`` and its complement beside the responses
     - A of ``spare_20_2``: QN of ``u_regs.command_seen``, its only new load
   * - ``spare_18_4`` (NAND2)
     - ``!(state == STATE_WAIT_RAMP)``
     - the two state terms of ``u_regs._05774_``, the AND3 that gives the ramp answer
   * - ``spare_18_3`` (NAND2)
     - ``command_seen || state == STATE_WAIT_RAMP``
     - A: ``spare_18_1``, B: ``spare_18_4``
   * - ``spare_18_7`` (AOI22), ``spare_18_2`` (INVx2)
     - the answer, ``command_cut && (command_seen || state == STATE_WAIT_RAMP)``, and before it
       its complement
     - AOI22 used as a NAND2 of ``spare_9_1`` and ``spare_18_3``; the INVx2 drives the four
       gates below
   * - ``spare_18_8``, ``spare_7_8`` (AO22)
     - held ``s_axi_rresp[1]`` and ``s_axi_bresp[1]``, or the answer
     - replace the register's value at the AND3 that holds ``s_axi_rresp[1]`` and on the held
       term of the AO33 before ``s_axi_bresp[1]``
   * - ``spare_18_5``, ``spare_7_5`` (NOR2)
     - held ``s_axi_rresp[0]`` and ``s_axi_bresp[0]`` and not the answer
     - A: QN of the register, B: the answer; Y to the AND gate that holds the register's value.
       Both bits are 0 in every response, so this changes nothing after a configuration reset,
       but it makes the netlist follow the RTL from any power-up value as well
   * - ``spare_21_8`` (AO22)
     - ``capture_failed``'s next state or the core reset
     - A1, A2: the old next state; B1, B2: the same copy of ``!core_rst_n``
   * - ``spare_7_4`` (NAND2 used as an inverter)
     - ``aw_ready``
     - A, B: QN of ``u_regs.aw_ready``; Y to the two loads inside the slave that took
       ``s_axi_awready``

The handshakes of the slave move without a gate: the five loads inside the slave of the AND gates
that drive ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid`` go to the slave's flags. ``aw_ready``'s flag is an INVx1 whose wire runs to the
port's gate at the block's edge, so its two loads take ``spare_7_4``'s copy instead and the flag
keeps its load and wires. ``flow/reset_eco_edit.tcl`` checks every net that it taps against the
register that it must copy, through buffers and inverters, before it wires.

Nets and routing
----------------

The edit leaves 72 nets to route: the outputs of the used spares, the nets whose pins moved and
the tie-low nets of the seven groups. A buffered copy of the ramp answer that lost its only load
keeps its driver alone. The routing is release 1.2's (``flow/eco_route.tcl``): every other net is
held as fixed metal in a window around the pins, and the 72 nets are routed on M2 to M4 inside it.
Nine of the 72 had wires on M5 to M7 in release 1.5, which are removed with the rest of their
wires, so those layers change where they ran; V7, M8, V8 and M9 are unchanged, and cells, fill,
decap, straps and the clock tree stay as release 1.5 left them. ``make reset-eco-wires``
(``scripts/eco_wires.py``) fails if a net that is not on the list changed a wire, or if a listed
net has a wire above M4, and ``make reset-eco-xor`` fails on any difference from release 1.5's
GDS outside M2 to M7 and their vias.

Spare registers
---------------

``spare_7_9``, ``spare_20_9`` and ``spare_9_9`` have no reset and are on no scan chain, as the
spare flops of release 1.2. The synchronizer's stages need none, because ``cfg_rst_n`` is asserted
before ``core_rst_n`` is released and ``core_clk`` runs during the core reset, so
``cfg_rst_n_core`` is low from the second ``core_clk`` edge. ``command_cut`` is set by every core
reset. In scan test none of them is set or read by the chains.
