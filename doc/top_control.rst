Top control
===========

The control side of the top holds the clock divider and the reset trees, the
AXI4-Lite slave with the register file, the event queue, the scheduler with
the time base, and one ramp player for each partition. The scheduler commits
timestamped events from two pending slots for each target. The ramp players
turn the commits and the ramp ticks into the lane gain, ``carrier_en`` and
``nco_sync`` registers that are sent to the partitions. Everything here runs
on ``core_clk`` except the slave, the register file and the write side of the
queue, which run on ``cfg_clk``. The register map and the event rules are
those of the chapter *Interface*. The units are described as built in release
1.2, whose patch (``eco/rtl.patch``) adds a ``core_clk`` copy of the
configuration reset and changes the command hand-over of the register file,
the queue's clear and the scheduler's ramp tick of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - unit
     - clock
     - function
   * - ``duc_clocks``
     - ``core_clk``, ``cfg_clk``
     - ``cfg_clk`` divider, test-mode clock mux, reset synchronizers and the
       registered reset copies for each unit and partition
   * - ``duc_axi_regs``
     - ``cfg_clk``, ``core_clk``
     - AXI4-Lite slave, register map, partition configuration buses, ramp and
       capture windows, queue push, requests into the ``core_clk`` domain and
       the sticky status bits that ``core_clk`` events set
   * - ``duc_queue``
     - ``cfg_clk``, ``core_clk``
     - 64 entries on ``duc_queue_64x64``, written on ``cfg_clk`` and read on
       ``core_clk``
   * - ``duc_scheduler``
     - ``core_clk``
     - time counter, SYSREF load, frame counter and ``sample_tick``, ramp tick,
       pending slots and commits, zone register
   * - ``duc_ramp_player``
     - ``core_clk``
     - one for each partition on ``duc_sram_256x64``: lane ramp state,
       prefetch, SRAM arbitration, lane gain registers and send registers

Cycles
------

Cycle numbers follow the time counter, as in the interface chapter: cycle
``t`` is the cycle in which the counter holds ``t``. The table gives the
register that holds each step of the time base, a commit and a ramp step.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - step
     - register
     - cycle
   * - first ``sysref`` rise after ``ARM``
     - ``sysref`` input register
     - ``S``
   * - counter load
     - counter holds ``TIME_LOAD``, ``TIME_VALID`` set
     - ``S + 2``
   * - first aligned sample tick
     - ``sample_tick`` send registers
     - ``S + 1``, then every 12
   * - commit of an event
     - ``commit_add``, ``commit_drop`` (scheduler)
     - ``C``
   * - commit applied
     - lane gain, lane enable, lane sync registers
     - ``C + 1``
   * - 
     - ``gain``, ``carrier_en``, ``nco_sync`` send registers
     - ``C + 2``
   * - zone commit
     - ``zone`` register
     - ``C + 1``
   * - ``LATE`` or ``IGNORED`` event
     - ``late_event``, ``ignored_event`` pulses
     - ``C + 1``
   * - ramp tick ``R``
     - ``ramp_tick`` register
     - ``R - 1``
   * - ramp step of lane ``l``
     - read decision on the lane's state
     - ``R + 2l - 1``
   * - 
     - SRAM address register
     - ``R + 2l``
   * - 
     - read data register
     - ``R + 2l + 2``
   * - 
     - lane gain register, and lane enable at a ramp end at step 0
     - ``R + 2l + 3``
   * - 
     - send registers
     - ``R + 2l + 4``

The partition input registers follow the send registers one cycle later. A
commit therefore reaches them in ``C + 3`` and a ramp step in ``R + 2l + 5``.

Clocks and resets
-----------------

``cfg_clk`` is ``core_clk`` divided by two in the register ``divider``, and
the test-mode mux ``u_cfg_mux`` selects ``core_clk`` instead when
``test_mode`` is 1. The divider's output drives the mux and nothing else. Its
next state comes from a twin register, ``phase``, which toggles beside it.
Both are held at 0 by ``core_tree_n``, the synchronizer's registered copy,
and not by the synchronizer's output, whose fall is asynchronous and could cut
a ``cfg_clk`` pulse short. ``cfg_clk`` therefore stops low at the second
``core_clk`` edge after ``core_rst_n`` falls, and rises again at the second
edge after the synchronizer releases, the fifth after ``core_rst_n`` rises.

Each reset passes a three-stage ``duc_reset_sync`` on its clock, which
asserts at once and releases on the clock. A common register then feeds one
registered copy for each unit and for each partition port, and each copy is
two edges behind the synchronizer. The units use their copy as a synchronous
reset.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - clock
     - copies
     - low at the units
   * - ``core_clk``
     - ``core_rst_n_regs``, ``_queue``, ``_scheduler``, ``_ramp[p]``,
       ``_overrange``, ``_capture``, ``_part[p]``
     - from the second edge after ``core_rst_n`` falls to the fifth edge
       after it rises
   * - ``cfg_clk``
     - ``cfg_rst_n_regs``, ``_queue``, ``_scheduler``, ``_part[p]``
     - the same, in ``cfg_clk`` edges

A ``cfg_rst_n`` pulse that falls and rises while ``cfg_clk`` is stopped
clears the synchronizer at once and takes effect at the first ``cfg_clk``
edges after the core reset ends.

The synchronizer's output, ``cfg_rst_n_sync``, also leaves ``duc_clocks``
without a register. It is low from the assertion of ``cfg_rst_n``, without a
clock, until the third ``cfg_clk`` edge after the release, and the slave gates
its ready and valid outputs with it. The slave's own registers take the
ungated flags, so the asynchronous fall reaches the ports and no register.
On the core side it passes a two-stage ``duc_sync`` on ``core_clk``
(``u_cfg_core_sync``), whose output is ``cfg_rst_n_core``. The register file
gates the command hand-over with ``cfg_rst_n_core``, and the queue's read side
gates the clear acknowledge. Apart from the synchronizer stages, every
register that a reset synchronizer's output reaches through logic is that
synchronizer's single registered copy (``make check-reset-crossing``).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - event
     - ``cfg_rst_n_core``
   * - power-up
     - low from the second ``core_clk`` edge, because ``core_clk`` runs during
       the core reset and ``cfg_rst_n`` holds the synchronizer's output low
   * - release of ``cfg_rst_n``
     - rises two ``core_clk`` cycles after ``cfg_rst_n_sync``
   * - assertion of ``cfg_rst_n``
     - falls at the second ``core_clk`` edge after ``cfg_rst_n_sync`` falls,
       or at the third when the first stage resolves late

The copies reach their units two edges after the synchronizer, so at power-up
the first two ``cfg_clk`` edges after the core reset find them unknown, while
the core side already runs. Every register that a copy clears is cleared by
the third edge, which is the earliest at which ``cfg_rst_n_sync`` rises, and
``cfg_rst_n_core`` rises two ``core_clk`` cycles later. The gate therefore keeps
those registers from the core side until they are known. At an assertion the
copies clear them at the third ``cfg_clk`` edge, after ``cfg_rst_n_core`` has
fallen.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The control units need far less than the minimum lengths of the interface,
which the ingest FIFOs of the partitions set.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - what the control units need
   * - ``core_rst_n``
     - one ``core_clk`` cycle, after which each copy is low for at least four
       edges and the queue's clear runs after the release
   * - ``cfg_rst_n``
     - one ``cfg_clk`` cycle, which keeps the queue copy low for four
       ``cfg_clk`` edges and flushes the read pointer's synchronizer to zero

No minimum in the interface's table has to change.

Register file
-------------

The slave takes one access at a time. In its idle state it raises
``s_axi_arready`` for one cycle when ``s_axi_arvalid`` is high, or else
``s_axi_awready`` and ``s_axi_wready`` together when both write valids are
high. A read pending in the same cycle as a write therefore goes first. The access
is decoded and executed in the next cycle, and the response stays valid until
the master takes it. All ready and valid outputs are registers that a
configuration reset clears, gated by ``cfg_rst_n_sync``, and no transfer is
taken during ``cfg_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - read of
     - ``cfg_clk`` cycles from the address handshake to ``s_axi_rvalid``
   * - a register or an equalizer tap
     - 3
   * - a partition word
     - 7
   * - a ramp word
     - 7, and up to 10 while the SRAM is busy
   * - a capture sample
     - 6

A write of a partition word is answered without waiting for the partition,
and a push to the queue waits two cycles for the queue's answer. A write of
the high half of a ramp word waits for the ramp player as a read does.

The rules that the interface leaves open are settled as follows.

* Address bits 1:0 are ignored.
* Writing ``CONTROL`` always writes ``ARM``. A 1 arms the time base and a 0
  disarms it. ``CONTROL.ARM`` and ``STATUS.ARMED`` read the scheduler's
  armed state. A ``CONTROL`` write in the cycle of a load wins, and an
  ``ARM`` = 1 written then arms again for the next SYSREF edge.
* ``RAMP_SHIFT`` and the window exponent read back as written. The scheduler
  and the overrange monitor apply the bounds.
* ``QUEUE_LO`` and ``QUEUE_HI`` read 0 with OKAY.
* The held low half of a ramp word is one register for all partitions and
  steps. A write of a high half stores it, with the held low half, at the
  partition and step of the high half.
* Writing ``CAPTURE_CONTROL`` with bit 0 set arms the capture, and writing it
  with bit 0 clear has no effect on the capture state. Bit 0 reads the
  capture's armed state.
* A sticky status bit whose event comes in the same cycle as its
  write-1-to-clear stays set. The sticky bits and all registers of the map
  are cleared by ``cfg_rst_n`` and kept over a core reset alone, except the
  armed state, which a core reset clears too.
* A partition word ``w`` is in the map when ``w`` is below 16 and
  ``w mod 4`` is not 3, whatever the number of built lanes. The partition
  answers 0 for lanes that it does not build.

Requests into the ``core_clk`` domain (arm, status clear, capture arm,
capture read, ramp access) leave the register file as one command register
(``command``) that is high for one ``cfg_clk`` cycle, which is two
``core_clk`` cycles. A ``core_clk`` copy of it (``command_seen``) marks the
first of the two, and ``command_first`` is high in that cycle while
``cfg_rst_n_core`` is high. The register file turns ``command_first`` into
one-cycle request registers for the scheduler, the capture unit and the ramp
players. The operands (arm value, step, write data, ring index) are the
address and data registers of the slave, which hold still until the access
is answered. The answers come back as ``core_clk`` pulses,
which set ``core_clk`` flags in the register file. A flag is cleared by its
request and read by the slave on ``cfg_clk``. A core reset sets the flags,
so an access that it cuts completes after the release. It also sets
``capture_failed``, so a cut capture read is answered SLVERR with data 0, and
``command_cut``, which ``command_first`` clears. The slave answers SLVERR on
both responses at every ``cfg_clk`` edge where ``command_cut`` is set while
it waits for a ramp player, or while ``command_seen`` shows that a command was
passed on in the cycle before, unless the state sets a response of its own.
``command_seen`` equals ``command`` at every ``cfg_clk`` edge, and a command
that the core side took has cleared ``command_cut`` by then. An access is
therefore answered OKAY only when ``cfg_clk_out`` did not stop between its
command and its answer. The sticky bits ``LATE``, ``IGNORED``, ``BAD_OPCODE``,
``OVR_PEAK`` and ``OVR_POWER`` are ``core_clk`` registers that their event
pulses set.

The slave's copy of the configuration reset clears ``command``. At power-up
``command`` is unknown until that copy reaches it, at the third ``cfg_clk``
edge after the core reset, and the core side runs from the fifth
``core_clk`` edge after its release. Release 1.1 took that unknown value as a
request of unknown kind, which could write a ramp word, arm the time base,
clear status bits or arm the capture. The gate on ``cfg_rst_n_core`` keeps
``command_first`` low until ``command`` is known, whatever the release order
of the resets. An accepted access sets ``command`` at the ``cfg_clk`` edge
after its handshake. The slave's flags leave their reset two ``cfg_clk``
edges after ``cfg_rst_n_sync`` rises, and ``cfg_rst_n_core`` rises one
``cfg_clk`` cycle after it, so ``cfg_rst_n_core`` is high before the first
handshake and the command of the first access after each reset is taken
normally.

At an assertion of ``cfg_rst_n``, ``cfg_rst_n_core`` falls at the second or
third ``core_clk`` edge, before the tree clears ``command`` at the third
``cfg_clk`` edge. A command issued before the assertion can still be taken
until ``cfg_rst_n_core`` falls, and none is taken from then until the
release. A command in flight at the assertion may therefore be taken or not.
The configuration reset then clears the armed state and the sticky bits, and
a ramp access or capture command that was taken completes as usual. The
slave does not retry an access that it has not answered.

Partition configuration bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition has a set of send registers ``part_cfg_sel``,
``part_cfg_write``, ``part_cfg_addr`` and ``part_cfg_wdata``. An access to
partition ``p`` raises ``part_cfg_sel[p]`` for one ``cfg_clk`` cycle. A write
is answered at once. For a read, the top's input register takes
``cfg_rdata`` in the third cycle after the send register, and the slave
answers in the fourth.

Event queue
-----------

The queue is a 64-entry FIFO on ``duc_queue_64x64``. The write side runs on
``cfg_clk`` and the read side on ``core_clk``. Both pointers are seven-bit
binary counters, and each crosses to the other side as a Gray code through a
three-stage ``duc_sync``. ``QUEUE_LEVEL`` is the write pointer minus the
synchronized read pointer, registered on ``cfg_clk``, and the register takes 0
while a clear is under way. The read pointer's synchronizer gets
no ``cfg_clk`` edge during a core reset, so it holds the pointer from before
the reset until it has flushed after the release. A push is stored when
that level is below 64 and no clear is under way. The queue answers each
push in the next ``cfg_clk`` cycle with ``push_accepted``, and the register
file answers SLVERR and sets ``PUSH_ERROR`` when it is low.

The read side keeps the head of the queue in a register. It reads the macro
when the head register is free or being taken and no read is in flight. The
read pointer itself is the macro's address register, and the macro's output
goes straight into the head register. An entry reaches the head two cycles
after the read starts. An entry stored at a ``cfg_clk`` edge is in
the head register five ``core_clk`` cycles later and in its slot three
cycles after that, and the queue can deliver an entry every three cycles.

Resets
~~~~~~

A configuration reset holds the write pointer at zero, and its copy also
holds the read pointer at zero and empties the head register. Both
synchronizers flush during the reset, and both pointers leave it at zero with
the queue empty.

A core reset stops ``cfg_clk``, and the write side cannot see it. The read
side therefore leaves its reset with ``clear_request`` set and treats the
queue as empty. At the first ``cfg_clk`` edges after the release, the write
side sees the request, holds its write pointer at zero and refuses pushes.
It waits three ``cfg_clk`` cycles for the write pointer's synchronizer to
flush, then sets ``clear_ack``. The read side clears its request at a
``clear_ack`` that it sees while ``cfg_rst_n_core`` is high, and the write
side then drops its acknowledgement and takes pushes again, within eight
``cfg_clk`` cycles of the first one. Entries stored before the core
reset are lost, even where their push was answered OKAY, and a push that the
slave carries out while the clear runs is answered SLVERR. So is a push that
the queue had taken but whose response was not yet shown when ``cfg_clk_out``
stopped. Such a push sets ``PUSH_ERROR`` only when ``cfg_clk_out`` stopped
before the slave took the queue's answer.

``clear_ack`` is cleared by the queue's copy of the configuration reset. At
power-up it is unknown for the first two ``cfg_clk`` edges after the core
reset, and in release 1.1 an unknown acknowledge could end the clear before
the write pointer's synchronizer had flushed. The gate on ``cfg_rst_n_core``
holds the request until the write side is out of reset and acknowledges, in
any release order. A configuration reset during the clear holds the request
in the same way from the fall of ``cfg_rst_n_core``, and the write side
acknowledges again after it. An acknowledge given before the assertion can
still end the clear in the cycle or two before that fall. It follows a full
flush, and the configuration reset holds both pointers at zero in any case.

Scheduler
---------

Time base
~~~~~~~~~

The counter is kept in three forms. ``time_count`` runs two cycles ahead of
the counter and is the only incrementer. ``time_ahead_next`` is ``TIME_LOAD``
in the cycle of a load and ``time_count`` in any other. It therefore holds the
counter of the cycle after next, and the equality compares of the slots take
it. Five copies of ``time_ahead`` take it and run one cycle ahead, one for the
subtractions of each partition's carriers and one for the zone. ``time_now``
is the counter itself, which ``TIME_NOW_LO`` reads and whose low ten bits go
to the overrange monitor. A load is a ``sysref`` input register rise while
armed. It loads ``time_ahead`` with ``TIME_LOAD`` and ``time_count`` with
``TIME_LOAD + 1``, both taken from ``core_clk`` copies of the register file's
values. Before the first load the counter counts from 0 at the core reset
release.

The frame counter runs one cycle ahead modulo 12 and restarts at a load.
The four ``sample_tick`` send registers, one under each partition, take the
same value.

Ramp tick
~~~~~~~~~

``ramp_tick`` is high in the cycle before each ramp tick. It is registered
from ``ramp_tick_due``, which is high outside a core reset when the low
max(3, ``RAMP_SHIFT``) bits of ``time_ahead_next``, the counter of the cycle
after next, are zero. A load drops the first due tick of the new count. When
``TIME_LOAD`` is at a multiple of the period, ``ramp_tick_due`` is high in the
load's own cycle, and the load keeps ``ramp_tick`` low. Otherwise the load
sets ``ramp_skip``, which holds until the next due tick, keeps ``ramp_tick``
low for it and clears. A second load before the dropped tick drops only the
first tick of its own count. The ticks decided before the load's cycle
belong to the old count and are not changed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ticks
     - cycles apart
   * - between loads
     - one period, 2**max(3, ``RAMP_SHIFT``), and at least 8 when
       ``RAMP_SHIFT`` changes
   * - last tick of the old count to first tick of the new
     - at least one period and one cycle, so at least 9

Both rows hold while ``TIME_LOAD`` is not written during ``ARMED``, as the
interface requires. The load takes ``TIME_LOAD`` from ``time_load_core`` and
``TIME_LOAD + 1`` from ``time_load_step``, one cycle older, so a write in the
cycle before the load puts the counter at the new value for one cycle and then
at the old value plus one, and two ticks can then be two cycles apart.

The ramp player needs at least four (*Ramp steps*). Release 1.1 followed a
load without a gap, and with the old count and ``TIME_LOAD`` both at a
multiple of the period it gave ticks in two consecutive cycles.

``ramp_skip`` has no reset, because its value matters only after a load.
A load either sets it or drops the tick itself and clears it, so the value
from before the load is lost at the load. Before the first load after a
core reset no lane ramps, since a lane ramps only after an event has
committed, which needs ``TIME_VALID`` and so a load. A value of 1 left by
power-up or by a core reset can therefore drop only a tick at which every
lane is ``low`` and none moves. ``ramp_tick_due`` stays low during the core
reset, so ``ramp_skip`` keeps its value there, and the first due tick after
the reset clears it.

Pending slots
~~~~~~~~~~~~~

The scheduler takes the queue head into a staging register, which decodes the
target: carriers 0 to 15 and the zone. An unknown opcode is dropped as it is
taken and sets ``BAD_OPCODE``. The staging register fills a free slot of its
target one cycle after it is taken, and each target keeps two slots, the
front and the back. A commit moves the back slot to the front. Entries are
taken from the queue before ``TIME_VALID`` is set, so that their step words
are read ahead, and commits start with ``TIME_VALID``.

The front of each target commits in the cycle in which its timestamp equals the
counter, or at once when the difference ``(timestamp - counter) mod 2**48``
has bit 47 set. The commit register must hold in cycle ``C`` itself. Each
slot is therefore compared in cycle ``C - 2`` with ``time_ahead_next``, the
counter of cycle ``C``, and the result is held in the slot's due flag. The
front of cycle ``C - 1`` can still come from the back slot or the staging
register. All three are therefore compared, and each flag moves with its
entry. The subtraction for lateness is split at bit 24 across a register. The
low half gives its borrow, and the high half gives its sign for either
borrow. The cycle that uses the result only selects between the two signs.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - next front from
     - due and late in the next cycle
   * - the front itself
     - due by its flag. Late from the split subtraction with ``time_ahead``,
       which only a load can make true.
   * - the back slot
     - due by its flag. Late when it was due in this cycle or before, since
       its fill or the last load.
   * - the staging register
     - due by its flag, late from the split subtraction with ``time_count``,
       both registered while the entry waits its cycle in staging

These flags and the selection of the next front are the only logic before
the commit registers, and the 48-bit compares and subtractions stay off the
commit path.

All due fronts commit in the cycle of their timestamp, for all 16 carriers
and the zone, also in the first cycles after a load and across the wrap of
the counter at ``2**48``. A load of the counter while events are pending
leaves them in their slots, and a late event commits as the table below
gives. Two events of one target on one timestamp commit in consecutive
cycles, the second as late. A commit that is late pulses ``late_event`` one
cycle later.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - late event
     - commit cycle
   * - entry already late when it fills an empty front
     - its first cycle in the front
   * - front left in the past by a load
     - one cycle after the counter first holds ``TIME_LOAD``
   * - back slot left in the past by a load
     - two cycles after it reaches the front
   * - back slot that was due while the front was pending
     - the cycle after the front's commit

A configuration reset empties the staging register and all slots and clears
the armed state. The time counter, ``TIME_VALID`` and the zone keep their
values.

Ramp player
-----------

Each partition's player holds, for each built lane, a mode (``low``, ``up``,
``high``, ``down``), a step, the lane gain register (the current gain) and the
gain of the previous step. The scheduler's ``commit_add`` and ``commit_drop``
registers of the lane are applied by the table of the interface chapter at
the edge that ends the commit cycle. A reversal swaps the current and
previous gains and needs no SRAM read. An event for a lane that the
partition does not build sets ``IGNORED`` and does nothing else.

Ramp steps
~~~~~~~~~~

``ramp_tick`` and a shift register of its delayed copies give each lane its
decision cycle ``R + 2l - 1``. A lane in ``up`` or ``down`` then reads the
word of its next step. The lane's mode, step and gains change together at
the edge that ends ``R + 2l + 2``, when the read data register holds the
word. A commit applied to the lane in any of the cycles ``R + 2l - 1`` to
``R + 2l + 2`` cancels that read, and the lane takes no step at this tick.
An ignored event cancels nothing.

The player relies on ramp ticks at least four cycles apart. A lane decides in
``R + 2l - 1`` and its state changes at the edge that ends ``R + 2l + 2``, so
a decision for a tick one to three cycles later finds the old state and reads
the same step word again. Lane 1's slot is two cycles after lane 0's, and
four cycles also keep the two lanes' read slots of consecutive ticks apart.
The scheduler gives at least eight cycles, and nine across a load, while
``TIME_LOAD`` is not written during ``ARMED`` (*Ramp tick*). A lane therefore moves at most one step per tick period, and
a ramp that has ended in ``low`` or ``high`` stays there until the lane's
next event.

Prefetch
~~~~~~~~

An add from ``low`` needs the step 1 word and a drop from ``high`` the step
254 word at the commit itself. The player reads these words ahead. When a
lane's next event (the front slot of its target) is an add or a drop, the
lane wants the word of step 1 or 254. One read of a word serves all lanes
that want it when the data arrives, and a word already in flight is not read
again. Each lane keeps its 16-bit field of the word and which word it holds.
A ramp-window store to step 1 or 254 clears the held copies of that word and
cancels its reads in flight, and the word is read again after the store.

A lane takes the prefetched gain only when the event has been its next event
for at least ``PREFETCH_CYCLES`` = 10 cycles and the held word is the right
one. Otherwise the first step keeps the lane's gain and the ramp continues
from step 1 or 254 at the next tick. An event that obeys the interface's
spacing rule (16 cycles) and is in its slot 10 cycles before its timestamp
always takes its word. A late event, or the second of two events on one
timestamp, need not. The fixed age makes the result independent of the
SRAM's arbitration. Ten cycles cover the longest prefetch, in which the read
waits behind three ramp reads, one urgent window access and the other word's
prefetch, and then takes three more cycles to reach the lane.

SRAM arbitration
~~~~~~~~~~~~~~~~

Each SRAM does at most one access a cycle, decided one cycle before the
address register.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - order
     - request
   * - 1
     - the ramp read of the lane whose decision cycle it is
   * - 2
     - a window access that has waited ``ACCESS_PATIENCE`` = 4 cycles
   * - 3
     - the step 1 word, then the step 254 word
   * - 4
     - a window access

Ramp reads do not come in two consecutive cycles, and a window access
therefore waits at most five cycles for the SRAM. Its answer reaches the register file three
cycles after its address register.

Send registers
~~~~~~~~~~~~~~

The lane gain, lane enable and lane sync registers feed the send registers
``gain``, ``carrier_en`` and ``nco_sync`` one cycle later. The lane enable is
set by an add from ``low`` and cleared when the lane reaches step 0, by a
ramp or by a reversal. It is also the lane's bit of ``CARRIER_STATE``. The
lane sync register is high for the one cycle after an add from ``low``.

Timing
------

The control units are built for a 678.168 ps ``core_clk`` at the slow
corner, about 20 gate levels a stage. Each output that goes to another unit
or to a partition is a register. The paths that need care are these.

* The commit path is a selection among registered due and late flags,
  followed by an AND with the opcode and ``TIME_VALID``. The 48-bit equality
  compares end in the due flags, and each subtraction ends in registers after
  24 bits.
* ``time_count`` feeds its incrementer, the staging subtraction and, through
  the load select, the 35 equality compares and the ``time_ahead`` copies.
  Each ``time_ahead`` copy drives the subtractions of four carriers.
* The ramp player's lane logic takes the scheduler's commit registers across
  the top strip. It is a few gates deep before the lane registers and the
  SRAM address register.
* Paths from ``cfg_clk`` registers to ``core_clk`` registers, and back, get
  one ``core_clk`` period. The requests, the flags and the status bits that
  cross are single registers on each side.

The specification (*Clocks and modes*) describes how a ``cfg_clk`` register
samples a ``core_clk`` register in a zero-delay simulation. Between RTL and
netlist simulation, a read of ``TIME_NOW_LO`` can differ by two cycles, and a
status bit or a queue level can show one ``cfg_clk`` cycle apart.
