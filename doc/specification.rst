Sardana-DUC specification
=========================

Sardana-DUC is the digital upconverter in front of one transmit DAC of the
RF-sampling transceiver, and the chip holds four of them. It takes carriers
from four JESD204C transport links at 122.88 MSPS, interpolates each by 12 to
1474.56 MSPS, mixes it with a dedicated 32-bit NCO, scales it by a ramp gain and
sums the carriers. An inverse-sinc equalizer, whose coefficient set follows
the selected Nyquist zone, sends one 16-bit complex sample every core cycle
to the DAC's main datapath. An overrange monitor flags peaks and windowed
power on ``dac_ovr``, and a capture ring keeps 1,024 samples around an
overrange. Timestamped events add and drop carriers and change the zone. They
are played from a 64-entry queue against a 48-bit time counter that SYSREF
aligns, and all events due on one cycle take effect together. Control is
32-bit AXI4-Lite.

The block is built on ASAP7 as two hardened levels with seven SRAMs, all in
the top.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - level
     - instances
     - contents
   * - ``sardana_duc``
     - 1
     - clocks and resets, AXI4-Lite slave and register file, event queue
       (one 64x64 SRAM), scheduler and time base, one ramp player for each
       partition (one 256x64 profile SRAM each), partial-sum adder,
       equalizer, overrange monitor, capture ring (two 256x64 SRAMs)
   * - ``duc_partition``
     - ``u_part0`` to ``u_part3``, all R0
     - the carriers of one link, each with its ingest FIFO and regional clock
       gate, the partition's configuration registers and its partial sum

Sizing
------

The package parameter ``CARRIERS`` (``rtl/duc_pkg.sv``) is the number of
carriers that each partition builds, from two to four.
It is set in the package and not at an instance, because a hardened partition
is instantiated without parameters. The value chosen is the one whose block
total (four partitions and the top) comes nearest the planned 315,000 cells,
among the values whose partition fits one sign-off run on this machine (about
110,000 cells). Filter orders follow the quality targets and are not changed
to reach a size.

.. list-table:: First synthesis (``runs/first_synthesis.rst``)
   :header-rows: 1

   * - ``CARRIERS``
     - partition cells
     - top cells
     - block total
   * - 4
     - 141,818
     - 47,662
     - 614,934
   * - 3
     - 106,407
     - 45,601
     - 471,229
   * - 2
     - 70,792
     - 43,914
     - 327,082

A partition of four carriers is above what one sign-off run holds. Of the
values left, two carriers give a block total 4% above the plan and three
carriers 50% above it, so this build has ``CARRIERS`` = 2. Carriers keep the
numbering of the full block, carrier ``k`` being lane ``l`` of partition
``p`` with ``k = 4p + l``. Carriers 0, 1, 4, 5, 8, 9, 12 and 13 therefore
exist, and the interface chapter states what software sees of the others.

The top's count in the first synthesis was taken while its units were still
being written. With the complex equalizer of the committed RTL, synthesis
measures the sizes below, and the block holds 344,001 synthesized cells, 9%
above the planned 315,000.

.. list-table::
   :header-rows: 1

   * - level
     - first estimate
     - synthesized cells
     - sign-off ceiling
   * - ``duc_partition``
     - 70,000
     - 70,796 (partition run D)
     - 140,000
   * - ``sardana_duc``
     - 35,000
     - 60,817 (top run K)
     - 70,000

The sign-off ceiling, twice each level's first estimate, is a guard against
a netlist that has blown up, not a planned size.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - clock
     - frequency
     - period (ps)
     - source
   * - ``core_clk``
     - 1474.56 MHz
     - 678.168
     - port at the middle of the south edge, the DAC clock divided by 8 in
       the converter
   * - ``cfg_clk``
     - 737.28 MHz
     - 1356.337
     - ``core_clk`` divided by two in the top, then the test-mode clock mux,
       forwarded on ``cfg_clk_out``
   * - ``ing_clk0`` to ``ing_clk3``
     - 122.88 MHz
     - 8138.021
     - one port for each link, frequency-locked to ``core_clk`` / 12 with
       unknown phase
   * - ``core_clk`` in shift
     - 200 MHz
     - 5000
     - ``core_clk`` port, which then clocks all registers of the block

``cfg_clk`` is synchronous to ``core_clk`` and timed against it in both
directions. The divider register in ``duc_clocks`` drives the clock mux and
nothing else, and its next state comes from a twin register (``phase``). Both
are held by the registered copy of the core reset synchronizer's output, so
their next state depends on ``core_clk`` registers alone. ``cfg_clk`` stops
low at the second ``core_clk`` edge after ``core_rst_n`` falls and rises again
at the fifth edge after ``core_rst_n`` rises, each one edge later when the
reset changes within the synchronizer's setup and hold window. The phase of ``cfg_clk`` against
``core_clk`` is set at each release of the core reset and can differ
from one release to the next. For this reason the block forwards ``cfg_clk``
on ``cfg_clk_out``, and the AXI4-Lite master runs on that clock. The
generated clock is defined on the output of the mux (``u_clocks.u_cfg_mux``),
because the clock tree builder stops at a clock defined on a register output.
The divider register is a clock-generating cell of the ``cfg_clk`` tree. It is
left out of the ``core_clk`` sink groups and driven from the trunk ahead of
the top's tree.

Each ingest clock clocks the write sides of its link's FIFOs and nothing
else. Only Gray pointers, reset holds and the overflow flag cross between it
and ``core_clk``, each through a three-stage synchronizer. The storage needs
no synchronizer, because a FIFO word is read on ``core_clk`` only after its
write pointer has crossed. The ingest clocks are frequency-locked, and the
FIFOs absorb phase only.

In a zero-delay simulation the divider changes in the time step of the
``core_clk`` edge, so a ``cfg_clk`` register triggers one delta later and
samples a ``core_clk`` register after that register has taken the same edge.
The cells sample the value from before the edge. Transfers from ``core_clk``
to ``cfg_clk`` are built to be insensitive to this. Only levels and flags
cross in that direction, and no result depends on the cycle in which they are
seen. The chapter *Top control* lists the status reads whose cycle can differ
between RTL and netlist simulation.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - as in the clock table, each carrier gate driven by its enable
   * - ``shift``
     - 1
     - 1
     - ``core_clk`` at 200 MHz clocks all registers, the mux passes it to
       ``cfg_clk``, ``cfg_clk_out`` and the ingest write clocks, and the
       carrier gates are open through their test enables

Both test controls are static in each mode. Setup uncertainty is 3% of each
period (20.345 ps on ``core_clk``, 40.690 ps on ``cfg_clk``, 244.141 ps on
the ingest clocks, 150 ps in shift) and hold uncertainty is 8 ps. Cells and
nets are derated by 5% early and late. Setup and hold are checked at SS
(0.63 V, 100 C), hold also at FF, and power is taken at TT.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - reset
     - path
     - clears
   * - ``core_rst_n``
     - three-stage ``duc_reset_sync`` on ``core_clk``, then a registered
       tree with one copy for each top unit and partition (two edges), which
       each partition registers and pipelines through three registers
     - the ``core_clk`` registers that have a reset (the scheduler's pending
       slots and armed state among them), the ``cfg_clk`` divider, the read
       sides of the queue and of the ingest FIFOs
   * - ``cfg_rst_n``
     - three-stage ``duc_reset_sync`` on ``cfg_clk``, then a registered tree
       (two edges), which each partition registers once more
     - AXI4-Lite slave, register file, queue (both sides), scheduler's
       pending slots and armed state, partition configuration registers
   * - ``ing_rst_n0`` to ``ing_rst_n3``
     - three-stage ``duc_reset_sync`` on the write clock in the partition
     - the write side of the link's ingest FIFOs

Each reset is asserted asynchronously at its synchronizer and released on its
clock. The ASAP7 library has no scan flip-flop with an asynchronous reset.
Only the reset synchronizers use an asynchronous reset, and they stay off the
scan chains. All other registers that need a reset have a synchronous one.
Each carrier's gate is held open while the partition's core reset is active,
because a synchronous reset needs a running clock.

A reset that clears one side of a two-clock FIFO (the event queue and each
ingest FIFO) is brought into the other side too, and both pointers stay at
zero until both sides are out of reset. A reset of either side therefore
empties the FIFO, and writes in the meantime are refused (SLVERR on
AXI4-Lite) or discarded (ingest). A core reset alone stops ``cfg_clk``, and
the queue's write side cannot see it. The read side leaves the core reset
asking for a clear, treats the queue as empty, and waits until the write side,
on the restarted ``cfg_clk``, has held its pointer at zero for three cycles
and acknowledged. A configuration reset alone leaves the carriers, their ramp
state, the time counter and the zone as they are. An ingest reset alone
empties its link's FIFOs, whose read sides then feed zero samples and prime
again. The interface chapter gives each reset's effect at the ports.

The minimum lengths are set by the longest handshake that each reset must
complete.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - reset
     - minimum
     - derivation
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
     - Each ingest FIFO's read side must stay held until it sees the write
       side's hold. The assertion reaches the partition's shared reset
       register at the fifth edge. The next write clock edge follows within
       12 cycles, the write side's synchronizer and hold register take three
       write clock cycles (36), and the read side's synchronizer 3 cycles, 56
       in all. The release reaches that register eight edges after the port
       rises, so the port must stay low for 48 cycles, or 60 when one
       synchronizer resolves a write clock cycle late. 64 cycles leave margin
       and also cover the 18 cycles in which the top's datapath flushes.
   * - ``cfg_rst_n``
     - 16 ``cfg_clk`` cycles
     - The queue's reset copy holds both pointers, and the read pointer's
       synchronizer on ``cfg_clk`` must flush, which takes three edges. A
       pulse of one cycle keeps the copies low for four edges. 16 cycles
       leave margin. They count on a running ``cfg_clk``.
   * - ``ing_rst_nN``
     - 8 ``ing_clkN`` cycles
     - The write side must stay held until the read pointer, cleared when
       the read side sees the hold, has crossed back through the write side's
       three-stage synchronizer, which is four write clock edges after the
       assertion. The write side's reset synchronizer already holds it for
       three edges after the release, and 8 cycles leave margin.

At power-up the registers come up in any state, and both ``core_rst_n`` and
``cfg_rst_n`` must be asserted. The two can then be released in any order,
``cfg_rst_n`` before, with or after ``core_rst_n``. The ingest resets can be
released in any order too.

The minimum of 16 ``cfg_clk`` cycles applies to a ``cfg_rst_n`` asserted
while ``cfg_clk`` runs. At power-up ``cfg_rst_n`` only needs to be low before
``core_rst_n`` is released, and it can then be released at any time. When it
is released before ``cfg_clk`` has started, the synchronizer, which was reset
asynchronously, still holds its output low for the first three ``cfg_clk``
edges after the core reset. The configuration side therefore sees the same
reset as a pulse of one cycle on a running ``cfg_clk``, which is enough as
the table shows. The copies are held long enough for the queue's write side,
and its read pointer is held by the core reset.

The core side takes a command from the register file, and the queue's read
side ends a clear, only while ``cfg_rst_n_core`` is high. This ``core_clk``
register, without a reset, takes the output of the ``cfg_clk`` reset
synchronizer. Because ``core_clk`` runs during the core reset, it is low from
the first ``core_clk`` edge at power-up. After a release it rises one
``core_clk`` cycle after the synchronizer's output, which rises at the third
``cfg_clk`` edge after the release. The configuration reset tree clears the
command register and the queue's acknowledge no later than that edge, so
their power-up values never reach the core side, also when the core side runs
first. The chapter *Integration* gives the sequence, and the chapter
*Top control* the hand-over and its behaviour at an assertion.

Signal path
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - stage
     - level
     - function
   * - ingest FIFO
     - partition
     - eight 32-bit words for each carrier, written on ``ing_clk``, read on
       ``core_clk`` at each ``sample_tick`` once four words are counted
   * - interpolation
     - partition
     - half-band by 2, half-band by 2, polyphase by 3, 18-bit I and Q
   * - NCO, mixer, gain
     - partition
     - 32-bit phase, complex mix, 16-bit unsigned ramp gain
   * - partial sum
     - partition
     - sum of the carriers into 20-bit I and Q
   * - adder
     - top
     - sum of the four partial sums into 22-bit I and Q, three stages for
       each partition
   * - equalizer
     - top
     - 11 complex taps with conjugate symmetry, one of four sets chosen by
       the zone, rounded and saturated to ``dac_i`` and ``dac_q``
   * - overrange monitor
     - top
     - peak and windowed power of the sample on ``dac_i`` and ``dac_q``,
       raising ``dac_ovr``

The top derives ``sample_tick`` from a modulo-12 counter, aligned at
the SYSREF load, and sends it to the four partitions with the same delay, so
that all carriers take their samples on the same cycle. The arithmetic is
that of the chapter *Datapath*, and the chapters *Partition* and *Top
datapath* give the pipelines.

Event path and fixed latencies
------------------------------

An event commits in the cycle in which the time counter equals its timestamp.
The scheduler keeps two pending slots for each carrier and for the zone,
filled ahead of time from the queue head. The ramp player reads the first
ramp word of a pending add (step 1) or drop (step 254) before the event is
due, and no SRAM read lies between the commit and the new gain. All slots
that are due commit in the same cycle, and the path from the commit to each
carrier has the same registers in all partitions.

.. list-table::
   :header-rows: 1
   :widths: 10 44 46

   * - cycle
     - register
     - place
   * - ``C``
     - ``commit_add``, ``commit_drop`` of each due slot
     - scheduler, top center
   * - ``C + 1``
     - lane gain, lane enable and lane sync registers, zone register
     - ramp player beside each ramp SRAM, scheduler
   * - ``C + 2``
     - send registers ``gain``, ``carrier_en``, ``nco_sync``
     - top strip, under the partition's control pins
   * - ``C + 3``
     - partition input registers ``gain_input``, ``gate_enable``,
       ``enable_input``, ``sync_input``
     - partition shared strip
   * - ``C + 4``
     - carrier gain register, behind the gate that ``gate_enable`` opened in
       ``C + 3``
     - carrier region, at the gain multiplier

The new gain is at each affected multiplier four cycles after the match,
against the limit of eight, on the same cycle in all partitions. The four
spare cycles are kept for stages that placed timing may need, added to all
lanes alike. Later ramp steps are read from each ramp SRAM in turn. A read
takes two cycles from the address register, and each lane has a read slot
two cycles after the one before. Four lanes fill eight cycles, and the
ramp interval is at least eight cycles (``RAMP_SHIFT`` of at least 3).

A ramp tick comes in each cycle in which the low max(3, ``RAMP_SHIFT``) bits
of the time counter are zero, one tick period of 2**max(3, ``RAMP_SHIFT``)
cycles after the one before. A lane's read lands and changes the lane three
cycles after its read slot, and lane 1's slot is two cycles after lane 0's.
With two built lanes the ramp player therefore needs ticks at least four
cycles apart. With two ticks closer than that, a lane reads its step word
twice from the same state. A lane going down at step 1 then ends its ramp
with the carrier disabled and is put at step 255, going down and enabled
again without a restart, and a lane in mid-ramp moves two steps with the gain
word of one.

A time base load puts the counter at ``TIME_LOAD`` whatever its count, so the
count before the load and the loaded count can both be at a multiple of the
period, and their ticks can fall in consecutive cycles. A load therefore drops
the first ramp tick of the new count, which is the first cycle from the load
on in which the loaded count's low bits are zero, and ramping lanes take their
next step at the tick after it. Ticks before the load are not changed. A
second load before the dropped tick drops only the first tick of the newest
count. Across a load two ticks are then at least one period and one cycle
apart, and elsewhere one period apart. Between loads every tick falls on a
count whose low three bits are zero, so a change of ``RAMP_SHIFT`` also keeps
ticks at least eight cycles apart. The design thus gives at least eight
cycles between ticks, and nine across a load, against the four that the ramp
player needs. This holds while ``TIME_LOAD`` is not written during ``ARMED``,
which the interface requires, because a load takes ``TIME_LOAD`` and
``TIME_LOAD + 1`` from registers one cycle apart. A lane moves at most one
step per tick period, and a ramp in progress at a load takes one tick period
longer. The chapter *Interface* gives the rule at the registers.

``dac_ovr`` rises five cycles after the sample that caused it is on
``dac_i`` and ``dac_q``, against the limit of six. The squares take two
cycles, the peak compare and a delay or the window sum and its compare take
two more, and ``dac_ovr`` is the fifth register. The chapter *Top datapath*
gives the cycle table.

Clock gating
------------

The registers of each carrier, other than its FIFO read side, are placed
behind the carrier's gate (``duc_clock_gate`` on an LVT ICG). The gate's
enable is ``gate_enable[l]``, a dedicated partition input register that takes
``carrier_en[l]`` ORed with the partition's reset stage, with no logic
between the register and the gate. The gate's clock pin sees the clock about
150 ps before the registers below it, and the enable path loses that time.
The wire from ``gate_enable`` to its gate is therefore kept short. ``scan_en`` drives the
test enable of all gates.

A carrier's output register is new only after a cycle in which its gate was
open. The partial sum therefore masks each carrier by ``enable_last[l]``, the
carrier's enable input register delayed by one cycle. A carrier that is added
again does not put its frozen output into the sum, and the last output of a
carrier whose gate closes is counted. The shared logic (FIFO read sides,
input registers, partial sum and configuration) takes ``core_clk`` without a
gate, and its branches are balanced against the gated branches within the
partition's skew target.

Partition boundary
------------------

Every signal between ``sardana_duc`` and ``duc_partition`` is registered at
both ends. The top's send register launches it, and the partition's input
register captures it one edge later. Times below count edges of the signal's
clock. ``l`` is a lane, 0 to ``CARRIERS - 1``.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - signal
     - clock
     - rule
   * - ``gain[16l+15:16l]``
     - ``core_clk``
     - lane ``l``'s gain. The carrier's gain register takes the partition
       input register's value at each edge that the lane's gate passes.
   * - ``carrier_en[l]``
     - ``core_clk``
     - taken by two input registers. ``gate_enable[l]`` drives the lane's
       gate enable, so a 1 opens the gate for the following cycle.
       ``enable_input[l]``, delayed by one cycle in ``enable_last[l]``, masks
       the lane in the partial sum.
   * - ``nco_sync[l]``
     - ``core_clk``
     - one-cycle pulse with the ``carrier_en`` rise of an add from rest. At
       the next edge the carrier clears its filters and loads its NCO phase.
   * - ``sample_tick``
     - ``core_clk``
     - one cycle in twelve, the same cycle in all partitions
   * - ``sum_i``, ``sum_q``
     - ``core_clk``
     - partial sum from the partition's output register, each carrier output
       counted only if its enable input register was set in the cycle before
       that output
   * - ``core_rst_n``
     - ``core_clk``
     - synchronized core reset from the top, active low, pipelined inside.
       All gates are held open from the second edge after the input register
       takes the reset until the second edge after it takes the release.
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - synchronized configuration reset from the top, active low
   * - ``cfg_sel``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_clk``
     - one access for each cycle with ``cfg_sel`` set. ``cfg_addr`` is the
       word address ``w`` of the partition's register table.
   * - ``cfg_rdata``
     - ``cfg_clk``
     - read word, from the partition's output register, held from the second
       ``cfg_clk`` edge after the one that set the top's ``cfg_sel`` send
       register until the next read
   * - ``ing_clk``, ``ing_rst_n``, ``ing_valid``, ``ing_data``
     - ``ing_clk``
     - the block's link ports, passed straight through the top
   * - ``test_mode``, ``scan_en``
     - static
     - from the block ports
   * - ``scan_in[j]``, ``scan_out[j]``
     - ``core_clk`` in shift
     - chain ``j`` of the partition, 0 to 3

Floorplan
---------

The block is a 2:1 rectangle with its long side south, where all its pins
are. The four partitions stand in a row, all R0, above a strip that holds the
top's logic and SRAMs. The partition core is sized for the cell area that
clock tree, repair and scan add after synthesis, and the routed partition
stands at 68% utilization. The outline follows from
three relations:

* W = 4 Wp + 40, for three channels of 10 um between the partitions and
  margins of 5 um at the die edges.
* H = Hp + 60, for the 45 um strip, a 10 um channel above it and a 5 um
  margin at the north edge.
* W = 2 H, which gives Hp = 2 Wp - 40.

The chapter *Physical design* derives the outline from the synthesized area.
A partition measures 102.816 by 165.780 um and the block 451.264 by
225.780 um (101,886 um2).

The channels are 10 um wide, within the limit of 12 um. Inside a
partition a 16 um shared strip runs along the south edge over its pins, and
the carrier regions stand above it two abreast, each with its gate at its
center. Under each partition the top's strip holds that link's feed-through,
the partition's ramp SRAM with its lane gain and send registers, and the
first stage of the partial-sum adder. The center of the strip, about
W/2 plus and minus 0.17 W, holds the scheduler, the queue SRAM, the
AXI4-Lite slave, the clock root and divider, the adder, the equalizer, the
overrange monitor and the output registers. The capture SRAMs stand beside
the ramp SRAMs of ``u_part1`` and ``u_part2``. The chapter *Physical design*
gives the full floorplan, the pin placement and the supply grid.

Clocking plan
-------------

``core_clk`` enters at the middle of the south edge. The port drives the
``cfg_clk`` divider, a common delay for the top's tree, and a balanced H-tree
in the strip, with a root buffer for each half, branch points at a quarter and
three quarters of W, halfway up to the partitions, and one leg to each
partition's ``core_clk`` pin, at the middle of its south edge. ``cfg_clk``
leaves the test-mode mux beside the root on a second H-tree of the same shape
to the partitions' ``cfg_clk`` pins. Its legs are longer, and its branch
points stand 60% of the way up, behind a repeater on each feed. Trunk buffers
are placed by script, and the trunk is routed on M6 and M7. The trunk nets
carry a rule of double width and spacing, but the router tapers them to the
default width over their whole length (DEFs of releases 1.0 and 1.1): the
width tables of M6 and M7 allow 0.032 um and then 0.160 um and up, not
0.064 um. Release 1.7 lays the west ``core_clk`` feed again as one M6 run and
one M7 run, as the east feed runs, which brings its branch buffer's input from
62.0 to 58.4 ps at SS (``runs/trunk_eco_1_7.rst``).
Configuration values are registered in the ``core_clk`` domain before use.

Insertion is the late arrival from the ``core_clk`` port with the 5% OCV
applied. Skew is the latest late arrival minus the earliest early arrival,
beyond the part that the two paths share. The nominal plan below meets the
limits of the table under *Targets*.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - sinks
     - plan, nominal
     - with OCV
   * - top ``core_clk`` registers
     - 345 ps, spread 30 ps, 120 ps of it shared
     - insertion 360 x 1.05 = 378 ps, skew (360 - 120) x 1.05 - (330 - 120)
       x 0.95 = 52.5 ps
   * - partition ``core_clk`` pins
     - 95 ps from the port, within 5 ps of each other
     -
   * - partition ``core_clk`` registers
     - 385 ps (290 ps inside), spread 30 ps
     - insertion 400 x 1.05 = 420 ps, skew (400 - 95) x 1.05 - (370 - 95) x
       0.95 = 59 ps
   * - a top and a partition register
     -
     - 400 x 1.05 - 330 x 0.95 = 106.5 ps, nothing shared
   * - top ``cfg_clk`` registers
     - 395 ps
     - 415 ps
   * - partition ``cfg_clk`` registers
     - within 60 ps of the partition's ``core_clk`` registers
     - at most about 485 ps

With only the path to its pin shared, the partition skew leaves 1 ps. Within
a carrier region the gate is shared too (about 235 ps), which gives 45 ps.
The partition's tree therefore shares as much of its path below the pin as
it can.
Insertion and skew are reported for each region (the top, each partition and
each carrier gate), nominal and with OCV, from the routed database at both
corners and in both modes. Skew with OCV takes off the spread of the path that
a region's registers share: the way to a partition's pin, or the deepest clock
buffer above all of a region's registers. In shift the registers below the
test-mode mux keep their ``cfg_clk`` region, and the ``cfg_clk`` divider is
not a sink. The spread of the partitions' pins and the lag of a partition's
``cfg_clk`` registers behind its ``core_clk`` registers are reported against the plan's
5 ps and 60 ps, which no target bounds.

The clock tree's slew is held to 60 ps at every pin of the tree (buffers,
inverters, gates, muxes, the divider and every register, SRAM and partition
clock pin) at both levels and in both modes, by ``set_max_transition
-clock_path`` in each SDC. That is 9% of the core period (10% would be
68 ps), and it keeps the clock pins in the lower half of the cells' slew
tables, which are characterized from 5 to 320 ps. The first routed top (run E)
read 28.8 ps at its worst register. The trees are built to meet the limit at
SS, and the project's clock slew check measures it on the final layout.

Power and cells
---------------

.. list-table::
   :header-rows: 1

   * - level
     - layers
     - supply pins
     - static IR drop
   * - ``duc_partition``
     - M1 to M6
     - M6 straps
     - 1.0% of the supply
   * - ``sardana_duc``
     - M1 to M7
     - M7 straps over the whole block, 3.6 um apart for each net over the partitions from
       release 1.4, joined to the partitions' M6 straps
     - 2.0% of the supply

The limit of 3% per rail is shared out between the levels, because their
drops add. A partition's cells draw their current through the top's grid
before the partition's grid. The top takes 2.0%, since its grid feeds the
partitions' M6 straps and holds the seven SRAMs, and each partition 1.0%, of
which the routed partition uses 0.14% (partition run F). Each SRAM counts as
3 mW, and each partition at the top as the workload power of its sign-off
run. The chapter *Integration* gives the feed points.

From release 1.4 the drop is judged at full load, the highest power of normal operation (chapter
*Full load*): 71.75 mW a partition and 394.61 mW for the block at TT. A partition then draws
102.4 mA, 49.8 mA in each carrier lane. Sign-off connects it to the partition's 38 M6 pin straps
of each net along the partition's centre column, and the current reaches the top's grid at the
M6 to M7 vias where the top's M7 straps cross those pins. A point of a pin strap at distance d from
the nearest M7 strap of its net, with the next at the pitch p, sees (0.38 ohm / 0.288 um) d (p - d)
/ p of M6, at most 1.32 ohm/um times p/4. At the block's pitch of 10.8 um this took the top to 3.15%
at ``u_part1``, 24 of its 25.7 mV at FF in that M6. Over the partitions the top's M7 straps of each
net therefore stand 3.6 um apart, which bounds the lateral M6 at 0.9 um equivalent, 38% of
``u_part1``'s figure at 10.8 um. The added straps are 0.544 um wide like the block's, so each
crossing takes the grid's array of 3 by 7 V6 cuts (0.39 ohm). Release 1.4's top drops 1.87% at TT
at full load, worst at the queue SRAM's node, and the partition 0.23%.

Flip-flops and clock cells are LVT, and SLVT cells are held to at most 35% of
the cells at each level, which the first synthesis met at 18 to 25%.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

The supply is 0.7 V, and the slow corner is characterized at 0.63 V, 10%
lower. Of those 70 mV the static drop takes 3% and the chip's regulation 2%,
which leaves 5% (35 mV) for the dynamic droop between the chip grid's feed
points and the cells. The decap that a level wants holds its cells' charge for
one core cycle within that droop, C = P / (V f dV), with P the dynamic power
of the level's own cells from its sign-off run (typical corner, the workload's
activity) and f = 1474.56 MHz.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - quantity
     - ``duc_partition``
     - ``sardana_duc``
   * - dynamic power P
     - 15.64 mW (15.86 mW less 0.22 mW of leakage)
     - 82.5 mW: 30.8 mW of the top's cells and 51.7 mW of the SRAMs
       (estimate, typical-only SRAM model)
   * - charge in one cycle, P / (V f)
     - 15.2 pC
     - 79.9 pC
   * - capacitance wanted at 35 mV
     - 433 pF
     - 2,284 pF
   * - area at 19.3 fF/um2 (DECAPx10)
     - 22,400 um2
     - 118,300 um2
   * - free area of the routed rows
     - 5,290 um2
     - 6,410 um2
   * - share of the free area wanted
     - 420%
     - 1,850%

The power figures are those of release 1.0 (partition run F, top run M), and the free
areas those of partition run I and top run W.
A decap cell's capacitance is taken as that of its gates, 0.103 fF a fin
(INVx1's input, 0.62 fF on six fins): DECAPx1 has 6 fins (0.62 fF) and
DECAPx10 has 60 (6.2 fF). Neither level has the room for the decap wanted.
Decap therefore fills the free sites beside the cells that switch most (the
carriers in a partition, the equalizer and the partial sum at the top, and the
clock cells at both), and each gap keeps 30% of its sites, and at least four,
for the repair after routing. The placed decap holds 10% of a partition's
cycle charge (43.5 pF, run I) and 2% of the top's (47.2 pF, run W). The rest must come from the chip's grid and
package, and from the capacitance of the cells that do not switch in a cycle,
which is not counted here. Sign-off's IR figure is static, and dynamic drop is
not analysed.

Release 1.3 derives the need again, counting the capacitance that already stands between the
rails in a cycle. A net that does not switch in a cycle is held at one rail by its driver's on
device, and the gates that it drives then couple the two rails as a decap cell does. That charge
is estimated from each input pin's Liberty capacitance, weighted by the share of cycles in which
the pin does not toggle in sign-off's activity of the same run (C_idle). Counting only the on
device of each such gate, half the pin, gives a floor. The supply grid's own capacitance between
VDD and VSS is bounded from the extraction rules, for neighbouring straps on one layer and for
their crossings (C_grid). The diffusion, the wells and the quiet signal wires are left out, so
the figures are estimates on the low side. ``scripts/decap_need.py`` computes them from a power
run at TT.

.. list-table:: Decap need on release 1.3's layouts (TT, power runs of ``runs/power_1_3.rst``)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - quantity
     - partition, full workload
     - partition, half carriers
     - top, full workload
     - top, half carriers
   * - dynamic power of the level's own cells and SRAMs
     - 15.19 mW
     - 36.28 mW
     - 81.65 mW (50.76 mW SRAMs, estimate)
     - 101.00 mW (50.76 mW SRAMs, estimate)
   * - charge in one cycle
     - 14.7 pC
     - 35.2 pC
     - 79.1 pC
     - 97.9 pC
   * - C_idle (floor)
     - 156.4 pF (78.2 pF)
     - 139.8 pF (69.9 pF)
     - 150.0 pF (75.0 pF)
     - 130.8 pF (65.4 pF)
   * - C_grid, bound
     - 4.9 pF
     - 4.9 pF
     - 8.6 pF
     - 8.6 pF
   * - placed decap
     - 43.4 pF
     - 43.4 pF
     - 47.0 pF
     - 47.0 pF
   * - droop in one cycle
     - 71.9 mV
     - 186.8 mV
     - 384.9 mV (145.6 mV from the own cells)
     - 525.1 mV (261.2 mV from the own cells)
   * - decap still wanted at 35 mV
     - 216 pF
     - 816 pF
     - 2,055 pF
     - 2,609 pF

A partition with half its carriers live draws more than the full workload's average, because
that workload spends most of its run in configuration, while a live carrier's datapath switches
every cycle. The quiet gates hold about three times the placed decap, yet the droop stays above
the 35 mV budget at both levels and in both modes. The rows have no room for the rest, so the
item stays open (``signoff/pending``) and the chip's grid and package must supply the charge.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - limit
     - measured by
   * - samples on ``dac_i`` and ``dac_q``
     - one every core cycle
     - testbench, sustained workload
   * - event to carrier gain
     - at most 8 cycles after the match, same cycle in all partitions
     - testbench
   * - sample to ``dac_ovr``
     - at most 6 cycles
     - testbench
   * - ``core_clk`` insertion
     - 646 ps to partition registers, 380 ps at the top
     - region report
   * - ``cfg_clk`` insertion
     - 765 ps in a partition, 450 ps at the top
     - region report
   * - ``core_clk`` skew
     - 60 ps within a partition or the top, 120 ps between any two
       ``core_clk`` registers
     - region report
   * - clock slew
     - at most 60 ps at every pin of the clock tree, SS and FF, both modes
     - clock slew check
   * - partition ``core_clk`` registers behind a carrier gate
     - at least 90%, all enable paths met at SS and FF
     - region report, sign-off timing
   * - setup and hold
     - met at SS with 5% OCV, hold also at FF, in ``func`` and ``shift``
     - sign-off
   * - SLVT cells
     - at most 35% at each level
     - floorplan check
   * - outline
     - 2:1, long side south, die at most 102,950 um2
     - floorplan check, sign-off
   * - partition utilization
     - 68% on the routed partition, 67.5 to 68.5%
     - floorplan check
   * - top channels
     - at most 12 um wide
     - floorplan check
   * - routing layers
     - partitions M1 to M6, top M1 to M7
     - sign-off, floorplan check
   * - static IR drop
     - 3% of each rail, shared between the levels as under *Power and cells*
     - sign-off

All timing targets are judged at SS, 0.63 V, 100 C with 5% OCV in both modes.
The port budgets are given in the chapter *Integration*.

Chapters
--------

.. list-table::
   :header-rows: 1

   * - chapter
     - contents
   * - *Interface*
     - ports, registers, events and the rules that a testbench or driver needs
   * - *Datapath*
     - arithmetic, coefficients, quality targets and the reference model
   * - *Partition*
     - the partition's units, pipelines and resets as built
   * - *Top control*
     - clocks and resets, register file, queue, scheduler and ramp players
       as built
   * - *Top datapath*
     - adder, equalizer, overrange monitor and capture as built
   * - *Physical design*
     - floorplan, supply grid, scan, constraints and flow stages
   * - *Integration*
     - pins, clocks, resets, power and views for chip integration
   * - *Verification*
     - the testbench, its runs and the sign-off checks
   * - *Design review*
     - the faults found in the plan and the runs that cover them
