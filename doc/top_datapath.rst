Top datapath
============

The top adds the four partition sums, equalizes the result and sends it to
the DAC on ``dac_i`` and ``dac_q``. An overrange monitor watches the samples on
those ports and raises ``dac_ovr``, and a capture unit keeps the last 1,024 of
them in two SRAMs around an overrange. Four units do this work:
``duc_sum``, ``duc_equalizer``, ``duc_overrange`` and ``duc_capture``. All of
them run on ``core_clk``. The arithmetic is that of the chapter *Datapath*,
section *Equalizer*. The pipeline constants LT and LZ of that chapter are
derived in the section *Equalizer* below.

.. list-table::
   :header-rows: 1

   * - constant
     - cycles
     - meaning
   * - overrange delay
     - 5
     - from a sample on ``dac_i`` and ``dac_q`` to its ``dac_ovr``
   * - capture read latency
     - 3
     - from a read request to ``read_valid`` or ``read_error``

Partition sum adder
-------------------

Each partition sum is registered under its partition first, because the sums
arrive from 100 um to 330 um away. Those of ``u_part0`` and ``u_part3``
then pass a second register midway to the center. The sums of ``u_part1``
and ``u_part2``, which are already near the center, are added in that same
stage. In the third stage the west sum joins the inner pair, and the east sum
arrives at the center without logic. The fourth stage adds these two values
into the 22-bit block sum. No stage adds more than two values, and the long
wires from the midway registers end in registers or in one adder. Each
partition sum therefore passes four registers, and the sum of the four
partition sum output registers of cycle ``t`` is in the block sum register in
cycle ``t + 4``. The adder neither rounds nor saturates, because four 20-bit
values fit in 22 bits.

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - placed
   * - 1
     - ``near_i``, ``near_q`` for each partition
     - under the partition
   * - 2
     - ``west`` (``u_part0``), ``east`` (``u_part3``), ``middle``
       (``u_part1`` plus ``u_part2``)
     - midway, and at the center
   * - 3
     - ``west_middle`` (``west`` plus ``middle``), ``east_center``
     - center
   * - 4
     - ``sum_i``, ``sum_q``
     - center, beside the equalizer

Equalizer
---------

The block sum register is the head of the equalizer's delay line, which is
in direct form, so that one output sample always uses taps of one set. The
pre-adders fold the conjugate-symmetric taps. Each real tap multiplies the
sum of two mirrored samples of the same rail, and each imaginary tap the
difference of two mirrored samples of the other rail. That leaves 11
multipliers for each output rail, 22 in all, each 23 by 16 bits.

A 23 by 16 bit product does not fit in one cycle at 678 ps, and neither
does a long carry. The products are therefore cut into short rows and added
in stages whose carries stay within 26 bits. The 23-bit operand is cut into
four slices: three unsigned slices of 6 bits and a signed top slice of 5
bits. Each tap times each slice is a row of 22 bits (21 for the top slice),
44 rows for each output rail. Rows of one slice have one weight and are added
without shifts, in groups of up to four and then into one sum for each slice. The last sum is cut at the rounding point, bit 18. One part adds the
bits above it of the four slice sums at their weights (``2**0``, ``2**6``,
``2**12`` and ``2**18``). The other adds the bits below it and the rounding
constant ``2**17`` and keeps only their carry into bit 18, which is 0 to 3.
The next stage adds the two parts into ``R_18`` of the full sum, and the
last one saturates to 16 bits into the output registers, which drive
``dac_i`` and ``dac_q`` directly.

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - content
   * - ``u``
     - ``sum_i``, ``sum_q`` and the delay line
     - ``S[u]`` to ``S[u-10]``
   * - ``u + 1``
     - ``operand``
     - mirrored sums and differences, 23 bits, and the center sample
   * - ``u + 2``
     - ``row``, ``top_row``
     - each tap times each slice of its operand, 44 rows a rail
   * - ``u + 3``
     - ``group``, ``top_group``
     - sums of up to four rows of one slice, 24 bits (23 for the top slice)
   * - ``u + 4``
     - ``slice``, ``top_slice``
     - one sum for each slice, 26 bits (25 for the top slice)
   * - ``u + 5``
     - ``upper``, ``round_carry``
     - bits 41:18 of the weighted slice sums, 24 bits, and the carry of the
       bits below with the rounding constant, 2 bits
   * - ``u + 6``
     - ``rounded``
     - ``R_18`` of the full sum, 24 bits
   * - ``u + 7``
     - ``dac_i``, ``dac_q``
     - ``SAT_16`` of the rounded sum

Each tap is registered in the ``core_clk`` domain before use. The tap
register takes the set that the zone register selects in the same cycle. The
taps of a zone event therefore all change at the second edge after its
commit. The rows are the only stage that reads the taps, and ``dac_i`` in
cycle ``t`` is computed from ``S[t-7]`` to ``S[t-17]`` with the set that
the zone register held in cycle ``t - 7``. With the four stages of the adder,
LT is 11 and LZ is 7.

Overrange monitor
-----------------

The monitor computes ``p = I*I + Q*Q`` of the sample on ``dac_i`` and
``dac_q``, as a 32-bit unsigned value. Each square is registered as two
partial products, the sample times its low byte (unsigned) and times its
high byte (signed). A sample is a peak when ``p`` is at least
``OVR_PEAK_THRESHOLD``.

The power detector adds ``p`` over windows of ``2**k`` samples, where ``k`` is
the window exponent, limited to 4 to 10. A window holds the samples whose
time counter values (the counter as it was while the sample was on
``dac_i``) run from a multiple of ``2**k`` up to the next multiple less one.
At the last sample of a window the sum ``E`` is compared with the threshold,
and the window is detected when ``E >= OVR_POWER_THRESHOLD * 2**k``. This is
the rule that the window's mean reaches the threshold, with no
rounding of the mean. ``E`` needs 42 bits.

A 42-bit sum followed by a 42-bit compare does not fit in the two cycles
that are left. ``E`` is therefore kept in two halves of 21 bits. The low half is
added in the cycle after ``p`` and its carry goes into the high half one
cycle later. While the high half is added, the low half is compared with the
low half of the threshold. The last stage then compares only the high halves
and takes the low result where they are equal.

A window counts only if it was seen whole. It gives no detection when the
counter did not advance by one between two of its samples (a SYSREF load),
when the window exponent changed after its first sample, or when its first
sample came before the end of a core reset.

``dac_ovr`` is high in cycle ``t + 5`` for a detection on the sample that was
on ``dac_i`` and ``dac_q`` in cycle ``t``, for one cycle per sample. A peak
and a power detection on the same sample give one pulse. ``peak_event`` and
``power_event`` pulse in the same cycle as ``dac_ovr``, and the register file
turns them into the sticky bits ``OVR_PEAK`` and ``OVR_POWER``.

.. list-table::
   :header-rows: 1

   * - cycle
     - peak path
     - power path
   * - ``t``
     - sample on ``dac_i``, ``dac_q``
     - counter value of the sample on ``time_low``
   * - ``t + 1``
     - partial products of the squares
     - counter value registered
   * - ``t + 2``
     - ``p``
     - first and last sample of a window, counter step
   * - ``t + 3``
     - peak compare
     - low half of ``E`` with its carry, window complete
   * - ``t + 4``
     - delay
     - high half of ``E``, low halves compared
   * - ``t + 5``
     - ``dac_ovr``, ``peak_event``
     - high halves compared, ``dac_ovr``, ``power_event``

The enables, thresholds and window exponent are configuration registers on
``cfg_clk``. The monitor registers them in the ``core_clk`` domain every
cycle, and the compare stages use those copies. The power threshold is
compared in two halves a cycle apart. The sample on ``dac_i`` in cycle ``t``
is judged with the register values of cycles ``t`` to ``t + 3``. The
register file writes a register at the ``cfg_clk`` edge after the one that
completes the address handshake, so a write applies to every sample on
``dac_i`` from the cycle that this edge begins. Software should change these
registers only while the detector that they affect is disabled.

Capture
-------

The capture ring holds 1,024 samples in two 256 by 64 bit SRAMs, two samples
to a word. Ring index ``i`` is in SRAM ``i[9]``, word ``i[8:1]``, with the even
index in bits 31:0 and the odd one in bits 63:32. A sample is stored with I
in bits 15:0 and Q in bits 31:16, as the ``CAPTURE`` window shows it.

The unit delays each sample by five cycles so that it arrives together with
its ``dac_ovr``. The trigger is then known before the trigger sample is
written, and the ring position of each sample is exact.

.. list-table::
   :header-rows: 1

   * - event
     - action
   * - arm pulse
     - ``armed`` set, ``triggered`` and ``frozen`` cleared, ring index 0. The
       next sample written is the one that was on ``dac_i`` four cycles before
       the pulse.
   * - sample while ``armed``
     - written at the ring index, which then advances modulo 1,024
   * - sample while ``armed`` whose ``dac_ovr`` is high
     - written as the trigger. ``trigger_index`` takes its ring index,
       ``armed`` clears and ``triggered`` sets.
   * - further samples
     - written until the post-trigger count of them is reached, then
       ``frozen`` sets and writing stops
   * - arm pulse while writing
     - the capture starts again from index 0

With a post-trigger count ``P`` and trigger index ``T``, the last sample
written is at index ``(T + P) mod 1024``. Once frozen, the ring holds that
sample and the 1,023 written before it, as far as the capture reached them.
Positions not written since the arm keep older data.

The ring writes a word when its odd sample arrives, holding the even sample
in the data register until then. A freeze on an even index would leave half
a word. The unit therefore reads that word back first and rewrites its odd
half unchanged. This takes two more cycles before ``frozen`` sets, and no ring
position is written with the sample of another position.

The read port serves the ``CAPTURE`` window of the register file. A read
request with a ring index is answered three cycles later by ``read_valid``
with the sample in ``read_data``. While the ring is being written (``armed``,
or ``triggered`` and not ``frozen``) the request is refused. ``read_error``
rises three cycles later, and ``read_data`` is 0. Reads and ring writes share
the SRAM address registers. They cannot meet, because a read is not accepted
while the ring is written.

Resets
------

Only control registers have a reset: the overrange flag and event pulses,
the power window's valid flag, the capture state, ``trigger_index``, the
SRAM enables and the read port outputs. The core reset copies of
``duc_clocks`` clear them. ``dac_ovr`` is therefore 0, and all status outputs
are known, while the core reset is held.

The data registers of the adder, the equalizer, the monitor and the capture
delay have no reset. They flush while the core reset is held, because all
carriers are disabled then and each partition sum is zero. LT plus the delay
line is 21 cycles, well inside the minimum core reset of 64 cycles.

The taps, thresholds and enables come from configuration registers, which
take their reset values only at the first ``cfg_clk`` edges after the core
reset, because the divider holds ``cfg_clk`` during that reset. At power-up
``dac_ovr`` can therefore follow unknown configuration values for a few
cycles after the release of ``core_rst_n``, and ``dac_i`` and ``dac_q`` until
the equalizer has flushed 21 cycles later. Both are known well before the
minimum ``cfg_rst_n`` length has passed.
