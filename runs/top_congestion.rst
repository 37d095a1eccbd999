Top congestion at placement
===========================

``sardana_duc`` with the pipelined equalizer (committed RTL, 60,218 synthesized cells) was taken
through ``make place-sardana_duc`` with eight threads and the placed partition's abstract. Overflow
is that of the global route at the end of the placement stage, which is not kept. Timing is at SS
with ideal clocks. Paths into and out of the partitions are not timed at this level yet.

Cause
-----

With the earlier floorplan the global route left 16,093 overflowing gcell edges on M2, M4 and M6.
On 4% of the die the demand was above what detailed routing can fill, up to 340% near
(301.0, 55.9) um:

.. code-block:: text

   Total          7528899       1193378           15.85%             6 /  5 / 16093

All overflowing edges lay between x = 280 and 340 um, over capture bank 1 and ``u_ramp2`` and up
into the abstract of ``u_part2``, where the router has no horizontal layer at all. An SRAM closes M2
to M4 over 42 of the strip's 44 um, and wires along the strip pass it on M6 or in the 10 um channel
above. Counting the nets whose pins lie on both sides of a vertical cut gave about 1,600 at those
two SRAMs, against about 600 at the SRAMs west of the middle, which had no overflow. The equalizer
had grown to 4,600 um2 of cells and no longer fitted between the capture banks. It was spread from
x = 200 to 440 um, with 400 of its nets across capture bank 1, and the scheduler was pushed to the
die's west end. The equalizer also shares 706 nets with its coefficient registers in ``u_regs``,
and the two cannot stand apart.

Fix
---

The SRAMs were moved to the two ends of the strip, where few nets cross them. At the west end the
capture banks face a column with the capture logic, ``u_ramp0`` stands back to back with bank 1,
and ``u_ramp1`` follows a column for ``u_ramp0``'s player. At the east end ``u_ramp3`` stands at the
core's edge and ``u_ramp2`` a column west of it. This leaves 275 um in the middle without an SRAM
across it. The cut count at each SRAM then stays below 600.

With that alone the ramp players of the outer partitions were drawn to the middle, up to 200 um from
their SRAMs and partitions, and the sum's first stage for ``u_part3`` stood 290 um from its pins.
Regions held during global placement now keep the send and configuration registers of each
partition in the 12 rows under its control pins, the first sum stage in the 6 rows under its sum
pins, and the players of ``u_ramp0`` and ``u_ramp3`` in their columns. The queue faces the
scheduler from the west end of the scheduler's span, at the strip's bottom.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflowing edges, first route / final
     - worst setup slack (ps)
     - cells
     - row utilization (placer)
   * - 0
     - earlier floorplan
     - 17,026 / 16,093
     - +4.6
     - 72,717
     - 61.8%
   * - 1
     - SRAMs at the strip's ends
     - 6,311 / 0
     - +16.5
     - 71,398
     - 61.3%
   * - 2
     - run 1, queue east at the strip's bottom, players of ``u_ramp0`` and ``u_ramp3`` held in their
       columns
     - 3,098 / 0
     - +24.5
     - 70,440
     - 61.2%
   * - 3
     - run 2 without the player regions
     - 5,837 / 0
     - +0.3
     - 70,900
     - 61.3%
   * - 4
     - run 2, registers held under the partitions' pins
     - 3,179 / 0
     - +19.0
     - 71,784
     - 61.6%
   * - 5
     - run 4, soft blockage east of the queue up to its top
     - 2,595 / 0
     - +9.3
     - 72,361
     - 61.5%
   * - 6
     - run 4, soft blockage east of the queue up to the strip's top
     - 1,660 / 0
     - +19.9
     - 71,228
     - 61.4%
   * - 7
     - run 4, queue MY at the west end of the scheduler's span, no blockage
     - 1,987 / 0
     - +17.6
     - 71,378
     - 61.4%

Run 7 is the floorplan of record. In runs 4 to 6 the scheduler and the queue's logic stood
around and east of the queue, which faced west. The floorplan check passed run 4 by 0.1 um and
failed run 6 (``FAIL sram_u_queue.u_ram.u_ram: R0, its logic at 372.3 um against its centre
368.0 um``). In run 7 the queue's logic stands beside its pins and the check passes:

.. code-block:: text

   PASS utilization: 54.0% of the rows in the strip and channel, at most 70%
   PASS sram_u_queue.u_ram.u_ram: MY, its logic at 304.7 um against its centre 296.0 um
   FLOORPLAN CHECK PASS

The tightest gcells of run 7 reach 113% of what detailed routing can fill, at (198, 54) um under
``u_part1``'s pins, and 0.5% of the die is above 100%, against 3.7% before. The farthest pin on
the net of each partition pin, in um, in run 3 and then in run 4:

.. list-table::
   :header-rows: 1

   * - partition
     - ``gain``
     - ``cfg_rdata``
     - ``sum_i``, ``sum_q``
   * - ``u_part0``
     - 202, 11
     - 179, 6
     - 199, 33
   * - ``u_part3``
     - 58, 8
     - 191, 30
     - 291, 31

Open
----

- pdngen removes the M4 to M5 vias of one M5 strap at x = 17.70 um over capture bank 0
  (``PDN-0195``, 55 warnings). The bank keeps its other straps. Not checked by an IR drop run.
- When the global route has no overflow, the placement stage writes no congestion report and an
  older ``place_congestion.rpt`` stays in the build folder.
- The boundary paths are not timed until the partition's Liberty view is read. The distances
  above are placement figures only. The equalizer's paths set the worst slack in each run.
- Clock tree, routing and hold repair were not run on this floorplan.
