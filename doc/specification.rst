Sardana-DUC specification
=========================

Partition boundary
------------------

Every signal between ``sardana_duc`` and ``duc_partition`` is registered at
both ends. The top's send register launches it, and the partition's input
register captures it one edge later. Times below count edges of the signal's
own clock.

.. list-table::
   :header-rows: 1

   * - signal
     - clock
     - rule
   * - ``gain[16l+15:16l]``
     - ``core_clk``
     - lane ``l``'s gain; the carrier's gain register takes the partition input
       register's value at the next edge
   * - ``carrier_en[l]``
     - ``core_clk``
     - drives lane ``l``'s clock gate enable straight from the partition input
       register; 1 opens the gate for the following cycle
   * - ``nco_sync[l]``
     - ``core_clk``
     - one-cycle pulse with the ``carrier_en`` rise of an add from rest; at the
       next edge the carrier clears its filters and loads its NCO phase
   * - ``sample_tick``
     - ``core_clk``
     - one cycle in twelve, the same cycle in every partition
   * - ``sum_i``, ``sum_q``
     - ``core_clk``
     - partial sum of the enabled carriers, from the partition's output
       register
   * - ``core_rst_n``
     - ``core_clk``
     - synchronized core reset from the top, active low, pipelined inside
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - synchronized configuration reset from the top, active low
   * - ``cfg_sel``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_clk``
     - one access for each cycle with ``cfg_sel`` set; ``cfg_addr`` is the word
       address ``w`` of the partition's register table
   * - ``cfg_rdata``
     - ``cfg_clk``
     - read word, from the partition's output register, held from the second
       ``cfg_clk`` edge after the one that set the top's ``cfg_sel`` send
       register until the next access
   * - ``ing_clk``, ``ing_rst_n``, ``ing_valid``, ``ing_data``
     - ``ing_clk``
     - the block's link ports, passed straight through the top
   * - ``test_mode``, ``scan_en``
     - static
     - from the block ports
   * - ``scan_in[j]``, ``scan_out[j]``
     - ``core_clk`` in shift
     - chain ``j`` of the partition
