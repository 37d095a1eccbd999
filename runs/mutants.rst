Mutants of the partition and the top
====================================

The partition's sign-off draws its mutants in ``duc_partition`` and judges
them with the top's bench, in which the partition stands as ``dut.u_part0``.
It runs the ``workload`` run alone. The first whole run caught 20 of the 30
drawn mutants, below the 85 % that sign-off asks for, and 16 of the 20 in
control logic. Every survivor lay in partition 0's carriers, FIFOs and
configuration block, in behaviour that the workload scenario never reached
or that no run read back at the partition's registers.

Cause
-----

The workload dropped carrier 0 during its ramp-up and added it again during
the ramp-down, so lane 0 never went to rest and never restarted. Even a
restart would have been hidden, because partition 0's ramp began at a gain
of about 2 in 65,535 and stale filter state vanished in the rounding. Link
data peaked at 0.45 of full scale, so no interpolator or mixer reached its
limits. The NCO phases were random, so the CORDIC met an octant boundary
only by chance. After the window the run read only the sticky FIFO bits,
and the ``FIFO_STATUS`` write-one-to-clear, the link reset, the running
bit and the configuration reset were exercised on other partitions or in
other runs, which the partition's sign-off does not run.

Fix
---

The design was not changed. The scenario generator and the bench were:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - mutant
     - change
     - test that catches it
   * - 10
     - mixer of lane 1, bit 17 of ``MINIMUM`` inverted
     - two bursts of 40 full-scale words with random signs on link 0, compared
       with the model
   * - 20, 31
     - ``duc_poly3`` saturation, limit and comparison constant
     - the same bursts
   * - 28
     - product register of the polyphase filter of lane 0 not cleared
     - carrier 0 ramps down to rest and restarts, with a pedestal of half
       the top gain in partition 0's ramp profile
   * - 12
     - write side reset synchronizer of the link never reset
     - overflow on link 0 by a clock burst, then ``ing_rst_n0`` must clear it
   * - 18, 19
     - cfg reset stuck inactive, and a constant bit of the ``NCO_FREQ``
       register write inverted (carrier 1 kept its value through the reset)
     - ``NCO_FREQ`` and ``NCO_PHASE`` of carriers 0 and 1 written with
       distinct values, read back, and read as 0 after ``cfg_rst_n``
   * - 23
     - ``underflow_clear`` of lane 0 stuck at 0
     - link 0 stopped for eight words, then underflow cleared by a write of
       one to carrier 0 alone and then to carrier 1
   * - 107 (control)
     - ``tick`` stuck at 0 in the running flag of lane 1
     - ``FIFO_STATUS`` of carriers 0 and 1 must show running at any read

Carrier 0's NCO was also given ``NCO_FREQ`` 3 x 2^29 and ``NCO_PHASE``
5 x 2^29, which visit every octant boundary exactly, and carrier 1 took
over the ramp reversal. The register checks run after the compared window
of ``workload`` and add about 6,000 core cycles.

Results
-------

Commands, each with the mutants' runs on 8 threads::

    signoff run signoff/duc_partition.toml --only mutants -j 8 --out build/signoff/p-mutants
    signoff run signoff/sardana_duc.toml --only mutants -j 8 --out build/mutants/t-mutants
    signoff run signoff/sardana_duc.toml --only bench -j 4 --out build/mutants/t-bench

The partition's line after the change::

    FAIL  mutants      2 of 3 items passed, 206 s
            fail pending/all: nothing fails under the pending row duc_partition:mutants:all: remove the row

Both counts pass. The remaining failure is the row in ``signoff/pending``
that still lists the old miss.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - level and draw
     - before
     - after
     - needed
   * - ``duc_partition``, all modules
     - 20 of 30
     - 28 of 30
     - 26
   * - ``duc_partition``, control
     - 16 of 20
     - 17 of 20
     - 14

All eleven bench runs passed after the change (18 of 18 items, 89 s with
the build).

Survivors left in the partition
-------------------------------

The five survivors of the partition can't change an output under any input,
but the proof did not finish within its time.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - mutant
     - change
     - why no run sees it
   * - 5
     - ``first_z >= 0`` read as ``first_z >= 1`` in the NCO
     - ``first_z`` is 0 only at odd multiples of 2^29, where the other
       rotation direction changes the CORDIC's x and y by at most 6 units
       below the four guard bits. The rounded sine and cosine are the same,
       which the model's CORDIC confirms for all eight boundaries.
   * - 22
     - bit 13 of ``START - (start_y >>> 1)`` stuck at 0
     - That arm is taken only when both first directions are positive. The
       45 degree angle of the first stage is 2^20 in a 21-bit field, so
       ``first_z`` is negative whenever the angle is positive, and the arm
       is never selected.
   * - 90 (control)
     - ``last_hold`` of the polyphase filter not cleared on a restart
     - The stale value reaches ``y`` only until the first sample's middle
       slot, at most 15 cycles after the restart. The NCO's pipeline of 26
       cycles still gives sine and cosine of 0 by the time it reaches the
       mixer, and every tick delivers a sample, a zero one while the FIFO is
       empty.
   * - 104 (control)
     - ``pair`` of the first half-band filter not cleared on a restart
     - The stale pair lives for one cycle, in which the coefficient register
       was cleared on the same edge, so its product is 0.
   * - 100 (control)
     - ``write_hold`` ignored by the FIFO write enable
     - During the hold the write pointer stays at 0 and its Gray copy is not
       advanced, so the read side never takes a word written then, and the
       first word after the release overwrites that location.

The top's mutants
-----------------

With the bench of the partition's round, the top's own draw caught 23 of
30 mutants over all modules and 13 of 20 in control logic, below both bars
(26 and 14). The design was not changed for this round either.

Cause
~~~~~

Most survivors sat in partitions and ramp players that no run exercised in
the way needed. Only partition 0 ever met an event for a carrier
that is not built, and no entry of such a carrier waited in a back slot.
Adds to a ramping carrier were sent to partition 1 alone. No run held an
underflow bit across ``cfg_rst_n``, set ``test_mode``, or let link 0 miss a
word while the model was watching. The ramp word reads of ``axi_map``
arrived at a fixed phase against partition 0's ramp reads, and that phase
never put a ramp read between the access and its pickup by the slave.

Fix
~~~

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - test that catches it (run)
   * - 1
     - partition 2's underflow clear request set by ``cfg_rst_n``
     - every link stops for eight words, and the underflow bits must stay
       set through ``cfg_rst_n`` (``ingest_errors``)
   * - 7
     - ``back_due`` of target 10 (a carrier that is not built) inverted on
       its fill
     - both pending slots of every carrier that is not built are filled,
       and both entries must play with ``IGNORED`` and without ``LATE``
       (``queue_events``)
   * - 15
     - the queue's clear acknowledge held for one more ``cfg_clk`` cycle
     - after a core reset alone, a ``QUEUE_HI`` write accepted at the
       fourth ``cfg_clk_out`` edge after the release must be answered OKAY
       (``r3_resets``)
   * - 23
     - test clock input of partition 0's write clock mux stuck at 1
     - ``test_mode`` set for 48 core cycles: ``cfg_clk_out`` must give an edge
       every core cycle, and every FIFO must overflow (``ingest_errors``)
   * - 29
     - an add for lane 2 or 3 of partition 3 not flagged as absent
     - an add and a drop alone for each carrier that is not built, each
       setting ``IGNORED`` (``queue_events``)
   * - 94 (control)
     - bit 1 of lane 1's FIFO write pointer in partition 0 cleared in a
       cycle without a write
     - link 0 misses words 250 and 253 of the workload's file, so one gap
       falls on a pointer with bit 1 set, and the model's samples follow
       (``workload``)
   * - 97 (control)
     - partition 0's access read data register loaded in every cycle
     - one ramp word of partition 0 read eight times, with 0 to 7 cycles
       between the reads, while its lanes ramp every 8 cycles (``axi_map``)
   * - 101 (control)
     - an add in partition 3 starts the ramp in any lane state
     - an add to each ramping carrier of partitions 2 and 3 must set
       ``IGNORED`` alone (``queue_events``)
   * - 107 (control)
     - the queue's settle count going from 3 to 0 in one step
     - after a second core reset alone, a ``QUEUE_HI`` write accepted at the
       third edge must be answered SLVERR (``r3_resets``)

Every mutant of the first round was first run alone against its run with a
copy of the sign-off's mutant build, then in the sign-off's own draw.

Mutants 15 and 107 were answered in a later round. Both move the end of the
queue's refusal after a core reset, for which the interface gave no length,
so the runs accepted either answer. The length follows from the RTL. The
first ``cfg_clk`` edge after the release comes when the divider leaves its
reset. From that edge on the write side sees ``clear_request``, counts
``settle`` from 3 to 0 on edges 1 to 3 and sets ``clear_ack`` on edge 4.
The read side drops ``clear_request`` on the next core edge, the write side
drops ``clear_ack`` on edge 5, and the queue is writable on edge 6. The slave
presents a push two ``cfg_clk`` edges after it accepts the write, so a
``QUEUE_HI`` write accepted on edge 4 is the first one pushed. The interface
now gives that rule, counted on ``cfg_clk_out``.

``r3_resets`` ends with two more core resets alone, one push after each,
accepted on edge 3 and edge 4. The bench records the edge at which the slave
accepted the write and fails if it is not the intended one. Each mutant was
applied by hand to a copy of the RTL under ``build/h1``, and ``r3_resets``
failed with::

    mutant 15:  ERROR cycle 6084: push with its handshake at cfg_clk_out edge 4 after the core reset answered 2, expected 0
    mutant 107: ERROR cycle 5990: push with its handshake at cfg_clk_out edge 3 after the core reset answered 0, expected 2

Results
~~~~~~~

Commands::

    signoff run signoff/sardana_duc.toml --only lock,design,bench,mutants -j 8 --out build/s3_bench/t-mutants
    signoff run signoff/duc_partition.toml --only lock,design,bench,mutants -j 8 --out build/s3_bench/p-mutants

Commands of the queue round, one at a time::

    signoff run signoff/sardana_duc.toml --only bench -j 4 --out build/h1/bench
    signoff run signoff/sardana_duc.toml --only mutants -j 4 --out build/h1/mutants
    signoff run signoff/duc_partition.toml --only mutants -j 4 --out build/h1/p-mutants

The top's lines of the first round::

    PASS  bench        18 of 18 items passed, 118 s
    FAIL  mutants      2 of 3 items passed, 638 s
            fail pending/*: nothing fails under the pending row sardana_duc:mutants:*: remove the row

    all      90 % (at least 85), 27 of 30 caught
    control  80 % (at least 70), 16 of 20 caught

Both counts pass. The one failure is the row in ``signoff/pending`` that
still lists the old miss. The partition passes both counts as well::

    PASS  mutants      2 of 2 items passed, 270 s
    all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
    control  85 % (at least 70), 17 of 20 caught

The queue round's lines, the top first::

    PASS  bench        18 of 18 items passed, 113 s
    PASS  mutants      2 of 2 items passed, 831 s
    all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

    PASS  mutants      2 of 2 items passed, 325 s
    all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
    control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level and draw
     - before
     - first round (``build/s3_bench``)
     - queue round (``build/h1``)
     - needed
   * - ``sardana_duc``, all modules
     - 23 of 30
     - 27 of 30
     - 28 of 30
     - 26
   * - ``sardana_duc``, control
     - 13 of 20
     - 16 of 20
     - 17 of 20
     - 14
   * - ``duc_partition``, all modules
     - 28 of 30
     - 27 of 30
     - 27 of 30
     - 26
   * - ``duc_partition``, control
     - 17 of 20
     - 17 of 20
     - 17 of 20
     - 14

The eleven runs take 184,302 core cycles together, up from 178,958: 4,258
more in ``queue_events``, 846 in ``ingest_errors`` and 240 in ``axi_map``. The
``workload`` run keeps its 36,872 cycles and ``dac_samples_per_cycle`` of 1.
The queue round adds 188 cycles to ``r3_resets``, 184,490 in all. The
partition's sign-off runs ``workload`` alone, which did not change, so its
draw and verdicts are those of the first round. The gate-level check was not
run for the queue round. The new pushes use only the block's ports, so they
need no change there.

The partition's draw has moved since its first round, because its RTL
changed in between. Its survivors are 5, 22, 90, 100 and 104 as listed
above, and a new mutant 28, bit 7 of the first partial product of lane 0's
polyphase filter (pair 1, Q) inverted. That error of 2^7 sits in a sum that
is shifted right by 17 bits, so it changes the filter's output only at a
rounding boundary, about once in a thousand samples, and the DAC keeps 16
bits of the summed carriers.

Survivors left at the top
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - mutant
     - change
     - why no run sees it
   * - 11
     - bit 15 of x after the CORDIC's stage 2 stuck at 1, carrier 0
     - Stage 2's x follows from the start vector and three directions. The
       first two directions are always opposite (see mutant 22 of the
       partition above), and the four values left (437,753, 437,754,
       517,344 and 517,345) all have bit 15 set, so the mutant changes
       nothing.
   * - 12
     - clock gate of lane 1 in partition 0 held open
     - While the ramp player sends a restart with every enable, no port
       changes, only power, as three proofs show (see *Mutant 12 and the
       carrier gates* below). A time base reload can break that rule, and the
       mutant then changes ``dac_i`` and ``dac_q``, but so does the defect
       that it exposes, so no passing run can catch it.
   * - 93 (control)
     - the scheduler's ``staging_sign`` stuck at 0
     - An entry that reaches a slot already late, with the low half of its
       timestamp not below the counter's, is found late by the slot's own
       subtraction two cycles later, and still sets ``LATE``. The cycle at
       which a late event plays is not part of the interface, and the model
       keeps every scenario event early.
   * - 96 (control)
     - the ``cfg_clk`` divider started in the opposite phase
     - ``cfg_clk_out`` rises one core cycle later after every core reset.
       The interface lets that phase differ between releases.
   * - 109 (control)
     - bit 0 of one tap of the first half-band filter's delay line set by a
       clear, carrier 12
     - One input LSB times a coefficient below one is a fraction of an LSB
       of the carrier's 18-bit output, and the DAC takes 16 bits of the sum.
       A pedestal in partition 3's profile in ``r9_wrap`` did not show it
       either, and that change was not kept.

Mutant 12 and the carrier gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 12 ties the test enable of lane 1's gate in partition 0 high, so the
lane is clocked in every cycle, also while carrier 1 is dropped. Its filters
keep taking the samples that the FIFO gives them, its NCO keeps adding
``NCO_FREQ``, and its gain register keeps loading the lane gain. The question
is whether any of that reaches a port once the carrier is added again.

In the RTL every register of ``duc_carrier`` is one of these:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - registers
     - at a gated edge with every clear copy high
   * - frame phase, delay lines, pair, product, accumulator and output
       registers of the half-bands, the polyphase filter, the mixer and the
       gain stage, the NCO's CORDIC stages and its output
     - cleared by their clear copy
   * - NCO phase accumulator
     - loaded with ``NCO_PHASE`` on ``restart``, or cleared on ``reset``
   * - gain register
     - loaded with the lane gain in every gated cycle, or cleared on
       ``reset``

The partition registers every clear copy as ``reset_stage`` or ``nco_sync``
(outside a core reset), in the same cycle as ``reset_lane`` and
``sync_input``, so a full clear always comes with ``reset`` or ``restart``.
It registers the gate enable from ``carrier_en`` (or the core reset) in the
same edge, so the first gated edge after an enable that rises with
``nco_sync`` is a full clear. The sum masks each lane by ``enable_last``, the
enable of two cycles before, which is high only when the lane's output
register was written by a gated edge in the cycle before. The two lanes
therefore differ only between an edge that the gate holds back and the next
full clear, and the sum never adds a lane in that interval.

Three proofs in ``formal/`` (chapter *Simulation checks*, *Carrier gate
proofs*) cover the three steps.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - proof
     - result
     - time
   * - ``carrier_clear``
     - after one full clear with ``reset`` or ``restart``, all 5,173
       register bits of two carriers from independent start states are
       equal, so the carrier's past is lost at that edge
     - PASS, 7 s
   * - ``partition_mask``
     - in ``duc_partition``, a lane that missed an edge since its last full
       clear never reaches ``sum_i`` or ``sum_q``, for any inputs in which
       an enable rises with its ``nco_sync``
     - PASS (unbounded), 3 s
   * - ``ramp_restart``
     - the ramp player raises a carrier enable only with its ``nco_sync``,
       given ramp ticks at least 8 cycles apart
     - PASS (unbounded), 1 s

Each proof failed on a bad input as listed in that chapter. The draw's own
proof of mutant 12 did not finish within its minute.

The time base breaks the last proof's premise. A reload puts the counter at
``TIME_LOAD`` whatever its value before, so with ``TIME_LOAD`` and the
counter before the load both at a multiple of 8, the ramp ticks in two
consecutive cycles. If the two ticks find a lane going down at step 1, both
issue a ramp read. The first read lands and ends the ramp in ``low`` with the
carrier disabled. The second lands one cycle later, finds the lane in
``low`` at step 0 and takes the branch of a lane going down, so the lane goes
to step 255, ``down`` and enabled, without a restart. The chapter *Carrier
events and ramps* ends that ramp in ``low`` and disabled. A scratch copy of
the reset check's testbench showed it on the RTL. It added carrier 1 with
``RAMP_SHIFT`` 3, dropped it at step 2 so that it reversed to step 1, wrote
``ARM`` and timed the SYSREF edge for a load one cycle after the lane's last
tick. The lane's ``carrier_en`` fell for one cycle and rose again with
``nco_sync`` at 0, ``CARRIER_STATE`` read ``0x0000_0002`` 40 cycles later,
and the carrier then ramped down from step 255 for 1.38 us. By the same
reading of the RTL, two ticks in the middle of a ramp move a lane two steps
with the gain of one, which was not simulated.

In that case the gated lane misses one edge and resumes without a clear,
while the mutant's lane misses none. The same scratch run on a copy of
``rtl/duc_partition.sv`` with lane 1's test enable tied high gave different
``dac_i`` and ``dac_q``. The 2,000 samples compared after the re-enable do
not match, for example ``0x0715``, ``0x0532`` against ``0x0384``, ``0x080D``
at the 400th. A bench run for this case would fail on the design as well,
because the design departs from the specification there, so none was added
to the bench and no mutant run was made. The defect is open. The RTL is
frozen, so its fix is an ECO, or else a rule that software reloads the time
base only while no carrier ramps. The bench, the draw and the counts stay
those of the queue round above.

Gate-level runs from all ones
-----------------------------

The top's whole sign-off run failed ``gatesim`` with 8 of 22 items. From
all ones every run but the four model scenarios stopped on its first
cycles::

    ERROR cycle 1: dac_ovr high with overrange detection disabled
    ERROR cycle 2: dac_ovr high with overrange detection disabled

The summary gave ``ingest_errors`` as stopping without a message because it
quoted the line before these two, but its log has the same errors. The
bench was at fault. The runs that keep ``dac_ovr`` low judged it from time
zero, while the ``dac_ovr`` register holds its start value of 1 until the
core reset acts. The scenario runs judge ``dac_ovr`` only in the compared
window and passed. The bench already judged the flag only after
``power_up()``, but that change had not been simulated at gate level.

The snapshot of the routed top (``build/snap``) was run with a scratch
copy of the top's configuration whose ``synth`` and ``def`` point at it.
Its ``gds`` still names the build folder, since the snapshot has none and
the gate-level check does not read it::

    signoff run build/s3_bench/top_snap.toml --only gatesim -j 8 --out build/s3_bench/gatesim

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - bench
     - items
     - time
   * - before ``power_up()`` gated ``dac_ovr`` (whole run)
     - 8 of 22
     - 630 s
   * - with the gate, before this round's tests
     - 22 of 22
     - 233 s
   * - this round's bench
     - 22 of 22
     - 291 s

The last row is the same command with ``--out build/s3_bench/gatesim2``.
Each item passes from three random starts and from all ones on both the
synthesized and the final netlist, the new ``test_mode`` check of
``ingest_errors`` included. No register was found that powers up wrong and
matters. The partition
stands as its RTL at the top, so the partition's netlist in
``build/snap/part`` was not simulated here.
