Power and leakage recovery
==========================

The block runs in three operating modes, set by the carriers that the scheduler keeps live. A
dropped carrier's regional clock gate stops its datapath, so the block's dynamic power falls with
the number of live carriers, while its leakage stays. Release 1.3 lowers that leakage by moving
combinational cells with slack to spare to a higher threshold voltage, on release 1.2's routed
layouts. ASAP7's SLVT, LVT and RVT flavours of a cell share outline and pins and differ only in
their implant layers, so no cell moves and no wire changes.

Operating modes
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - mode
     - live carriers
     - bench run that gives the activity
   * - full
     - all eight built carriers (0, 1, 4, 5, 8, 9, 12 and 13)
     - ``workload``, the sign-off workload
   * - half carriers
     - 0, 4, 8 and 12, lane 0 of each partition; 1, 5, 9 and 13 are dropped
     - ``vectors_half_carriers``
   * - all dropped
     - none
     - ``vectors_all_dropped``

A dropped carrier is one that no event has added, so its gate's enable stays low. A transport
link keeps its frame running whatever the scheduler does, and the lane field of a carrier that is
not scheduled carries zero I and Q in valid words. Both new scenarios send that, and the live
lanes carry the usual multitone. ``tests/cases/README.rst`` describes the scenarios, which
``model/make_cases.py`` writes.

The sign-off workload spends most of its run in configuration: it writes the NCOs, the four ramp
profiles and the equalizer over AXI4-Lite before SYSREF, and adds and drops carriers during its
compared window. Its power is therefore that of a mixed state, and it stays the figure that
sign-off compares between releases. The two new scenarios are measured over a window that holds
only their named state (``signoff/power/*.toml``), with some 300 ns of margin at each end:

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 64

   * - scenario
     - from
     - to
     - state at the ends
   * - half carriers
     - 21.7 us
     - 23.8 us
     - the four live gains hold their top from cycle 31456 (21.33 us), and the compared samples
       end in cycle 35550 (24.10 us)
   * - all dropped
     - 20.2 us
     - 22.4 us
     - SYSREF falls in cycle 29127 (19.75 us), after the last AXI4-Lite write, and the compared
       samples end in cycle 33503 (22.72 us)

The times are the bench's, whose 1 ps resolution makes the core cycle 0.678 ns. Each level's
power is sign-off's power check on the final netlist with its parasitics, at the typical corner
and at SS (0.63 V, 100 C). At the top, each partition counts with its own run of the same mode and
corner, and each SRAM with its typical-only model and sign-off's 3 mW, so the top's figures are
estimates.

A dropped carrier's region must draw at most 5% of the dynamic power that the same region draws
when its carrier is live, leakage aside. ``scripts/power_regions.py`` sums sign-off's instance
power by region: each carrier's gated region (its lane's datapath and the cells behind its clock
gate) and the shared logic in a partition, and the units at the top. In the half-carrier run the
live lane 0 and the dropped lane 1 of one partition give the two figures from the same activity.

Leakage
-------

Leakage rises steeply at the slow corner's 100 C. ASAP7's INVx1 leaks 30.7 nW as SLVT, 4.8 nW as
LVT and 0.71 nW as RVT at SS, against 5.1, 0.50 and 0.05 nW at the typical corner. The table gives
release 1.2's leakage at SS by cell class, from sign-off's instance power of the full workload
(``scripts/power_regions.py --classes``).

.. list-table:: Partition leakage at SS by cell class, release 1.2, full workload (mW)
   :header-rows: 1
   :widths: 40 15 15 15

   * - class
     - cells
     - leakage
     - all power
   * - flip-flops (LVT)
     - 11,400
     - 0.274
     - 6.030
   * - clock gates and clock-tree buffers and inverters (LVT)
     - 277
     - 0.017
     - 1.492
   * - combinational SLVT
     - 13,648
     - 0.979
     - 3.016
   * - combinational LVT
     - 20,539
     - 0.231
     - 2.137
   * - combinational RVT
     - 30,755
     - 0.050
     - 1.671
   * - sum
     - 76,619
     - 1.551
     - 14.347

Decap, fill and tap cells (120,503) have no Liberty leakage. SLVT cells are 18% of the
partition's cells and 63% of its leakage, while the cells that must keep their flavour leak
0.291 mW, 19% of the total. The top's own cells follow the same pattern, but its seven SRAMs add
0.90 mW of leakage from their typical-only model, which no swap can lower.

Flip-flops, clock gates and the clock tree's buffers and inverters are LVT by the flow's choice
and stay so: the flip-flops have only an LVT view in the flow's libraries, and a slower clock cell
would change the tree's insertion and skew, which the clock report holds. Spare cells keep their
flavour, since a metal-only ECO may need their speed.

Threshold voltage swap
----------------------

``flow/leak_swap.tcl`` (``make leak-duc_partition``, ``make leak-sardana_duc``) runs on each
level's released routed database: the partition of release 1.1 (run I), which release 1.2 left
unchanged, and the top of the release 1.2 ECO. The cells that may change are the combinational
standard cells that are not on a clock net, not spare and not marked dont-touch. A cell moves one
step up, SLVT to LVT or LVT to RVT, and only to a cell of the same name and drive strength.

A changed cell must keep at least 13.6 ps of setup slack on its worst path, 2% of the core period,
at SS with the 5% OCV derate of the functional constraints and sign-off's own extraction of the
released layout (``signoff run --only parasitics``), which the swaps leave unchanged. The flow's
extraction of the same wires read some top paths 16 ps faster, and a first top recovery judged
on it missed sign-off's setup by 1.1 ps. A cell whose worst path is already below that margin
keeps its flavour. The steps are:

#. SLVT to LVT over the whole level, then LVT to RVT, cells just moved from SLVT included. The
   first pass comes first because it saves about six times as much per cell.
#. Within a pass, cells go from the most slack down, one at a time, each followed by an
   incremental timing update. A cell stays changed only if its worst path keeps the margin.
#. The timer carries the worst slew of a cell's inputs to its output, so a slower cell can also
   slow a path that only shares a downstream cell with it. A change therefore stays only if no
   cell within two levels after it loses slack below the margin.
#. At the end, every endpoint that was below the margin must have kept its slack. Where one lost
   slack, the changed cells on its worst path and in the cones of that path's side inputs go back,
   nearest first and one at a time until the endpoint has its slack again, one level deeper each
   round. Every changed cell's worst path is then checked again, by path.

The higher flavours have a slightly smaller input capacitance, so a change never slows the cell
that drives it. That driver gets faster instead, by 1 to 2 ps where it drives several changed
cells, and so do its other paths. A hold path that starts at such a driver, for example a flop
whose output feeds both the next flop's scan input and swapped logic, can therefore lose that
much. The clock network is untouched, and the swaps never check hold, so the stage reports hold
at FF in both modes once they are done, and sign-off's goals hold each level to release 1.2's
hold slack. Likewise, the slew rule looks two levels ahead, while a widened edge still adds about
0.1 ps three levels on. An endpoint just above the margin can therefore end just below it without
a changed cell on its path. Sign-off's goals on setup slack, and the stage's count of endpoints
near the margin (``leak_slack.txt``), show it.

The partition is recovered first. Its timing views are then written again from the recovered
database, and the top is recovered with them, so that the top's paths through the partition's
ports see the partition as it ships.

The stage writes ``leak_cells.tsv`` (each cell's start and final flavour, its worst slack and why
it kept its flavour), ``leak_timing.rpt``, ``leak_paths.rpt``, ``leak_electrical.rpt`` and
``leak_slack.txt`` (endpoints within 20 ps above the margin, in 2 ps bins) beside the database.
Release 1.3's layouts differ from release 1.2's only in the cells' masters. Sign-off's ``frozen``
check holds ports, logic, placement, pins, pin order, outline and clock tree, and every metal and
via layer, against release 1.2's final DEF. The GDS differs from release 1.2's only in the
threshold-voltage layers, which ``make leak-xor`` shows layer by layer.

Targets
-------

The release's own goals, in ``signoff/duc_partition_leak.toml`` and
``signoff/sardana_duc_leak.toml``:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - target
     - measured by
   * - leakage at SS, full workload, at least 30% below release 1.2's at each level
     - ``signoff/power/*.toml`` at SS
   * - worst setup and hold, SS and FF, both modes, no worse than release 1.2's (partition
       +10.6 / +8.6 ps, top +7.6 / +12.7 ps)
     - sign-off's slack check, goals ``setup_slack_ns`` and ``hold_slack_ns``
   * - flat timing no worse than release 1.2's (+5.3 / +11.5 ps on the flow's extraction, +7.6 /
       +11.5 ps on sign-off's, which the recovery uses)
     - ``make leak-flat-timing`` and ``leak-flat-timing-start``, both on sign-off's extraction
   * - SLVT share at or below release 1.2's
     - ``make leak-slvt-share``
   * - typical power with the full workload no higher than release 1.2's, within 1%
     - goal ``power_mw``
   * - no cell added, removed or moved, no net rerouted; the number of changed cells recorded
     - ``frozen`` and its figures
