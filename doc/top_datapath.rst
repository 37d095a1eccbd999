Top datapath
============

The top adds the four partition sums, equalizes the result and sends it to
the DAC on ``dac_i`` and ``dac_q``. An overrange monitor watches the samples on
those ports and raises ``dac_ovr``, and a capture unit keeps the last 1,024 of
them in two SRAMs around an overrange. Four units do this work:
``duc_sum``, ``duc_equalizer``, ``duc_overrange`` and ``duc_capture``. All of
them run on ``core_clk``. The arithmetic is that of the chapter *Datapath*,
section *Equalizer*, and the model takes the constants below from the RTL.

.. list-table::
   :header-rows: 1

   * - constant
     - cycles
     - meaning
   * - LT
     - 8
     - from the partition sum output registers to ``dac_i`` and ``dac_q``
   * - LZ
     - 5
     - from the zone register to ``dac_i`` and ``dac_q``
   * - overrange delay
     - 5
     - from a sample on ``dac_i`` and ``dac_q`` to its ``dac_ovr``
   * - capture read latency
     - 3
     - from a read request to ``read_valid`` or ``read_error``

Partition sum adder
-------------------

The partition sums arrive from 100 um to 330 um away, so each one is
registered under its partition first. Those of ``u_part0`` and ``u_part3``
then pass a second register midway to the center. The sums of ``u_part1``
and ``u_part2``, which are already near the center, are added in that same
stage. The third stage adds the three values into the 22-bit block sum. Every
partition sum therefore passes three registers, and the sum of the four
partition sum output registers of cycle ``t`` is in the block sum register in
cycle ``t + 3``. Four 20-bit values always fit in 22 bits, so the adder
neither rounds nor saturates.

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
     - ``sum_i``, ``sum_q``
     - center, beside the equalizer

Equalizer
---------

The block sum register is the head of the equalizer's delay line, which is
in direct form, so that one output sample always uses taps of one set. The
pre-adders fold the conjugate-symmetric taps. Each real tap multiplies the
sum of two mirrored samples of its own rail, and each imaginary tap the
difference of two mirrored samples of the other rail. That leaves 11
multipliers for each output rail, 22 in all, each 23 by 16 bits.

A 23 by 16 bit product does not fit in one cycle at 678 ps, so each one is
split by the tap into two partial products that are registered apart: the
data times the low byte of the tap, taken as unsigned, and the data times
the high byte, taken as signed. The next stage joins each partial pair and
adds the products two by two. The stage after it adds the six groups and the
rounding constant ``2**17``, and the last stage saturates to 16 bits into the
output registers, which drive ``dac_i`` and ``dac_q`` directly.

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
     - ``low``, ``high``
     - the two partial products of each of the 22 products
   * - ``u + 3``
     - ``group``
     - six sums of up to two products, 42 bits
   * - ``u + 4``
     - ``rounded``
     - ``R_18`` of the full sum, 24 bits
   * - ``u + 5``
     - ``dac_i``, ``dac_q``
     - ``SAT_16`` of the rounded sum

Every tap is registered in the ``core_clk`` domain before use. The tap
register takes the set that the zone register selects in the same cycle, so
the taps of a zone event change at the second edge after its commit, all at
the same edge. The partial products are the only stage that reads the taps,
so ``dac_i`` in cycle ``t`` is computed from ``S[t-5]`` to ``S[t-15]`` with
the set that the zone register held in cycle ``t - 5``. With the three stages
of the adder, LT is 8 and LZ is 5.

Overrange monitor
-----------------

The monitor computes ``p = I*I + Q*Q`` of the sample on ``dac_i`` and
``dac_q``, as a 32-bit unsigned value. The squares are split into partial
products like the equalizer's. A sample is a peak when ``p`` is at least
``OVR_PEAK_THRESHOLD``.

The power detector adds ``p`` over windows of ``2**k`` samples, where ``k`` is
the window exponent, limited to 4 to 10. A window holds the samples whose
time counter values (the counter as it was while the sample was on
``dac_i``) run from a multiple of ``2**k`` up to the next multiple less one.
At the last sample of a window the sum ``E`` is compared with the threshold,
and the window is detected when ``E >= OVR_POWER_THRESHOLD * 2**k``. This is
exactly the rule that the window's mean reaches the threshold, with no
rounding of the mean. ``E`` needs 42 bits.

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
     - window sum ``E``
   * - ``t + 4``
     - delay
     - power compare
   * - ``t + 5``
     - ``dac_ovr``, ``peak_event``
     - ``dac_ovr``, ``power_event``

The enables, thresholds and window exponent are configuration registers on
``cfg_clk``. The monitor registers them in the ``core_clk`` domain every
cycle, and the compare stages use those copies. A change therefore takes
effect within three cycles, and software should change them only while the
detector it affects is disabled.

Capture
-------

The capture ring holds 1,024 samples in two 256 by 64 bit SRAMs, two samples
to a word. Ring index ``i`` is in SRAM ``i[9]``, word ``i[8:1]``, with the even
index in bits 31:0 and the odd one in bits 63:32. A sample is stored with I
in bits 15:0 and Q in bits 31:16, as the ``CAPTURE`` window shows it.

The unit delays every sample by five cycles so that it arrives together with
its own ``dac_ovr``. The trigger is then known before the trigger sample is
written, and the ring position of every sample is exact.

.. list-table::
   :header-rows: 1

   * - event
     - action
   * - arm pulse
     - ``armed`` set, ``triggered`` and ``frozen`` cleared, ring index 0; the
       next sample written is the one that was on ``dac_i`` four cycles before
       the pulse
   * - sample while ``armed``
     - written at the ring index, which then advances modulo 1,024
   * - sample while ``armed`` whose ``dac_ovr`` is high
     - written, and it is the trigger: ``trigger_index`` takes its ring index,
       ``armed`` clears and ``triggered`` sets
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
a word, so the unit reads that word back first and rewrites its odd half
unchanged. This takes two more cycles before ``frozen`` sets, and no ring
position is ever written with another position's sample.

The read port serves the ``CAPTURE`` window of the register file. A read
request with a ring index is answered three cycles later by ``read_valid``
with the sample in ``read_data``. While the ring is being written (``armed``,
or ``triggered`` and not ``frozen``) the request is refused: ``read_error``
rises three cycles later and ``read_data`` is 0. Reads and ring writes share
the SRAM address registers, and because a read is never accepted while the
ring is written, they can't meet.

Resets
------

Only control registers have a reset: the overrange flag and event pulses,
the power window's valid flag, the capture state, ``trigger_index``, the
SRAM enables and the read port outputs. The core reset copies of
``duc_clocks`` clear them, so ``dac_ovr`` is 0 and every status output is
known while the core reset is held.

The data registers of the adder, the equalizer, the monitor and the capture
delay have no reset. They flush while the core reset is held, because every
carrier is disabled then and each partition sum is zero. LT plus the delay
line is 18 cycles, well inside the minimum core reset of 64 cycles.

The taps, thresholds and enables come from configuration registers, which
take their reset values only at the first ``cfg_clk`` edges after the core
reset, because the divider holds ``cfg_clk`` during that reset. At power-up
``dac_ovr`` can therefore follow unknown configuration values for a few
cycles after the release of ``core_rst_n``, and ``dac_i`` and ``dac_q`` until
the equalizer has flushed 18 cycles later. Both are known well before the
minimum ``cfg_rst_n`` length has passed.
