Partition
=========

A partition (``duc_partition``) takes one transport link, moves each of its
``CARRIERS`` carriers (two in this build) into the ``core_clk`` domain through
an ingest FIFO, interpolates each carrier by 12, mixes it with its NCO,
scales it by its ramp gain and adds the enabled carriers into the 20-bit
partial sum. A partition's carriers are its lanes, ``l`` = 0 to
``CARRIERS - 1``. Each carrier's datapath sits behind a regional clock gate. The shared logic outside the gates holds the partition's input
registers, the core reset pipeline, the FIFO read sides, the configuration
registers and the partial sum. The arithmetic is that of the datapath chapter,
and the port rules are those of the interface chapter and the specification.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - unit
     - clock
     - function
   * - ``duc_partition``
     - all
     - input registers, gate enables, core reset pipeline, clear copies, one
       ``duc_clock_gate`` for each lane, write clock multiplexer,
       ``scan_out``
   * - ``duc_ingest_reset``
     - write clock, ``core_clk``
     - ingest reset synchronizer and the hold of each FIFO side while the
       other side is in reset
   * - ``duc_ingest_fifo``
     - write clock, ``core_clk``
     - one carrier's FIFO: storage and write side, read side, status
   * - ``duc_partition_cfg``
     - ``cfg_clk``, ``core_clk``
     - configuration bus, ``NCO_FREQ`` and ``NCO_PHASE`` of each lane, read
       path, ``core_clk`` copies
   * - ``duc_carrier``
     - gated
     - frame phase, carrier gain register, the six stages below
   * - ``duc_hb1``, ``duc_hb2``
     - gated
     - half-band interpolators by 2
   * - ``duc_poly3``
     - gated
     - polyphase interpolator by 3
   * - ``duc_nco``
     - gated
     - phase accumulator and CORDIC
   * - ``duc_mixer``, ``duc_gain``
     - gated
     - complex mixer and ramp gain
   * - ``duc_multiplier``
     - gated
     - pipelined multiplier used by the five stages above
   * - ``duc_partial_sum``
     - ``core_clk``
     - masked sum of the carrier outputs

Clocks
------

Four clocks reach the partition's registers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - clock
     - registers
   * - ``core_clk``
     - input registers, reset pipeline, clear copies, FIFO read sides,
       ``core_clk`` copies of the configuration, partial sum
   * - gated ``core_clk``
     - all registers of carrier ``l``, behind gate ``g_lane[l].u_gate``
   * - ``cfg_clk``
     - configuration input registers, lane registers, ``cfg_rdata``
   * - write clock
     - FIFO storage and write pointers, ingest reset synchronizer. The write
       clock is ``ing_clk`` in functional mode and ``core_clk`` with
       ``test_mode`` = 1 (``duc_clock_mux``).

The enable of gate ``l`` is a dedicated input register, ``gate_enable[l]``,
which takes ``carrier_en[l]`` ORed with the reset stage, with no logic between
the register and the gate. All gates are therefore open while the partition's
core reset is active, and the synchronous clears of the carrier registers take
effect. ``scan_en`` drives the test enable of all gates. Paths between
``core_clk`` and ``cfg_clk`` are synchronous. Only the FIFO pointers,
the ingest reset holds and the overflow flag cross between the write clock and
``core_clk``, each through a three-stage ``duc_sync``. The FIFO storage is read
on ``core_clk`` only for words that the synchronized write pointer already
counts, and that path needs no synchronizer.

Resets
------

All registers use synchronous resets. The only asynchronous reset is inside
``duc_reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - register
     - edge after the port
     - function
   * - ``reset_input``
     - 1
     - ``core_rst_n`` input register, which resets the ``tick``,
       ``carrier_en`` and ``nco_sync`` input registers and ``enable_last``
   * - ``reset_stage``
     - 2
     - pipeline stage
   * - ``gate_enable[l]``
     - 3
     - holds gate ``l`` open, as the OR with ``carrier_en[l]``
   * - ``reset_lane[l]``
     - 3
     - resets the phase accumulator and the gain register of carrier ``l``
   * - ``clear_lane[l][g]``
     - 3
     - clear of register group ``g`` of carrier ``l``, the OR of the reset
       stage and ``nco_sync[l]``
   * - ``reset_shared``
     - 3
     - FIFO read sides and the core side of ``duc_ingest_reset``

A core reset of one cycle at ``core_rst_n`` therefore clears the carriers at
the third edge after the port register takes it. ``cfg_rst_n`` is registered
on ``cfg_clk`` at the boundary and clears the configuration input and lane
registers and ``cfg_rdata`` one edge later. The ``core_clk`` copies of the
configuration follow the lane registers within one cycle and need no reset.

Ingest FIFO
-----------

Each FIFO holds eight 32-bit words in flip-flops, with I in the lower half.
The write and read pointers are four bits wide, binary for addressing and Gray
coded for the other side, and each Gray pointer is a register on the side
that advances it.

Write side
~~~~~~~~~~

At each write clock edge with ``ing_valid`` set the word is stored if the FIFO
is not full and the write side is not held. A word that arrives while the FIFO
is full is discarded and sets the overflow flag. The FIFO is full when the
write pointer leads the synchronized read pointer by eight. A link word has
no input register before the FIFO, because the write side stores the word on
the edge that samples ``ing_valid``.

Read side
~~~~~~~~~

The read side counts the unread words from the synchronized write pointer and
its read pointer, without a further register. A word written at a write clock
edge inside core cycle ``u`` is therefore counted from cycle ``u + 3``. In
each cycle in which the ``sample_tick`` input register is high:

* A read side that is not running starts if it counts at least four words,
  takes the oldest word and is running from the next cycle.
* A running read side takes the oldest word if it counts at least one.
* A running read side that counts none sets the underflow flag and stops
  running, so that it waits for four words again.

The output register holds the taken word in the cycle after the tick and zero
in all other cycles, also after a tick that takes no word. Its valid flag is
high in each cycle after a tick, except after a tick in the cycle in which the
``nco_sync[l]`` input register is high. That tick is not passed to the
restarted carrier, and its word is discarded. The read side runs whether its
carrier is enabled or not.

Reset of one side
~~~~~~~~~~~~~~~~~

The write side is held while its synchronized ingest reset is active or while
it sees the core reset (``reset_shared``) through three write clock stages.
The hold is a register on the write clock, so it changes one write clock edge
before the write pointer returns to zero, and the read side sees the hold
first. The read side is held while the core reset is active or while it sees
the write side's hold through three ``core_clk`` stages. A held side keeps its
pointers at zero. A held write side discards link words, and a held read side
counts no words, does not run and sets no underflow. Both pointers therefore
stay at zero until both sides are out of reset, and a reset of either side
empties the FIFO.

Status
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bit
     - ``FIFO_STATUS`` field
   * - 0
     - running, the read side's register
   * - 1
     - overflow, set on the write clock, cleared while the write side is held
       (link reset or core reset), seen through three ``core_clk`` stages
   * - 2
     - underflow, sticky, cleared by a core reset or by writing 1 to bit 2.
       A set in the same cycle as a clear wins.
   * - 7:4
     - level, the read side's count of unread words, 0 to 8, and 0 while the
       read side is held

Carrier
-------

Frame phase
~~~~~~~~~~~

All schedules inside a carrier follow a one-hot frame phase of 12 values.
Phase 1 is the cycle after the FIFO output register offers a sample, and the
phase then advances by one each cycle up to 11 and returns to 0. Phase 0 holds
from a restart until the first sample, and the cleared stages repeat a single
slot with zero data and stay at zero. A sample arrives every 12 cycles, at the
end of phase 0. A sample interval other than 12 cycles disturbs the samples
in flight.

Restart and clear
~~~~~~~~~~~~~~~~~

The registers of a carrier are cleared at each edge that ends a cycle with a
core reset copy or the ``nco_sync`` input register high. The clear reaches the
registers through 17 copies, one for each group of registers: the frame phase,
the datapath registers of each stage, and the product registers of each
channel of each stage. No copy drives more than about 1,100 registers. After a
restart in cycle ``C + 3`` all registers of the carrier hold zero in cycle
``C + 4``, except the phase accumulator, which holds ``NCO_PHASE``, and the gain
register, which holds the gain input register of cycle ``C + 3``. The gain
register takes the gain input register at each edge that the gate passes, and
the reset clears it.

Multipliers
~~~~~~~~~~~

Each multiplier cuts its second operand into slices of at most six bits,
registers the product of the first operand and each slice, and registers the
sum of these products. A product is ready two cycles after its operands.

Half-band 1
~~~~~~~~~~~

The line holds ``x[n]`` to ``x[n-25]`` and shifts when a sample arrives. The
even output sums 13 symmetric pairs. Pair 0 has a fixed coefficient and needs
no multiplier. Pairs 1 to 12 share one multiplier for each
channel over the 12 cycles of the frame, pair ``i`` being selected in phase
``i mod 12``. The odd output is ``4 * x[n-12]``, read from the line, and the
time-shared multipliers serve the even output over the whole frame.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - phase
     - step
   * - 1 to 11, 0
     - pair and coefficient of pairs 1 to 12 into the operand registers
   * - 4
     - accumulator starts with the pair 0 term, the rounding constant and the
       product of pair 1
   * - 4 of the next frame
     - accumulator complete, and ``y1[2n]``, rounded and saturated, enters
       the half-band 2 line
   * - 10 of the next frame
     - ``y1[2n+1]`` enters the half-band 2 line

Half-band 2
~~~~~~~~~~~

The line holds ten outputs of half-band 1 and shifts at phases 4 and 10. Its
even output sums five symmetric pairs on one multiplier for each channel, a
pair each cycle from the cycle after the shift. The result is complete two
cycles into the next half frame, at phases 1 and 7, and the odd output, a
delayed half-band 1 output, follows three cycles later at phases 4 and 10.

Polyphase
~~~~~~~~~

The line holds eight outputs of half-band 2 and shifts at phases 1, 4, 7 and
10. Phases 0 and 2 of the prototype are mirror images, and phase 1 is
symmetric. With pairs ``a = y2[n-m]`` and ``b = y2[n-7+m]``, ``m = 0 .. 3``, the
three outputs of one input follow from three sums of four products:

.. code-block:: text

   S  = sum( (h3[3m] + h3[21-3m]) * (a + b) )
   D  = sum( (h3[3m] - h3[21-3m]) * (a - b) )
   A1 = sum( h3[3m+1] * (a + b) )

   y3[3n]   = SAT_18( R_18(S + D) )
   y3[3n+1] = SAT_18( R_17(A1) )
   y3[3n+2] = SAT_18( R_18(S - D) )

``S + D`` and ``S - D`` are twice the sums of the outer phases. The results
therefore equal those of the datapath chapter bit for bit. The four multipliers of each
channel compute ``S``, ``D`` and ``A1`` in the three cycles after a shift, and
the output register holds the three outputs in the three cycles that follow
``A1``. A coefficient bit that is the same in all three slots is a constant,
and the others come from six slot registers.

NCO
~~~

The phase accumulator adds the ``core_clk`` copy of ``NCO_FREQ`` at each edge
that the gate passes. The CORDIC takes one iteration in each of 18 stages. The
first two stages keep only the direction of their iteration and the residual
angle, because ``x`` and ``y`` still follow from the fixed start vector. The
angle register of each stage is as wide as the angle of the iteration before
it needs. Two more stages round and clamp the octant values and map them to
the quadrant. The cosine and sine registers therefore hold the values for the
accumulator of 20 cycles before.

Mixer and gain
~~~~~~~~~~~~~~

The mixer multiplies the polyphase output register by the cosine and sine
registers on four multipliers, and its output register holds the rounded and
saturated sums. The gain stage multiplies that register by the carrier gain
register on two multipliers, and its output register is the carrier output
register.

Pipeline constants
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - constant
     - cycles
     - path
   * - LP
     - 33
     - tick ``T``, FIFO output register ``T + 1``, half-band 1 line ``T + 2``,
       half-band 2 line ``T + 18``, polyphase line ``T + 27``, polyphase
       output register ``T + 33``
   * - LM
     - 6
     - mixer products 2, mixer output register 3, gain products 5, carrier
       output register 6
   * - LN
     - 26
     - cosine and sine registers 20, then as LM
   * - LG
     - 3
     - gain products 2, carrier output register 3
   * - LS
     - 2
     - masked pair sums 1, partial sum output register 2

Partial sum
-----------

A carrier's output register changes only at an edge that its gate passes, and
it is new in a cycle only if the gate was open in the cycle before. Each
carrier output is therefore masked by ``enable_last[l]``, which holds the
``carrier_en`` input register of the cycle before. The frozen output that a
carrier added again still holds is left out, and the last output of a carrier
whose gate closes is counted. One register for each pair of lanes holds the
pair's masked sum (one register in this build), and the ``sum_i`` and
``sum_q`` output registers hold the sum of the pairs. The sum is exact,
because up to four 18-bit carriers fit in 20 bits.

Configuration
-------------

The configuration input registers take ``cfg_sel``, ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` at each ``cfg_clk`` edge, and a write updates its
lane register at the next edge. A read loads ``cfg_rdata`` at the same edge,
the second after the edge that set the top's ``cfg_sel`` send register, and
``cfg_rdata`` holds that word until the next read. A write leaves it
unchanged. Words ``4l + 3`` and all words from ``4 * CARRIERS`` on (8 in this
build) read 0, and writes to them are ignored. A write to ``FIFO_STATUS`` with
bit 2 set clears the underflow flag of lane ``l`` at the second ``core_clk``
edge after the write edge. The ``core_clk`` copies of ``NCO_FREQ`` and
``NCO_PHASE`` take the lane registers at each ``core_clk`` edge.

Test
----

``scan_out`` is 0 in the RTL. Scan flip-flops and chains are inserted by the
flow.
