Datapath
========

Each carrier takes one 16-bit complex sample every 12 cycles, interpolates it
by 12 in three FIR stages (half-band by 2, half-band by 2, polyphase by 3),
shifts it to its carrier frequency with a complex mixer driven by a 32-bit NCO,
and scales it by its ramp gain. The partition adds its carriers, the top adds
the four partitions, and a complex equalizer corrects the DAC's sinc roll-off
before the result is rounded to the 16-bit DAC samples. The arithmetic is
integer throughout. The Python model (``model/datapath.py``) computes it bit
for bit, and ``rtl/duc_coef_pkg.sv``, written by ``model/write_coef_pkg.py``,
holds all coefficients and constants.

Sample formats
--------------

I and Q are processed alike and are not combined before the mixer. All values
are two's complement unless marked unsigned. A format ``Qa.b`` has ``a`` integer
bits, the sign included, and ``b`` fraction bits.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 42

   * - signal
     - width
     - format
     - note
   * - input sample ``x``
     - 16
     - Q1.15
     - from the ingest FIFO
   * - HB1, HB2 and polyphase outputs ``y1``, ``y2``, ``y3``
     - 18
     - Q1.17
     - a constant input ``x`` gives ``4x``
   * - NCO cosine and sine
     - 16
     - Q1.15
     - amplitude 32767
   * - mixer output
     - 18
     - Q1.17
     -
   * - ramp gain ``g``
     - 16
     - unsigned Q0.16
     - 65535 is unity less 2^-16
   * - carrier output
     - 18
     - Q1.17
     -
   * - partition sum
     - 20
     - Q3.17
     - up to four carriers, cannot overflow
   * - top sum
     - 22
     - Q5.17
     - up to sixteen carriers, cannot overflow
   * - equalizer taps
     - 16
     - Q2.14
     -
   * - ``dac_i``, ``dac_q``
     - 16
     - Q1.15
     - full scale is four times a carrier's full scale

The sums keep the carrier's LSB and are exact. The DAC full scale equals
the sum of four carriers at full scale, and a single carrier at full input
scale reaches -12 dBFS. With ``CARRIERS`` = 2 the eight carriers of the block
reach full scale together at about 6 dB of back-off each.

Rounding and saturation
-----------------------

Two operators are used:

* ``R_s(v) = (v + 2**(s-1)) >>> s``, rounding half up, where ``>>>`` is an
  arithmetic shift right (floor).
* ``SAT_w(v)`` limits ``v`` to ``-2**(w-1)`` .. ``2**(w-1) - 1``.

All products and sums inside a stage are kept at full width. Rounding and
saturation happen only where the equations below show them.

Interpolation cascade
---------------------

The three stages are causal FIR filters on zero-stuffed sequences with zero
initial state. Let ``x[n]``, ``n >= 0``, be the carrier's input samples since
its restart, and let all sequences be zero at negative indices.

.. code-block:: text

   u1[m] = x[m/2] for even m, else 0
   y1[m] = SAT_18( R_14( sum(k = 0..50) h1[k] * u1[m-k] ) )

   u2[m] = y1[m/2] for even m, else 0
   y2[m] = SAT_18( R_16( sum(k = 0..18) h2[k] * u2[m-k] ) )

   u3[m] = y2[m/3] for m mod 3 = 0, else 0
   y3[m] = SAT_18( R_17( sum(k = 0..23) h3[k] * u3[m-k] ) )

``y3[12n + j]`` for ``j = 0..11`` depends on ``x[0..n]`` only. The
coefficients ``h1``, ``h2`` and ``h3`` are ``HB1_COEF``, ``HB2_COEF`` and
``POLY_COEF`` of ``duc_coef_pkg``, 18-bit signed, indexed from 0 in the order
given there.

The half-bands are symmetric with zero taps at even offsets from the center,
and the center tap is exactly ``2**16``. In polyphase form the odd outputs are
therefore plain delays, and only the even outputs need multipliers:

.. code-block:: text

   y1[2n]   = SAT_18( R_14( sum(i = 0..25) h1[2i] * x[n-i] ) )
   y1[2n+1] = 4 * x[n-12]

   y2[2n]   = SAT_18( R_16( sum(i = 0..9) h2[2i] * y1[n-i] ) )
   y2[2n+1] = y1[n-4]

   y3[3n+j] = SAT_18( R_17( sum(i = 0..7) h3[3i+j] * y2[n-i] ) ),  j = 0, 1, 2

Each half-band branch sums to ``2**16`` and each polyphase branch to
``2**17``. A constant input therefore gives no image.

.. list-table::
   :header-rows: 1

   * - stage
     - taps
     - nonzero taps
     - output rate (MSPS)
     - shift
     - stopband of the stage alone (dB)
   * - HB1
     - 51
     - 27
     - 245.76
     - 14
     - 84.3
   * - HB2
     - 19
     - 11
     - 491.52
     - 16
     - 101.0
   * - polyphase
     - 24 (8 a phase)
     - 24
     - 1474.56
     - 17
     - 101.4

The half-bands are equiripple designs (Remez exchange) for a passband of
plus and minus 49.152 MHz, whose 18-bit roundings were then chosen, tap by tap
between floor and ceiling, for the lowest stopband peak with exact branch
sums. The polyphase prototype is an equiripple lowpass with its stopband from
442.368 MHz to 737.28 MHz, which covers the images at 491.52 MHz and
983.04 MHz.

NCO
---

The phase accumulator ``acc`` is 32 bits wide. It is loaded with
``NCO_PHASE`` at the restart and adds ``NCO_FREQ`` every cycle, modulo
``2**32``. A pipelined CORDIC in rotation mode turns the top 20 bits of the
phase into the cosine and sine. One CORDIC iteration is one pipeline stage.

Quadrant and residual angle, with ``t`` a 20-bit unsigned value:

.. code-block:: text

   t  = (acc[31:12] + 2**17) mod 2**20
   q  = t[19:18]
   z0 = (t[17:0] - 2**17) * 8            21-bit signed, |z0| <= pi/4
   x0 = 318366                            CORDIC_START
   y0 = 0

Iterations, for ``i = 0..17``:

.. code-block:: text

   if z_i >= 0:  x_{i+1} = x_i - (y_i >>> i)
                 y_{i+1} = y_i + (x_i >>> i)
                 z_{i+1} = z_i - a_i
   else:         x_{i+1} = x_i + (y_i >>> i)
                 y_{i+1} = y_i - (x_i >>> i)
                 z_{i+1} = z_i + a_i

``a_i = round(atan(2**-i) * 2**23 / (2*pi))`` is ``CORDIC_ANGLE[i]`` (unsigned,
``a_0 = 2**20``). The start value holds the gain compensation:
``x0 = round(K * 32767 * 16)`` with ``K = prod(i = 0..17) 1/sqrt(1 + 2**(-2i))
= 0.607253``. ``x`` and ``y`` fit in 20-bit signed and ``z`` in 21-bit signed
for all phases, and no stage needs saturation.

Output, with ``c = min(max(R_4(x_18), -32767), 32767)`` and ``s`` the same of
``y_18``:

.. list-table::
   :header-rows: 1

   * - ``q``
     - cosine
     - sine
   * - 0
     - ``c``
     - ``s``
   * - 1
     - ``-s``
     - ``c``
   * - 2
     - ``-c``
     - ``-s``
   * - 3
     - ``s``
     - ``-c``

Mixer, gain and sums
--------------------

The mixer multiplies the sample by ``cos + j*sin``. A positive ``NCO_FREQ``
moves the carrier up by ``NCO_FREQ * 1474.56 MHz / 2**32``:

.. code-block:: text

   I' = SAT_18( R_15( I*cos - Q*sin ) )
   Q' = SAT_18( R_15( I*sin + Q*cos ) )

The ramp gain scales I' and Q' by the carrier's unsigned 16-bit gain
register ``g``. The result is not saturated, because it cannot exceed its
input:

.. code-block:: text

   out = R_16( v * g )

The partition sum adds the outputs of its ``CARRIERS`` carriers into 20 bits,
each masked as the section *Timing* gives. The top adds the four partition
sums into 22 bits. Neither sum rounds or saturates.

Equalizer
---------

The equalizer is an 11-tap complex FIR whose taps are conjugate-symmetric
about the center. Its frequency response is therefore real but need not be
even in frequency. This lets it correct the sinc slope across a complex band,
which a symmetric real FIR cannot do. Each set has six real taps ``hr[0..5]``
(``hr[5]`` the center) and five imaginary taps ``hi[0..4]``, 16-bit signed in
Q2.14. Complex tap ``n`` (delay ``n``) is:

.. list-table::
   :header-rows: 1

   * - ``n``
     - real part
     - imaginary part
   * - ``0`` to ``4``
     - ``hr[n]``
     - ``hi[n]``
   * - ``5``
     - ``hr[5]``
     - 0
   * - ``6`` to ``10``
     - ``hr[10-n]``
     - ``-hi[10-n]``

With ``S_i[t]`` and ``S_q[t]`` the top sums and sums over ``k = 0..4``:

.. code-block:: text

   A_i = hr[5]*S_i[t-5] + sum hr[k]*(S_i[t-k] + S_i[t-10+k]) - sum hi[k]*(S_q[t-k] - S_q[t-10+k])
   A_q = hr[5]*S_q[t-5] + sum hr[k]*(S_q[t-k] + S_q[t-10+k]) + sum hi[k]*(S_i[t-k] - S_i[t-10+k])

   dac_i = SAT_16( R_18(A_i) )
   dac_q = SAT_16( R_18(A_q) )

``A_i`` and ``A_q`` fit in 42 bits. The shift of 18 takes away the 14 tap
fraction bits and 4 more bits of the 22-bit sum. All 22 products of one
output sample use taps of one set. The set in use switches between two output
samples and not inside one, and the delay line must therefore sit on the input
side (direct form).

The response at frequency ``f`` (core rate ``fs = 1474.56`` MHz) is

.. code-block:: text

   H(f) = hr[5] + 2 * sum(m = 1..5) ( hr[5-m]*cos(2*pi*f*m/fs) - hi[5-m]*sin(2*pi*f*m/fs) )

Reset sets
~~~~~~~~~~

The reset value of set ``z`` (``EQ_DEFAULT[z]``) is an inverse-sinc for a
band centered in Nyquist zone ``z + 1`` of the DAC clock
(``fd = 8 * 1474.56 = 11796.48`` MHz), at ``fc = (2z + 1) * fd / 4``. The
DAC is taken to place baseband frequency ``f`` at ``fc + f``. The target is
``sinc(fc/fd) / sinc((fc + f)/fd)``, so the gain at the band center stays 1.
If the DAC's mode inverts the spectrum, software loads the set with all
``hi`` negated. Each set is an equiripple fit of relative error over plus and
minus 565.248 MHz, the widest band for which all four quantized sets keep
the corrected response within 0.05 dB peak to peak. Beyond it the 11 taps
cannot follow the slope near half the core rate, and the error of set 1
grows to about 0.17 dB at 596 MHz and 1.8 dB at 700 MHz.

Quality
-------

The figures below come from the integer coefficients and the bit-exact
arithmetic, with ``python3 model/quality.py``. ``python3 model/selftest.py``
fails when any of them misses its limit.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - target
   * - cascade passband ripple over plus and minus 49.152 MHz
     - 0.001 dB peak to peak
     - 0.05 dB
   * - cascade image rejection, worst of the 11 image bands
     - 84.6 dB
     - 80 dB
   * - bit-exact cascade, four full-scale tones, worst spur
     - 86.9 dBc
     - 80 dB
   * - NCO worst spur, 71 frequency words
     - 101.0 dBc
     - 90 dB

.. list-table::
   :header-rows: 1

   * - zone set
     - band center (MHz)
     - DAC sinc across plus and minus 565.248 MHz (dB)
     - residual over plus and minus 49.152 MHz (dB p-p)
     - residual over plus and minus 565.248 MHz (dB p-p)
   * - 0
     - 2949.12
     - -0.72
     - 0.007
     - 0.010
   * - 1
     - 8847.36
     - -3.77
     - 0.038
     - 0.045
   * - 2
     - 14745.60
     - 1.99
     - 0.021
     - 0.024
   * - 3
     - 20643.84
     - -3.13
     - 0.032
     - 0.038

Timing
------

The relations below give each datapath register in cycles of ``core_clk``,
with the pipeline constants of the next table.

* A carrier restarts when an add enables it from rest. From the cycle
  ``C + 4`` after the commit ``C``, all registers of its datapath hold zero,
  its phase accumulator holds ``NCO_PHASE`` and its gain register the new
  gain. ``x[0]`` is the sample taken at its first ``sample_tick`` from
  ``C + 4`` on, and ``x[n]`` the one taken 12n cycles later. A tick whose
  FIFO read side is not running or underflows gives a zero sample.
* The polyphase output register holds ``y3[12n + j]`` in cycle
  ``T + LP + j``, where ``T`` is the cycle of the tick that took ``x[n]``, and
  zero before ``y3[0]``.
* The carrier output register in cycle ``t`` is
  ``GAIN(MIX(p(t - LM), acc(t - LN)), g(t - LG))``, where ``p`` is the
  polyphase output register, ``acc`` the phase accumulator (``MIX`` uses the
  NCO cosine and sine of that phase) and ``g`` the carrier gain register. An
  operand whose cycle falls before ``C + 4`` is zero, because the registers
  that carry it were cleared.
* A disabled carrier's registers hold their values. The partition sum takes
  a carrier's output register in cycle ``t`` only if the carrier's
  ``carrier_en`` input register was 1 in cycle ``t - 1``, which is when the
  gate passed the edge that began cycle ``t``. The frozen output that a
  carrier added again still holds in cycle ``C + 3`` is therefore left out,
  and the last output of a carrier whose gate closes, in the first cycle in
  which its ``carrier_en`` input register reads 0, is counted.
* The partition sum output register in cycle ``t`` holds the sum of the
  masked carrier outputs of cycle ``t - LS``.
* ``dac_i`` and ``dac_q`` in cycle ``t`` hold the equalizer output whose
  newest input is the sum of the four partition sum output registers of cycle
  ``t - LT``, computed with the set that the zone register held in cycle
  ``t - LZ``. The zone register holds the zone of a zone event from the cycle
  after its commit.

Pipeline constants
~~~~~~~~~~~~~~~~~~

The values are those of the RTL.

.. list-table::
   :header-rows: 1

   * - constant
     - from
     - to
     - cycles
   * - LP
     - ``sample_tick`` that takes ``x[n]``
     - polyphase output register holding ``y3[12n]``
     - 33
   * - LM
     - polyphase output register
     - carrier output register
     - 6
   * - LN
     - phase accumulator
     - carrier output register
     - 26
   * - LG
     - carrier gain register
     - carrier output register
     - 3
   * - LS
     - carrier output register
     - partition sum output register
     - 2
   * - LT
     - partition sum output register
     - ``dac_i`` and ``dac_q``
     - 11
   * - LZ
     - zone register
     - ``dac_i`` and ``dac_q``
     - 7

Reference model
---------------

``model/duc_model.py`` runs the block cycle by cycle at the level of the
interface chapter and this one: time base, queue and pending slots, commits,
ramp state per lane, ingest FIFO read sides, carriers, sums, equalizer and
overrange. Capture is not modeled. The pipeline constants come from the table
above. Where the table has no value the model uses a placeholder, and the
scenario generator prints which it used.

The model reads ``CARRIERS`` from ``rtl/duc_pkg.sv`` and numbers the carriers
``k = 4p + l`` as the interface chapter does. Events, link word fields, ramp
word fields and the ``NCO_FREQ`` and ``NCO_PHASE`` addresses keep four lanes
a partition whatever ``CARRIERS`` is. With ``CARRIERS`` = 2 the
carriers 0, 1, 4, 5, 8, 9, 12 and 13 are built.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``python3 model/quality.py``
     - the quality figures, with a nonzero exit status if one misses its target
   * - ``python3 model/write_coef_pkg.py``
     - ``rtl/duc_coef_pkg.sv``
   * - ``python3 model/make_cases.py``
     - the scenario folders in ``tests/cases/``
   * - ``python3 model/selftest.py``
     - checks of the package, the arithmetic, the model and the committed
       scenarios, ending in a count of passes and failures

A commit on a lane in the cycles ``r - 1`` to ``r + 2`` around the lane's
ramp read in cycle ``r = R + 2l`` cancels that read, as the interface chapter
gives, and the lane's step and gain therefore stay together. The scenarios
keep all commits on a ramping lane out of the cycles ``R`` to ``r + 4`` and
``r - 1``, and all adds from rest out of the cycle ``r - 1``, and do not
depend on this rule.

The model settles these points, which the interface chapter leaves open:

* An event for a carrier that is not built takes its target's pending slots
  like any other and is discarded when it commits, setting ``IGNORED``.
* ``sample_tick`` counts cycles since the load modulo 12, also across the wrap
  of the time counter. All scenarios load a multiple of 12, and the link
  phases in ``scenario.hex`` read the same as counter values modulo 12 until
  the wrap.
* A power window is compared only if its first sample came at or after the
  load, so the window in which the load falls gives no detection. The top's
  overrange monitor does the same.
* The model reads one queue entry every two cycles from the fourth cycle
  after the load, and an entry reaches its pending slot two cycles later.
  These figures only decide when a late event commits, and no scenario has a
  late event.

Scenarios
~~~~~~~~~

All scenarios use raised-cosine ramp profiles (top gains 65535, 61000,
54000 and 47000 for lanes 0 to 3), a distinct NCO frequency for each built
carrier between about -580 and 580 MHz, and links at full rate carrying seven
tones of random frequency and phase within plus and minus 44 MHz in each of
the four fields of a link word, at 0.45 of full scale. The fields of lanes
that are not built carry data too. ``r1_same_timestamp`` raises the carriers
to 0.95 of full scale and all top gains to 65535.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - scenario
     - compared cycles
     - first compared cycle after the load
     - content
   * - ``workload``
     - 5640
     - 180
     - the eight built carriers added 40 cycles apart at the shortest ramp
       interval (8 cycles), a drop during a ramp-up and an add during the
       ramp-down that follows, drops from the top, a carrier dropped to rest
       and added again, an add for a carrier that is not built, two zone
       events, peak and power detection
   * - ``r1_same_timestamp``
     - 2427
     - 290
     - adds of all 16 carrier numbers and a zone event on one timestamp, a
       second zone event, then from the top a drop of carrier 0, its add
       16 cycles later during its ramp-down, and drops of all other carriers
       on the timestamp of that add
   * - ``r8_reversal``
     - 8363
     - 190
     - ramp interval 32 cycles, drops at steps 1, 128 and 254 of a ramp-up,
       an add during a ramp-down, a drop from the top, and a carrier added
       again after its drop at step 1
   * - ``r9_wrap``
     - 5000
     - 140
     - ``TIME_LOAD`` 2404 cycles before the wrap, events on both sides of it
       and on counter values 2**48 - 1, 0 and 4, a zone event at 1024, power
       windows of 1024 samples across the wrap, one missing word on link 3

All scenarios keep the spacing rules of the interface chapter, and the
generator fails when one does not. The drop at step 1 in ``r8_reversal``
comes 16 cycles after its add. That scenario therefore uses
``RAMP_SHIFT`` = 5, where step 1 lasts 32 cycles. Its ramp to step 254 then takes about 8,100 cycles,
which sets its length. In ``r1_same_timestamp`` the drop and the add of
carrier 0 are 16 cycles apart rather than the 8 of the failing case of S2 in
the design review, because 8 would break the spacing rule. All of its events
are pushed before the load, and none is late.

In ``workload`` the profile of partition 1 rises from a pedestal of a quarter
of its top gain at step 1. Carrier 5 then still has a large output when its
gate closes at the end of its ramp-down and when it is added again, so the
DAC samples show which cycles the partition sum masks.
