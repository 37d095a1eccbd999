Interface
=========

Sardana-DUC is seen through its block ports, its AXI4-Lite registers and the
event queue. Times are in ``core_clk`` cycles unless a unit is given. The
datapath arithmetic (filters, NCO, mixer, gain, sums, equalizer) is given in
the chapter *Datapath*.

Block ports
-----------

All ports are on the south edge. The order below is the pin order from west to
east.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``ing0_data[127:0]``
     - in
     - ``ing_clk0``
     - link 0 transport word, with carrier ``c`` of partition 0 in bits
       ``32c+31:32c`` (I in the lower half, both signed)
   * - ``ing0_valid``
     - in
     - ``ing_clk0``
     - the word carries one sample of each of the four carriers
   * - ``ing_clk0``
     - in
     -
     - link 0 clock, 122.88 MHz, asynchronous to ``core_clk``
   * - ``ing_rst_n0``
     - in
     - async
     - link 0 reset, active low
   * - ``ing1_*``, ``ing_clk1``, ``ing_rst_n1``
     - in
     -
     - link 1, as link 0, for partition 1
   * - ``s_axi_awaddr[15:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - in/out
     - ``cfg_clk``
     - AXI4-Lite write address (byte address)
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``,
       ``s_axi_wready``
     - in/out
     - ``cfg_clk``
     - AXI4-Lite write data
   * - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - out/in
     - ``cfg_clk``
     - AXI4-Lite write response
   * - ``s_axi_araddr[15:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - in/out
     - ``cfg_clk``
     - AXI4-Lite read address
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``,
       ``s_axi_rready``
     - out/in
     - ``cfg_clk``
     - AXI4-Lite read data
   * - ``cfg_clk_out``
     - out
     -
     - ``cfg_clk`` forwarded (737.28 MHz) for the AXI4-Lite master
   * - ``cfg_rst_n``
     - in
     - async
     - configuration reset, active low
   * - ``core_clk``
     - in
     -
     - 1474.56 MHz
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``sysref``
     - in
     - ``core_clk``
     - SYSREF, sampled on ``core_clk``. Its rising edges align the time
       base.
   * - ``dac_i[15:0]``, ``dac_q[15:0]``
     - out
     - ``core_clk``
     - one complex sample every cycle, signed
   * - ``dac_ovr``
     - out
     - ``core_clk``
     - overrange flag
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - test controls, 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in/out
     - ``core_clk``
     - scan chains, shift mode only. ``scan_out`` is 0 while ``scan_en`` is
       0.
   * - ``ing2_*``, ``ing_clk2``, ``ing_rst_n2``, then link 3
     - in
     -
     - links 2 and 3, as link 0, for partitions 2 and 3

Carriers are numbered 0 to 15 in this chapter. Carrier ``k`` is lane
``k mod 4`` of partition ``k div 4``, and it comes in on link ``k div 4``. The
package parameter ``CARRIERS`` sets how many lanes each partition builds, and
this build has ``CARRIERS`` = 2, so carriers 0, 1, 4, 5, 8, 9, 12 and 13 exist.
A link word still holds four carrier fields, and the fields of lanes that are
not built are not read. An event for a carrier that is not built is discarded
and sets ``IGNORED``. Registers of such a lane read 0, and its bit of
``CARRIER_STATE`` is 0. Ramp words keep four lane fields.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
   * - ``core_clk``
     - 1474.56 MHz
     - port
   * - ``cfg_clk``
     - 737.28 MHz
     - ``core_clk`` divided by two inside the block, forwarded on
       ``cfg_clk_out``
   * - ``ing_clk0`` to ``ing_clk3``
     - 122.88 MHz
     - ports, frequency-locked to ``core_clk`` / 12 with unknown phase

``cfg_clk_out`` has no edges during a core reset, because the divider is
held while ``core_rst_n`` is low. Counting the ``core_clk`` edges after
``core_rst_n`` falls, ``cfg_clk_out`` keeps toggling up to edge 1 and is low
from edge 2, or up to edge 2 and low from edge 3 when the fall comes within a
register's setup and hold window of edge 1. After ``core_rst_n`` rises, its first rising edge comes at
``core_clk`` edge 5, or 6 when the release comes within that window. Its phase
against ``core_clk`` is fixed at each release of ``core_rst_n`` and can differ
between releases. The AXI4-Lite
master must run on ``cfg_clk_out``. With ``test_mode`` = 1, ``cfg_clk`` and
all ingest write clocks are ``core_clk``.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer on
its clock. A reset must be held low for at least its minimum length, counted
on its running clock. At power-up ``cfg_rst_n`` is the exception given below.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
     - all ``core_clk`` registers (time base, ``ARMED``, scheduler, pending
       events, ramp state, carriers, sums, equalizer state, overrange, capture
       control), the ``cfg_clk`` divider, the read sides of the queue and of
       all ingest FIFOs
   * - ``cfg_rst_n``
     - 16 ``cfg_clk`` cycles
     - the AXI4-Lite slave, all registers of the register map, the write side
       of the queue, each partition's carrier configuration
   * - ``ing_rst_nN``
     - 8 ``ing_clkN`` cycles
     - the write side of link N's ingest FIFOs

The specification derives these lengths from the handshakes that each reset
must complete.

What a reset of one domain alone does to the others:

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect elsewhere
   * - ``core_rst_n``
     - ``cfg_clk`` stops, and the AXI4-Lite slave and the master hold their
       state. An access in flight completes after the release. A ramp access,
       a capture read, or a ``CONTROL``, ``STATUS`` or ``CAPTURE_CONTROL``
       write whose request had been passed to the core side is answered SLVERR
       when ``cfg_clk_out`` stopped before the slave had taken the core side's
       answer. It may or may not have been carried out, and software repeats
       it. A capture read answered so returns 0, and a ramp read returns data
       that is not the word's. An access answered OKAY was carried out, also
       where its response shows only after the release. The queue is
       emptied. Its write side is cleared at the first ``cfg_clk`` edges after
       the release, the read side stays empty until that clear is
       acknowledged, and ``QUEUE_LEVEL`` reads 0 until then. Counting the rising edges of ``cfg_clk_out`` from the
       first one after the release as edge 1, a ``QUEUE_HI`` write accepted
       at edge 4 or later is pushed, and one accepted earlier is answered
       SLVERR. So is a push in flight whose response was not yet shown when
       ``cfg_clk_out`` stopped. A push already answered OKAY is emptied with the rest.
       A core reset asserted before the previous clear was acknowledged can
       end the refusal earlier. The register map keeps its values, and
       ``ARMED`` is cleared. All
       ingest FIFOs are emptied and discard link words until the core side is
       out of reset.
   * - ``cfg_rst_n``
     - The queue is emptied, and the scheduler's pending events are discarded.
       Events due within six cycles of the assertion may still commit.
       Register values return to their reset values, and the core side takes
       them within ten cycles of the assertion. Carriers keep their ramp
       state and gate. An
       access that has not been answered gets no response and is not
       retried. Its command may or may not be carried out. A ramp access or
       capture command that is carried out completes as usual, and an
       ``ARM`` or ``STATUS`` write has no lasting effect, since the reset
       clears ``ARMED`` and the sticky bits.
   * - ``ing_rst_nN``
     - Link N's FIFOs are emptied. Their read sides stop taking words,
       feed zero samples to their carriers and prime again once the write side
       is out of reset.

A link's FIFOs are cleared by a reset only while its clock runs. A link
whose clock stops during a core reset, or starts after ``core_rst_n`` is
released, must be reset with ``ing_rst_nN`` for 8 cycles of its running clock
before its carriers are added, and its underflow bits are then cleared by
writing 1.

No port takes a transfer while the logic behind it is in reset. From the
assertion of ``cfg_rst_n`` until its synchronizer releases, the slave holds
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid`` low, also at power-up before ``cfg_clk`` runs. During an
ingest reset, link words are discarded.

At power-up both ``core_rst_n`` and ``cfg_rst_n`` must be asserted. It is
enough that ``cfg_rst_n`` is asserted before ``core_rst_n`` is released, and
it then has no minimum length. The resets can be released in any order,
``cfg_rst_n`` before, with or after ``core_rst_n``, and the ingest resets
too. Whatever state the block powers up in, it then carries out no command
that software did not send. Until software writes the registers,
``STATUS.ARMED``, ``STATUS.TIME_VALID``, ``CAPTURE_CONTROL.ARM`` and
``CAPTURE_STATUS`` read 0, the sticky bits of ``STATUS`` are clear, nothing
is captured, and the block has written no ramp profile word. A profile word
that software has not written holds an undefined value.

The first access after a reset is carried out as at any later time. This
holds after each reset alone and after the resets together, at power-up as
well, and for an access whose valid is raised in the first ``cfg_clk_out``
cycle after the reset ends, which the slave accepts in the first cycle in
which it can. In particular:

* A ramp access reads or writes its profile word, and a write changes no
  other word.
* A ``CONTROL`` write sets ``ARM`` to its bit 0 and ``RAMP_SHIFT`` to its
  bits 11:8.
* A ``STATUS`` write clears the sticky bits written with 1 and no others.
* A ``CAPTURE_CONTROL`` write with bit 0 set arms the capture, and a read
  of the capture window is answered as the table under *AXI4-Lite* gives.

AXI4-Lite
---------

The slave takes one access at a time. A write is accepted when both the
address and the data are valid. A read or a write is answered after at most
12 ``cfg_clk`` cycles. When a read and a write are both pending in one cycle,
the read is served first and returns the old value of the register being
written.

.. list-table::
   :header-rows: 1

   * - case
     - response
   * - write with ``s_axi_wstrb`` other than ``4'b1111``
     - SLVERR, nothing written
   * - address not in the map
     - SLVERR, read data 0
   * - write to a read-only register
     - OKAY, ignored
   * - push to a full queue, or while the queue clears after a reset
     - SLVERR, entry dropped
   * - read of the capture window while capture is armed and not frozen
     - SLVERR, read data 0

Register map
------------

Addresses are byte addresses. All registers are 32 bits wide and read 0 in
unused bits. The registers that software writes reset to 0, except
``CONTROL`` (``0x0000_0300``) and ``EQ_COEF`` (the reset sets of the chapter
*Datapath*), and so do the held low half of a ramp word and the bits held for
``TIME_NOW_HI``. A configuration reset returns them to these values.
Read-only fields, sticky bits and bit 0 of ``CAPTURE_CONTROL`` show the state
of the block, and their rows and the section *Resets* give what clears them.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 60

   * - address
     - register
     - access
     - function
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x5344_0001``
   * - ``0x0004``
     - ``CONTROL``
     - RW
     - Bit 0 (``ARM``) arms the time base and is cleared by the block when
       the next SYSREF edge loads it. Bits 11:8 (``RAMP_SHIFT``) set the ramp
       interval to ``2**RAMP_SHIFT`` cycles, and values below 3 act as 3.
   * - ``0x0008``
     - ``TIME_LOAD_LO``
     - RW
     - bits 31:0 of the value loaded into the time counter at SYSREF
   * - ``0x000C``
     - ``TIME_LOAD_HI``
     - RW
     - bits 47:32 of that value, in bits 15:0
   * - ``0x0010``
     - ``TIME_NOW_LO``
     - RO
     - bits 31:0 of the time counter. A read also holds bits 47:32 for
       ``TIME_NOW_HI``.
   * - ``0x0014``
     - ``TIME_NOW_HI``
     - RO
     - bits 47:32 held by the last read of ``TIME_NOW_LO``
   * - ``0x0018``
     - ``STATUS``
     - RO, W1C
     - bit 0 ``TIME_VALID`` (RO), bit 1 ``ARMED`` (RO), bit 4 ``LATE``,
       bit 5 ``IGNORED`` (an add to an active carrier or a drop to a dropped
       one), bit 6 ``BAD_OPCODE``, bit 7 ``PUSH_ERROR`` (set by a push
       answered SLVERR, except that a push cut by a core reset may leave it
       clear), bit 8 ``OVR_PEAK``,
       bit 9 ``OVR_POWER``. The sticky bits 4 to 9 are cleared by writing 1.
   * - ``0x001C``
     - ``QUEUE_LEVEL``
     - RO
     - entries in the queue memory, 0 to 64. Entries already read by the
       scheduler, whether in a pending slot or in the two-entry read stage
       that waits for a free slot, are not counted.
   * - ``0x0020``
     - ``QUEUE_LO``
     - WO
     - bits 31:0 of an entry, held until ``QUEUE_HI`` is written
   * - ``0x0024``
     - ``QUEUE_HI``
     - WO
     - bits 63:32 of an entry. The write pushes the entry.
   * - ``0x0028``
     - ``ZONE``
     - RO
     - Nyquist zone set in use, in bits 1:0
   * - ``0x002C``
     - ``CARRIER_STATE``
     - RO
     - bit ``k`` set while carrier ``k`` is enabled (its gate open)
   * - ``0x0040``
     - ``OVR_CONTROL``
     - RW
     - bit 0 peak enable, bit 1 power enable, bits 11:8 window exponent ``k``
       (4 to 10, other values act as the nearer bound)
   * - ``0x0044``
     - ``OVR_PEAK_THRESHOLD``
     - RW
     - peak threshold on ``I*I + Q*Q``, unsigned
   * - ``0x0048``
     - ``OVR_POWER_THRESHOLD``
     - RW
     - power threshold on the window's mean of ``I*I + Q*Q``, unsigned
   * - ``0x0050``
     - ``CAPTURE_CONTROL``
     - RW
     - bit 0 ``ARM`` (cleared by the block at the trigger), bits 25:16
       post-trigger count, 0 to 1023. The capture takes the post-trigger
       count that the register holds in the cycle before the trigger.
   * - ``0x0054``
     - ``CAPTURE_STATUS``
     - RO
     - bit 0 armed, bit 1 triggered, bit 2 frozen, bits 25:16 ring index of
       the trigger sample
   * - ``0x0400`` to ``0x04FC``
     - ``EQ_COEF``
     - RW
     - equalizer set ``s`` at ``0x0400 + 0x40*s``. Words 0 to 5 are the real
       taps ``hr[0]`` to ``hr[5]`` (``hr[5]`` the center) and words 8 to 12
       the imaginary taps ``hi[0]`` to ``hi[4]``, each 16-bit signed in bits
       15:0. Words 6, 7 and 13 to 15 of a set are not in the map.
   * - ``0x0800`` to ``0x0BFC``
     - ``PARTITION``
     - RW
     - partition ``p`` at ``0x0800 + 0x100*p``, with the words listed below
   * - ``0x1000`` to ``0x2FFF``
     - ``RAMP``
     - RW
     - ramp profile of partition ``p`` at ``0x1000 + 0x800*p``. Step ``s`` is
       at ``+8*s`` (lanes 0 and 1) and ``+8*s+4`` (lanes 2 and 3), with the
       16-bit unsigned gain of lane ``l`` in bits
       ``16*(l mod 2)+15 : 16*(l mod 2)``.
   * - ``0x4000`` to ``0x4FFF``
     - ``CAPTURE``
     - RO
     - capture ring, sample ``i`` at ``0x4000 + 4*i`` with I in bits 15:0
       and Q in bits 31:16

A ramp word is written in two halves. The write of the low half (``+8*s``) is
held, and the write of the high half stores the whole 64-bit word. A read
returns the stored half.

Partition words, at ``0x0800 + 0x100*p + 4*w``:

.. list-table::
   :header-rows: 1

   * - word ``w``
     - register
     - access
     - function
   * - ``4*l + 0``
     - ``NCO_FREQ``
     - RW
     - phase increment of lane ``l`` per cycle, unsigned, 2^32 for a full
       turn
   * - ``4*l + 1``
     - ``NCO_PHASE``
     - RW
     - phase of lane ``l``, loaded when the carrier is added from rest
   * - ``4*l + 2``
     - ``FIFO_STATUS``
     - RO, W1C
     - bit 0 running (primed and taking words), bit 1 overflow (sticky, cleared
       by the link's reset or a core reset), bit 2 underflow (sticky, cleared
       by writing 1 or by a core reset), bits 7:4 level as seen by the read
       side

Event queue
-----------

An entry is 64 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - timestamp, in cycles of the time counter
   * - 51:48
     - argument, the zone (0 to 3) of a zone event
   * - 55:52
     - target carrier ``k``, 0 to 15
   * - 59:56
     - reserved, 0
   * - 63:60
     - opcode (1 add, 2 drop, 3 zone). Any other opcode is discarded and
       sets ``BAD_OPCODE``.

Software writes entries in timestamp order. Each carrier, and the zone, has
two pending slots, which the scheduler fills from the queue head as soon as
the head's target has a free slot. A target's consecutive events must be at
least 16 cycles apart, and its events ``n`` and ``n+2`` at least 256 cycles
apart, so that the queue head does not wait for a slot past another target's
timestamp. An entry whose ``QUEUE_HI`` write is answered at least 32 cycles
before its timestamp, with no entry ahead of it, commits on time, and as an
add from ``low`` or a drop from ``high`` it takes the gain of step 1 or 254.

An event commits in the cycle in which the time counter equals its timestamp.
Timestamps are compared as ``(timestamp - counter) mod 2**48``. A difference
of zero is due, and a difference with bit 47 set is late. A late event commits
at once and sets ``LATE``. All events that are due commit in the same cycle,
for all 16 carriers and the zone together. Events arrive only while ``TIME_VALID`` is
set.

Time base
---------

Writing ``ARM`` sets ``ARMED``. The first rising edge of ``sysref`` after that,
captured in the ``sysref`` input register in cycle ``S``, loads the time
counter with ``TIME_LOAD`` so that the counter holds ``TIME_LOAD`` in cycle
``S + 2`` and counts up by one every cycle after. ``TIME_VALID`` is then set
and ``ARMED`` cleared. The modulo-12 frame counter is aligned at the same load, and
``sample_tick`` is issued to all partitions in the cycles in which
``(counter - TIME_LOAD) mod 12 = 0``. ``sample_tick`` in cycles up to
``S + 1`` follows the frame from before the load, and the loaded frame starts
in ``S + 2``. Before the first load the frame counter runs freely from the
core reset release.

Software must not write ``TIME_LOAD_LO`` or ``TIME_LOAD_HI`` while ``ARMED`` is set,
and writes them before ``ARM``. The load takes ``TIME_LOAD`` and ``TIME_LOAD + 1``
from registers one cycle apart, so a write just before the SYSREF edge leaves the
counter at the new ``TIME_LOAD`` for one cycle and then at the old ``TIME_LOAD + 1``.
The rule on ramp tick spacing below holds only under this rule.

Carrier events and ramps
------------------------

Each carrier has a ramp state (``low``, ``up``, ``high``, ``down``), a step
from 0 to 255, a current gain and the gain of its previous step. After a core
reset all carriers are ``low`` at step 0 with gain 0, and disabled.

.. list-table::
   :header-rows: 1

   * - state at commit
     - add
     - drop
   * - ``low``
     - carrier restarts: enabled, step 1, gain of step 1, state ``up``
     - ignored, ``IGNORED`` set
   * - ``up`` at step ``s``
     - ignored, ``IGNORED`` set
     - reversal: step ``s-1``, current and previous gains exchanged, state
       ``down`` (``low`` and disabled if ``s-1`` = 0)
   * - ``high``
     - ignored, ``IGNORED`` set
     - step 254, gain of step 254, state ``down``
   * - ``down`` at step ``s``
     - reversal: step ``s+1``, gains exchanged, state ``up`` (``high`` if
       ``s+1`` = 255)
     - ignored, ``IGNORED`` set

An add from ``low`` takes the gain of step 1, and a drop from ``high`` the
gain of step 254, only when the event has been its carrier's next event (the
first of its pending slots) for at least 10 cycles before its commit. Any
other such event keeps the carrier's gain at the commit, and the carrier's
next ramp step takes the gain of step 2 (253).

A committed event is applied to the lane gain register at the first edge
after the commit cycle ``C``. The carrier's gain register at its multiplier
holds the new gain from the edge that ends cycle ``C + 3``, which is four
edges after the commit, on the same cycle in all partitions. An add that
enables a carrier opens its gate from cycle ``C + 3`` on and restarts the
carrier. Its filters are cleared, and its NCO phase is loaded with
``NCO_PHASE`` at that edge.

Ramps step on the ramp tick, the cycles in which the low ``RAMP_SHIFT`` bits of
the time counter are zero. At a tick in cycle ``R`` each carrier in state
``up`` or ``down`` moves one step, and lane ``l`` of each partition reads its
new step's gain at cycle ``R + 2l``. The lane gain register takes it at the
edge that ends cycle ``R + 2l + 2``, and the carrier's gain register holds it
three edges later. A ramp that reaches step 255 ends in ``high``. A ramp that
reaches step 0 ends in ``low``, and the carrier is disabled with that step's
gain. A commit on lane ``l`` in cycles ``R + 2l - 1`` to ``R + 2l + 2``
cancels the lane's step at tick ``R``. An ignored event cancels nothing.

A time base load drops one ramp tick. With the load's ``sysref`` input
register rise in cycle ``S``, the ticks up to cycle ``S + 1`` belong to the
count before the load and are kept. The first cycle from ``S + 2`` on in which
the low max(3, ``RAMP_SHIFT``) bits of the loaded counter are zero has no
tick, and the ticks of the loaded count follow from the next such cycle, one
tick period later. When ``TIME_LOAD`` is itself at a multiple of the period,
the dropped tick is the one in cycle ``S + 2``. A second load before the
dropped tick drops only the first tick of its own count. As a result:

* While ``RAMP_SHIFT`` stays the same, ticks between loads are one period
  apart, and the last tick of the old count and the first tick of the loaded
  count are at least one period and one cycle apart.
* Two ticks are never less than 8 cycles apart, also when ``RAMP_SHIFT``
  changes, as long as ``TIME_LOAD`` is not written while ``ARMED`` is set
  (*Time base*).
* A carrier in ``up`` or ``down`` moves at most one step per tick period,
  and none at the dropped tick.
* A ramp in progress at a load takes one tick period longer than its steps
  would take on the loaded count without the dropped tick.
* A ramp that has ended (``low`` at step 0 and disabled, or ``high`` at step
  255) stays ended until the next event for that carrier.

Software can therefore reload the time base while carriers ramp.

A dropped carrier (disabled) is left out of its partition's sum.

Ingest
------

Each carrier's FIFO holds eight words. Its write side stores the carrier's 32
bits of each link word with ``ingN_valid`` set, and discards a word when the
FIFO is full (the overflow bit of ``FIFO_STATUS``). The read side counts a written
word from the third ``core_clk`` edge after the ``ing_clk`` edge that wrote it.
From reset or after an underflow it waits until it counts at least four words.
From the next ``sample_tick`` on, it takes one word at each ``sample_tick``.
A ``sample_tick`` that finds the FIFO empty sets the underflow bit, gives the
carrier a zero sample and makes the read side wait for four words again. The
read side runs whether or not its carrier is enabled, and a disabled carrier
discards what it takes.

Outputs
-------

``dac_i`` and ``dac_q`` carry one equalized sample every cycle. ``dac_ovr``
rises five cycles after the sample that caused it is on ``dac_i`` and
``dac_q``, for one cycle per detection. A detection is a sample whose
``I*I + Q*Q`` reaches ``OVR_PEAK_THRESHOLD``, or the last sample of a window
of ``2**k`` samples whose mean ``I*I + Q*Q`` reaches ``OVR_POWER_THRESHOLD``. Windows are aligned
to the time counter's low ``k`` bits. A write to ``OVR_CONTROL`` or a threshold
applies to every sample on ``dac_i`` from 16 cycles after its address
handshake.

Capture writes each sample on ``dac_i`` and ``dac_q`` into a ring of 1,024
while ``ARM`` is set. The first ``dac_ovr`` while armed is the trigger. The
ring index of its sample is recorded, ``ARM`` clears, and after the post-trigger
count of further samples the ring is frozen until ``ARM`` is written again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AXI4-Lite and the ramp player on one ramp SRAM
     - the player goes first, and the AXI4-Lite access waits at most 8
       cycles
   * - AXI4-Lite read of the capture ring while capture writes it
     - SLVERR, read data 0
   * - push to a full queue
     - SLVERR, entry dropped, ``PUSH_ERROR`` set
   * - scheduler read of an empty queue
     - nothing is read until an entry arrives
   * - read and write of one register in one cycle
     - read first, returning the old value
   * - events of several targets on one timestamp
     - all commit in that cycle
   * - two events of one target on one timestamp
     - the first commits, the second commits one cycle later and sets
       ``LATE``
   * - add or drop during a ramp
     - a reversal from the current step, or ignored, as in the ramp table
   * - time base load during a ramp
     - the first tick of the loaded count is dropped, and the ramp takes one
       tick period longer
   * - ramp access, ``ARM`` write or capture command in the first cycle after
       a reset
     - carried out as at any later time
   * - zone event
     - all equalizer taps switch to the new set at the same edge, two cycles
       after the commit
