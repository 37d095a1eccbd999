Verification
============

The block is verified at its ports by one self-checking testbench,
``duc_tb``, written from the interface, specification and datapath chapters
without reference to the RTL's internals. It instantiates ``sardana_duc``
once as ``dut`` with its default parameters, drives all inputs, and judges
only what the ports show. The expected DAC stream comes from the bit-exact
model, through the scenario folders in ``tests/cases/``. Everything else is
checked against rules of the interface chapter that the bench applies
itself.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - contents
   * - ``tb/duc_tb.sv``
     - clocks, resets, link drivers, the DAC monitor, register and queue
       tasks, and the runs
   * - ``tb/duc_tb_axi.sv``
     - AXI4-Lite master on ``cfg_clk_out`` with its protocol monitor

The bench is built with Verilator (``--binary --timing``) from
``rtl/duc_pkg.sv``, ``rtl/duc_coef_pkg.sv``, the other ``rtl/*.sv`` files,
``rtl/models/*.v``, ``tb/kit_cells.sv`` and the two files above, with
``duc_tb`` as the top and a timescale of 1 ns / 1 ps. Each run is selected by
``+test=NAME`` and is started from the repository root. ``+period_ns`` sets
the ``core_clk`` period (0.678168 ns by default), and ``+seed`` seeds the
random choices (1 by default). A run ends with ``BENCH PASS`` when it counted
no error, and with ``BENCH FAIL`` otherwise. A watchdog ends a run that
passes its cycle budget with ``BENCH FAIL``.

Clocks and sampling
~~~~~~~~~~~~~~~~~~~

``core_clk`` runs at the given period. Each ingest clock is made from
``core_clk`` with a period of 12 core cycles, and its rising edge
falls on a ``core_clk`` falling edge, so that no edges coincide. The AXI4-Lite
master runs on ``cfg_clk_out``. It changes its outputs a quarter of a core
period after a rising edge of ``cfg_clk_out`` and samples the slave a
quarter of a core period after a falling edge, so that a ``core_clk`` edge
between the two cannot race with it. ``sysref`` and the resets change away
from all clock edges. The DAC outputs are sampled in the middle of each
core cycle, when the bench's cycle count names that cycle.

Cycle counts in the bench's messages count ``core_clk`` cycles from time
zero. When the time base is loaded, the bench knows the counter value of
each cycle, and messages about the DAC stream give the
counter value.

Time base and links
~~~~~~~~~~~~~~~~~~~

The bench loads the time base on a cycle that is a multiple of 12 of its
cycle count. ``sysref`` rises three cycles before that cycle. The ``sysref``
input register then holds it two cycles before the load, and the counter must
hold the load value in the chosen cycle. Each load is followed by a read of
``TIME_NOW_LO`` and ``TIME_NOW_HI``, whose value must lie between the
counter values at the start and at the end of the read, and by a check that
``TIME_VALID`` is set and ``ARMED`` clear.

A scenario gives each link's first word as a counter value. The bench
starts each ingest clock on the matching residue of its cycle count before
the power-up reset, and sends the link file's words from that edge on. After
the last word of a file the link keeps sending valid words of zero data, so
that the FIFO status read after the window reflects the window only. Later
words cannot reach a compared sample, because all outputs depend only on
earlier inputs. The other runs send random data on each link cycle, with
gaps where a run asks for them.

Checks in all runs
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - AXI4-Lite protocol
     - A response comes only for an accepted transfer, is held unchanged until
       it is taken, and is OKAY or SLVERR.
   * - read latency
     - A read is answered at most 12 ``cfg_clk`` cycles after the request is
       first presented.
   * - ready during ``cfg_rst_n``
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low from
       the third ``cfg_clk`` edge of the reset on.
   * - ``dac_ovr`` while detection is off
     - The flag stays low.
   * - quiet output
     - ``dac_i`` and ``dac_q`` are 0 in the windows in which no carrier is
       enabled.
   * - transfers complete
     - Each write and read is answered within 400 ``cfg_clk`` cycles.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - run
     - what it checks
     - covers
   * - ``workload``
     - The model's sustained scenario: 16 staggered adds, ramps at the
       shortest interval, drops and re-adds, two zone changes, peak and power
       detection. All DAC samples and ``dac_ovr`` values of the window are
       compared with the model. ``FIFO_STATUS`` of all carriers is read at
       the end. The run prints ``FIGURE dac_samples_per_cycle``, the number of
       samples equal to the model's divided by the cycles of the window, or 0
       when any FIFO flagged an error. It also gives the activity for power.
       After the window the run checks partition 0's registers, as listed
       below.
     - throughput target, S3 (zone change)
   * - ``r1_same_timestamp``
     - Adds of all 16 carrier numbers and a zone event on one timestamp,
       later a drop and re-add of one carrier with the drops of all others on
       the re-add's timestamp. The DAC stream is compared with the model,
       which fixes the cycle of every gain change, and ``LATE`` must stay
       clear.
     - R1
   * - ``r8_reversal``
     - Drops at steps 1, 128 and 254 of a raised-cosine ramp-up and an add
       during a ramp-down, compared with the model.
     - R8, S1
   * - ``r9_wrap``
     - Time base loaded near 2^48 with adds, drops and zone events across the
       wrap, compared with the model, with ``LATE`` clear at the end.
     - R9
   * - ``r2_axi_core_reset``
     - A write and a read of one register, each hit by ``core_rst_n`` before
       the slave sees the request, one edge later, and twice with the
       response held back. Each transfer must complete after the release
       with OKAY or SLVERR, an OKAY read must return the register's value,
       and seven registers and a ramp word must keep their values. After each
       reset the queue is empty, ``TIME_VALID`` clear and all carriers
       disabled. Six entries of one carrier, queued before the resets, must
       not play once the time base is loaded again under them.
     - R2, S4
   * - ``r3_resets``
     - Each of ``ing_rst_n0``, ``cfg_rst_n`` and ``core_rst_n`` alone, with
       the carriers of partitions 0 and 1 up, all links flowing, pending slots
       full and entries waiting. During the ingest reset link 0's FIFOs show neither running
       nor a level while the others keep running, and after it they prime
       again with no overflow. After the configuration reset the queue is
       empty, the registers (equalizer sets included) are back at their
       reset values, the carriers, time base and FIFOs are as before, and
       none of the discarded entries plays. After the core reset the sticky
       FIFO bits, carriers, zone and time base are cleared, the register map
       is kept, the DAC is quiet, the FIFOs prime again, and no entry from
       before the reset plays. An access is presented in the first cycle
       after each reset ends. Two more core resets follow, each with one
       ``QUEUE_HI`` write whose handshake falls on ``cfg_clk_out`` edge 3
       (answered SLVERR) and edge 4 (pushed) after the release.
     - R3
   * - ``reset_lengths``
     - Each reset held for exactly its minimum length (chapter *Interface*)
       alone, and all six together, from a random state: random carriers up, links with random gaps, entries
       queued and an access in flight, asserted at a random cycle and phase.
       Then the assertion is swept over each core cycle of a queue push
       (the ``QUEUE_HI`` write and ten cycles more) under ``cfg_rst_n`` and
       under ``core_rst_n``, and over the cycles around a FIFO word crossing
       under ``ing_rst_n0`` and under ``core_rst_n``. After each reset the
       block must work: the queue is empty where it must be, the FIFOs prime,
       a pushed add plays and the carrier's output reaches the DAC.
     - R3
   * - ``axi_map``
     - Reset values of all registers, the equalizer sets against the
       coefficient package and the partition words. Read and write under each
       register's mask, all partition words of all four partitions, and lanes
       that are not built reading 0. SLVERR for a partial or empty strobe
       (nothing written, nothing pushed), for unmapped addresses (read data
       0) and unused partition words. OKAY and no change for writes to
       read-only registers. Write-one-to-clear of each sticky ``STATUS`` bit.
       ``TIME_NOW_HI`` across a carry of the low word. A read and a write of
       one register in one cycle, for five registers, returning the old
       value. Two-half ramp writes and read-back in all four partitions while
       two partitions ramp every 8 cycles, and one word of partition 0 read
       eight times with delays of 0 to 7 cycles between the reads, so that
       the reads meet each phase of that partition's ramp reads.
     - R8 (player priority)
   * - ``queue_events``
     - ``QUEUE_LEVEL`` as ten entries of one carrier play, discarded bad
       opcodes, a late event, ignored adds and drops, an add and a drop for
       each carrier that is not built, each setting ``IGNORED`` alone, both
       pending slots of each such carrier filled and played without
       ``LATE``, several targets on one timestamp, an add to each ramping
       carrier of partitions 2 and 3 ignored, two events of one target on
       one timestamp, one carrier's drop and re-add with other drops behind
       it, the full queue (68 entries taken, the 69th refused with
       ``PUSH_ERROR``), and the queue emptied by ``cfg_rst_n``.
     - R1, S2
   * - ``overrange_capture``
     - ``dac_ovr`` against the bench's peak and windowed power
       detection on the samples it saw, five cycles after each sample, for
       peak alone, power with windows of 16, 64 and 1,024 samples, window
       exponents outside 4 to 10, and both together. ``OVR_PEAK`` and
       ``OVR_POWER``. Capture armed, triggered by the first flag, frozen after
       the post-trigger count, ring entries around the trigger read back
       against the samples seen, the ring unchanged by later flags, and
       SLVERR with data 0 for window reads while armed and during the
       post-trigger count.
     -
   * - ``ingest_errors``
     - One missing word absorbed, a stopped link's underflow and re-priming,
       write-one-to-clear of underflow, overflow from a link clock burst of
       twelve periods at twice the rate, overflow kept by a write of one and
       cleared by the link's reset, and both sticky bits cleared by
       ``core_rst_n`` while words keep arriving. Then all links stop for
       eight words, and the underflow bits must survive ``cfg_rst_n``.
       Last, ``test_mode`` is set for 48 core cycles, in which
       ``cfg_clk_out`` must give an edge every core cycle and all FIFOs
       must overflow, since its write clock is then ``core_clk``.
     -

The partition's sign-off runs the same bench with the partition in place as
``dut.u_part0``, but only the ``workload`` run. The workload scenario and the
checks after it are therefore made to reach partition 0's controls and
limits:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part of the workload
     - what it reaches
   * - carrier 0 dropped at the top of its ramp, added again at rest
     - The restart clears all filter, NCO and mixer registers of lane 0.
       Partition 0's ramp profile starts at half its top gain (a pedestal),
       and any state left from before the drop would reach the DAC.
   * - carrier 1 dropped during its ramp-up and added during the ramp-down
     - ramp reversal in partition 0
   * - two bursts of 40 full-scale words on link 0, random signs on I and Q
     - saturation at both limits in the interpolators and the mixers of
       carriers 0 and 1
   * - link 0 misses words 250 and 253 of its file
     - The FIFO write pointers of carriers 0 and 1 hold through a gap at an
       address with bit 1 clear and at one with bit 1 set, and the model
       gives the samples that follow.
   * - carrier 0 at ``NCO_FREQ`` 3 x 2^29 from ``NCO_PHASE`` 5 x 2^29
     - all octant boundaries of the CORDIC, each hit exactly
   * - link 0 stopped for eight words after the window
     - ``FIFO_STATUS`` underflow with running set again, cleared by a write
       of one for carrier 0 alone and then for carrier 1
   * - link 0's clock burst, then ``ing_rst_n0``
     - overflow, cleared by the link reset, and the FIFOs of carriers 0 and 1
       priming again with their level in range
   * - ``NCO_FREQ`` and ``NCO_PHASE`` of carriers 0 and 1, then ``cfg_rst_n``
     - distinct values read back, then 0 after the reset

Findings R4 to R7, R10 and R11 concern reset connectivity, floorplan,
clocking and sizing, and are covered by the four-state and scan simulations,
the region clock report and the flow's checks rather than by this bench.

``+test=vectors_NAME`` plays any scenario folder ``NAME`` through the same
player, and ``+cases=DIR`` takes the folders from ``DIR`` instead of
``tests/cases``. These serve to locate a mismatch with scenarios written to
a scratch folder.

Rules the bench applies
-----------------------

The interface chapter leaves the following open. The bench applies these
rules, which are the smallest that agree with it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - rule
   * - push across a core reset
     - An entry whose push is answered before the reset is not played. An
       entry answered after the release plays if and only if the answer is
       OKAY, so that software can trust the answer.
   * - push across a configuration reset
     - The entry is not played, whether its push was answered or not.
   * - read latency
     - The 12 cycles count from the first ``cfg_clk`` edge at which the
       request is presented, and a wait for ``s_axi_arready`` counts.
   * - capture trigger index
     - The recorded index is that of the sample that raised the first flag,
       which was on the DAC five cycles before the flag.
   * - capture ring contents
     - Only samples written since the last arming are compared.
   * - FIFO level while running
     - The level stays between 2 and 6 words, since one word arrives and one
       leaves every 12 cycles around the priming level of four.
   * - underflow after an ingest reset
     - Not judged, because the interface does not say whether the emptied
       FIFO counts as an underflow.
   * - lanes that are not built
     - Their partition words take writes with OKAY and read 0.
   * - overflow
     - The run shortens twelve link clock periods to six core cycles,
       because a link cannot outrun its read side at the locked rate.
   * - ``test_mode`` in operation
     - It is changed at a falling edge of ``core_clk`` with no access in
       flight, and set only while ``cfg_clk_out`` is low. Afterwards only the
       sticky overflow bits are judged, since the FIFOs took link words on
       each core cycle.

Not checked
-----------

Outside the model's scenarios the bench judges the DAC stream only as zero
or not zero, and the overrange and capture checks use the samples it saw.
The capture ring is read at about twenty entries a capture, not all 1,024.
``scan_en`` stays 0, and ``test_mode`` is set only in ``ingest_errors`` to
see the clock selection. The scan chains are left to the scan shift
simulation.

Open failures
-------------

All eleven runs pass on the RTL as it stands
(``signoff run signoff/sardana_duc.toml --only bench``).
