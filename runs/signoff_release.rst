Whole sign-off from a clean checkout
====================================

``make signoff`` was run from a clean checkout of commit 9e8fe24 with an empty build folder, on
15 cores, with both sign-off runs asked for the release bars and a new record at once::

    make signoff SIGNOFF_FLAGS="--release --record"

Both levels were rebuilt from the RTL to GDS with their views in 13 min 46 s of wall time, with all
the project's checks. The final DEFs are byte-identical to those of partition run F and top run M
(``86b92c69...`` and ``0d80e122...``). The figures of ``runs/closure.rst`` therefore stand for this
build.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - both levels to GDS and views
     - built
   * - ``signoff-duc_partition``, ``signoff-sardana_duc``
     - not run, with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a
       run of your own``
   * - ``clock-report-LEVEL``, both modes and corners
     - CLOCK REPORT PASS at both levels
   * - ``slvt-share-LEVEL``, ``gating-share-duc_partition``
     - 18.0% and 30.0%, and 96.1%
   * - ``flat-timing``
     - FLAT TIMING PASS in each corner and mode, +5.9 ps setup and +10.8 ps hold between registers
   * - ``equiv``
     - EQUIV PASS at both levels
   * - ``check-floorplan``
     - FLOORPLAN CHECK PASS at both levels
   * - ``check-reset-xprop``
     - RESET XCHECK PASS (the RTL run; the netlist run joined the target after this commit)
   * - ``check-scan-shift``
     - SCAN SHIFT PASS, with 4 chains in the partition and 16 at the top, on the final netlists
   * - ``handoff``
     - all views built, and the partition LEF and Liberty that the top's stages recorded match the
       views handed off

The sign-off command takes ``--record`` and ``--release`` only in separate runs. The record is
therefore written first, in separate whole runs on the same build (below), and the release runs
follow once it is committed.

Record runs
-----------

The record was then written by whole runs of each level on that same build, the partition first,
on 14 cores, in 39 min 32 s for both (commit 9e8fe24, ``runs/signoff.csv``)::

    make signoff-duc_partition signoff-sardana_duc SIGNOFF_FLAGS="--record -j 14"

    SIGNOFF PASS duc_partition: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

and the top's run::

    PASS  ir           2 of 2 items passed, 905 s
    PASS  mutants      2 of 2 items passed, 963 s
    PASS  drc          3 of 3 items passed, 1457 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=60817 die_area_um2=1.0189e+05 cell_area_um2=11295 power_mw=147.26
      setup_slack_ns=0.008251 hold_slack_ns=0.012661
    SIGNOFF PASS sardana_duc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels are signed off on these runs. The figures equal those of runs F and M in the README.

Release runs
------------

With the record committed (1e42b90), the release bars were applied to both levels on the same
build, the partition first, in 36 min 21 s::

    make signoff-duc_partition signoff-sardana_duc SIGNOFF_FLAGS="--release -j 14"

    SIGNOFF PASS duc_partition: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS sardana_duc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing is open at either level. The release is commit 1e42b90 for the design, flow and record.
