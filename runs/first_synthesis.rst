First synthesis: carriers per partition
=======================================

The partition was synthesized at 4, 3 and 2 carriers with ``make counts``, which edits a copy of the
package in ``build/flow/carriersN/`` and runs the level's settings (slow corner, LVT, RVT and SLVT
cells, flops LVT, registers kept, ``duc_carrier`` kept as a unit). The top was synthesized alike at
each value, with the partition as a black box. The partition's RTL was complete. The top's units
were still being written, and the top's counts in the table are therefore preliminary.

.. list-table::
   :header-rows: 1

   * - carriers
     - partition cells
     - registers
     - area (um2)
     - SLVT
     - top cells
     - block total (4 partitions and the top)
   * - 4
     - 141,818
     - 22,666
     - 19,521
     - 19.2%
     - 47,662
     - 614,934
   * - 3
     - 106,407
     - 17,052
     - 14,674
     - 19.2%
     - 45,601
     - 471,229
   * - 2
     - 70,792
     - 11,398
     - 9,791
     - 18.1%
     - 43,914
     - 327,082

The synthesis estimate of the placed partition met the clock at each value, by 5 ps at four
carriers, 14 ps at three and 11 ps at two.

Decision
--------

At four carriers a partition has 141,818 cells, above the 110,000 that one sign-off run holds on
this machine, and four carriers are therefore out. Of the two that remain, two carriers give a block total of 327,082
cells, 4% above the planned 315,000, against 471,229 at three. ``CARRIERS`` = 2 is therefore the
value for the package, and the package was set to it. With the top's units complete, the committed
RTL gives 70,793 cells a partition and 50,648 at the top, a block total of 333,820 (6% above the
planned 315,000).

At two carriers the partition's core is 9,791 x 1.16 / 0.68 = 16,702 um2, and its die 103.68 x
167.40 um, near the planned 100 x 160 um. The block then measures 454.72 x 227.40 um.

What the estimates show
-----------------------

The top missed the clock by about 800 ps at each value. The latest paths were in the top's units,
which were not yet finished: ``u_scheduler/commit_drop[3]`` to ``u_scheduler/late_event`` (44
cells deep), and later ``u_equalizer/tap`` to ``u_equalizer/high_q``. They are listed with their
placed slack in ``runs/top_placement.rst``. Synthesis also gave two warnings. The ``cfg_clk``
divider clocks registers of the edge that it reads (in ``duc_clocks``, still so in the committed
RTL), and a simulation therefore takes their new values where the cells race. On an earlier version
of ``duc_axi_regs``, a read of ``coef`` could pass the end of its vector.

Not checked here: equivalence of these netlists to the RTL.
