Clock regions of release 1.1
============================

Insertion and skew of every clock region, from the final reports of partition run I and top run W
(``make clock-report-LEVEL``), at SS and FF in both modes. The lines are those of the report that
judge a figure against its target (``pass`` or ``FAIL``) or against the clocking plan (``aim``), taken
with ``grep '^pass\|^FAIL\|^aim' build/flow/LEVEL/clock_report_MODE.txt``. The partition's report counts
its insertion from its pin with the plan's trunk of 95 ps. The top's report reads the partition's
report and adds the arrival at each copy's pins. Figures that time an SRAM's clock pin are
estimates.

duc_partition, func
-------------------

::

    aim  slow/nominal cfg_clk mean against core_clk mean                      19.2 ps, plan 60 ps
    pass slow/ocv/core_clk/all insertion                                     358.3 ps, limit 646 ps
    pass slow/ocv/core_clk/all skew, the shared path taken off                42.9 ps, limit 60 ps
    pass slow/ocv/core_clk/g_lane[0].u_gate.u_icg insertion                  358.3 ps, limit 646 ps
    pass slow/ocv/core_clk/g_lane[0].u_gate.u_icg skew, the shared path taken off     25.4 ps, limit 60 ps
    pass slow/ocv/core_clk/g_lane[1].u_gate.u_icg insertion                  358.0 ps, limit 646 ps
    pass slow/ocv/core_clk/g_lane[1].u_gate.u_icg skew, the shared path taken off     25.4 ps, limit 60 ps
    pass slow/ocv/core_clk/shared insertion                                  355.9 ps, limit 646 ps
    pass slow/ocv/core_clk/shared skew, the shared path taken off             14.0 ps, limit 60 ps
    pass slow/ocv/cfg_clk/all insertion                                      404.1 ps, limit 765 ps
    pass slow/ocv/cfg_clk/shared insertion                                   404.1 ps, limit 765 ps
    aim  slow/ocv cfg_clk mean against core_clk mean                          19.1 ps, plan 60 ps
    pass slow/ocv core_clk skew, any two registers                            42.9 ps, limit 120 ps
    aim  fast/nominal cfg_clk mean against core_clk mean                      43.8 ps, plan 60 ps
    pass fast/ocv/core_clk/all insertion                                     253.3 ps, limit 646 ps
    pass fast/ocv/core_clk/all skew, the shared path taken off                28.0 ps, limit 60 ps
    pass fast/ocv/core_clk/g_lane[0].u_gate.u_icg insertion                  253.1 ps, limit 646 ps
    pass fast/ocv/core_clk/g_lane[0].u_gate.u_icg skew, the shared path taken off     17.0 ps, limit 60 ps
    pass fast/ocv/core_clk/g_lane[1].u_gate.u_icg insertion                  252.7 ps, limit 646 ps
    pass fast/ocv/core_clk/g_lane[1].u_gate.u_icg skew, the shared path taken off     17.8 ps, limit 60 ps
    pass fast/ocv/core_clk/shared insertion                                  253.3 ps, limit 646 ps
    pass fast/ocv/core_clk/shared skew, the shared path taken off              8.9 ps, limit 60 ps
    pass fast/ocv/cfg_clk/all insertion                                      326.5 ps, limit 765 ps
    pass fast/ocv/cfg_clk/shared insertion                                   326.5 ps, limit 765 ps
    aim  fast/ocv cfg_clk mean against core_clk mean                          43.7 ps, plan 60 ps
    pass fast/ocv core_clk skew, any two registers                            28.0 ps, limit 120 ps

duc_partition, shift
--------------------

::

    aim  slow/nominal cfg_clk mean against core_clk mean                      33.0 ps, plan 60 ps
    pass slow/ocv/core_clk/all insertion                                     358.3 ps, limit 646 ps
    pass slow/ocv/core_clk/all skew, the shared path taken off                45.2 ps, limit 60 ps
    pass slow/ocv/core_clk/g_lane[0].u_gate.u_icg insertion                  358.3 ps, limit 646 ps
    pass slow/ocv/core_clk/g_lane[0].u_gate.u_icg skew, the shared path taken off     25.4 ps, limit 60 ps
    pass slow/ocv/core_clk/g_lane[1].u_gate.u_icg insertion                  358.0 ps, limit 646 ps
    pass slow/ocv/core_clk/g_lane[1].u_gate.u_icg skew, the shared path taken off     25.4 ps, limit 60 ps
    pass slow/ocv/core_clk/shared insertion                                  355.9 ps, limit 646 ps
    pass slow/ocv/core_clk/shared skew, the shared path taken off             21.1 ps, limit 60 ps
    pass slow/ocv/cfg_clk/all insertion                                      339.1 ps, limit 765 ps
    pass slow/ocv/cfg_clk/shared insertion                                   339.1 ps, limit 765 ps
    aim  slow/ocv cfg_clk mean against core_clk mean                          33.2 ps, plan 60 ps
    pass slow/ocv core_clk skew, any two registers                            45.2 ps, limit 120 ps
    aim  fast/nominal cfg_clk mean against core_clk mean                       8.6 ps, plan 60 ps
    pass fast/ocv/core_clk/all insertion                                     253.3 ps, limit 646 ps
    pass fast/ocv/core_clk/all skew, the shared path taken off                28.0 ps, limit 60 ps
    pass fast/ocv/core_clk/g_lane[0].u_gate.u_icg insertion                  253.1 ps, limit 646 ps
    pass fast/ocv/core_clk/g_lane[0].u_gate.u_icg skew, the shared path taken off     17.0 ps, limit 60 ps
    pass fast/ocv/core_clk/g_lane[1].u_gate.u_icg insertion                  252.7 ps, limit 646 ps
    pass fast/ocv/core_clk/g_lane[1].u_gate.u_icg skew, the shared path taken off     17.8 ps, limit 60 ps
    pass fast/ocv/core_clk/shared insertion                                  253.3 ps, limit 646 ps
    pass fast/ocv/core_clk/shared skew, the shared path taken off             15.2 ps, limit 60 ps
    pass fast/ocv/cfg_clk/all insertion                                      261.5 ps, limit 765 ps
    pass fast/ocv/cfg_clk/shared insertion                                   261.5 ps, limit 765 ps
    aim  fast/ocv cfg_clk mean against core_clk mean                           8.7 ps, plan 60 ps
    pass fast/ocv core_clk skew, any two registers                            28.0 ps, limit 120 ps

sardana_duc, func
-----------------

::

    pass slow/ocv/core_clk/top insertion                                     373.8 ps, limit 380 ps
    pass slow/ocv/core_clk/top skew, the shared path taken off                49.8 ps, limit 60 ps
    pass slow/ocv/cfg_clk/top insertion                                      438.3 ps, limit 450 ps
    pass slow/ocv/core_clk/u_part0 all insertion                             417.5 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part0 all skew, the pin's path shared            42.9 ps, limit 60 ps
    pass slow/ocv/core_clk/u_part0 g_lane[0].u_gate.u_icg insertion          417.5 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part0 g_lane[0].u_gate.u_icg skew, the pin's path shared     42.7 ps, limit 60 ps
    pass slow/ocv/core_clk/u_part0 g_lane[1].u_gate.u_icg insertion          417.3 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part0 g_lane[1].u_gate.u_icg skew, the pin's path shared     42.7 ps, limit 60 ps
    pass slow/ocv/core_clk/u_part0 shared insertion                          415.2 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part0 shared skew, the pin's path shared         35.8 ps, limit 60 ps
    pass slow/ocv/cfg_clk/u_part0 all insertion                              516.7 ps, limit 765 ps
    pass slow/ocv/cfg_clk/u_part0 shared insertion                           516.7 ps, limit 765 ps
    pass slow/ocv/core_clk/u_part1 all insertion                             416.6 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part1 all skew, the pin's path shared            42.9 ps, limit 60 ps
    pass slow/ocv/core_clk/u_part1 g_lane[0].u_gate.u_icg insertion          416.6 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part1 g_lane[0].u_gate.u_icg skew, the pin's path shared     42.7 ps, limit 60 ps
    pass slow/ocv/core_clk/u_part1 g_lane[1].u_gate.u_icg insertion          416.4 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part1 g_lane[1].u_gate.u_icg skew, the pin's path shared     42.7 ps, limit 60 ps
    pass slow/ocv/core_clk/u_part1 shared insertion                          414.3 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part1 shared skew, the pin's path shared         35.8 ps, limit 60 ps
    pass slow/ocv/cfg_clk/u_part1 all insertion                              515.7 ps, limit 765 ps
    pass slow/ocv/cfg_clk/u_part1 shared insertion                           515.7 ps, limit 765 ps
    pass slow/ocv/core_clk/u_part2 all insertion                             405.9 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part2 all skew, the pin's path shared            42.9 ps, limit 60 ps
    pass slow/ocv/core_clk/u_part2 g_lane[0].u_gate.u_icg insertion          405.9 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part2 g_lane[0].u_gate.u_icg skew, the pin's path shared     42.7 ps, limit 60 ps
    pass slow/ocv/core_clk/u_part2 g_lane[1].u_gate.u_icg insertion          405.7 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part2 g_lane[1].u_gate.u_icg skew, the pin's path shared     42.7 ps, limit 60 ps
    pass slow/ocv/core_clk/u_part2 shared insertion                          403.6 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part2 shared skew, the pin's path shared         35.8 ps, limit 60 ps
    pass slow/ocv/cfg_clk/u_part2 all insertion                              519.3 ps, limit 765 ps
    pass slow/ocv/cfg_clk/u_part2 shared insertion                           519.3 ps, limit 765 ps
    pass slow/ocv/core_clk/u_part3 all insertion                             405.4 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part3 all skew, the pin's path shared            42.9 ps, limit 60 ps
    pass slow/ocv/core_clk/u_part3 g_lane[0].u_gate.u_icg insertion          405.4 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part3 g_lane[0].u_gate.u_icg skew, the pin's path shared     42.7 ps, limit 60 ps
    pass slow/ocv/core_clk/u_part3 g_lane[1].u_gate.u_icg insertion          405.2 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part3 g_lane[1].u_gate.u_icg skew, the pin's path shared     42.7 ps, limit 60 ps
    pass slow/ocv/core_clk/u_part3 shared insertion                          403.1 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part3 shared skew, the pin's path shared         35.8 ps, limit 60 ps
    pass slow/ocv/cfg_clk/u_part3 all insertion                              519.3 ps, limit 765 ps
    pass slow/ocv/cfg_clk/u_part3 shared insertion                           519.3 ps, limit 765 ps
    pass slow/ocv core_clk skew, any two registers                           113.5 ps, limit 120 ps
    aim  fast/nominal u_part0 cfg_clk mean against core_clk mean              45.0 ps, plan 60 ps
    aim  fast/nominal u_part1 cfg_clk mean against core_clk mean              44.8 ps, plan 60 ps
    aim  fast/nominal u_part2 cfg_clk mean against core_clk mean              56.2 ps, plan 60 ps
    aim  fast/nominal u_part3 cfg_clk mean against core_clk mean              56.7 ps, plan 60 ps
    pass fast/ocv/core_clk/top insertion                                     224.4 ps, limit 380 ps
    pass fast/ocv/core_clk/top skew, the shared path taken off                34.0 ps, limit 60 ps
    pass fast/ocv/cfg_clk/top insertion                                      248.3 ps, limit 450 ps
    pass fast/ocv/core_clk/u_part0 all insertion                             258.3 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part0 all skew, the pin's path shared            28.0 ps, limit 60 ps
    pass fast/ocv/core_clk/u_part0 g_lane[0].u_gate.u_icg insertion          258.1 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part0 g_lane[0].u_gate.u_icg skew, the pin's path shared     26.7 ps, limit 60 ps
    pass fast/ocv/core_clk/u_part0 g_lane[1].u_gate.u_icg insertion          257.7 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part0 g_lane[1].u_gate.u_icg skew, the pin's path shared     27.4 ps, limit 60 ps
    pass fast/ocv/core_clk/u_part0 shared insertion                          258.3 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part0 shared skew, the pin's path shared         21.5 ps, limit 60 ps
    pass fast/ocv/cfg_clk/u_part0 all insertion                              303.9 ps, limit 765 ps
    pass fast/ocv/cfg_clk/u_part0 shared insertion                           303.9 ps, limit 765 ps
    aim  fast/ocv u_part0 cfg_clk mean against core_clk mean                  45.1 ps, plan 60 ps
    pass fast/ocv/core_clk/u_part1 all insertion                             257.6 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part1 all skew, the pin's path shared            28.0 ps, limit 60 ps
    pass fast/ocv/core_clk/u_part1 g_lane[0].u_gate.u_icg insertion          257.4 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part1 g_lane[0].u_gate.u_icg skew, the pin's path shared     26.7 ps, limit 60 ps
    pass fast/ocv/core_clk/u_part1 g_lane[1].u_gate.u_icg insertion          257.0 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part1 g_lane[1].u_gate.u_icg skew, the pin's path shared     27.4 ps, limit 60 ps
    pass fast/ocv/core_clk/u_part1 shared insertion                          257.6 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part1 shared skew, the pin's path shared         21.5 ps, limit 60 ps
    pass fast/ocv/cfg_clk/u_part1 all insertion                              303.0 ps, limit 765 ps
    pass fast/ocv/cfg_clk/u_part1 shared insertion                           303.0 ps, limit 765 ps
    aim  fast/ocv u_part1 cfg_clk mean against core_clk mean                  44.9 ps, plan 60 ps
    pass fast/ocv/core_clk/u_part2 all insertion                             249.0 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part2 all skew, the pin's path shared            28.0 ps, limit 60 ps
    pass fast/ocv/core_clk/u_part2 g_lane[0].u_gate.u_icg insertion          248.8 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part2 g_lane[0].u_gate.u_icg skew, the pin's path shared     26.7 ps, limit 60 ps
    pass fast/ocv/core_clk/u_part2 g_lane[1].u_gate.u_icg insertion          248.4 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part2 g_lane[1].u_gate.u_icg skew, the pin's path shared     27.4 ps, limit 60 ps
    pass fast/ocv/core_clk/u_part2 shared insertion                          249.0 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part2 shared skew, the pin's path shared         21.5 ps, limit 60 ps
    pass fast/ocv/cfg_clk/u_part2 all insertion                              306.5 ps, limit 765 ps
    pass fast/ocv/cfg_clk/u_part2 shared insertion                           306.5 ps, limit 765 ps
    aim  fast/ocv u_part2 cfg_clk mean against core_clk mean                  56.3 ps, plan 60 ps
    pass fast/ocv/core_clk/u_part3 all insertion                             248.5 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part3 all skew, the pin's path shared            28.0 ps, limit 60 ps
    pass fast/ocv/core_clk/u_part3 g_lane[0].u_gate.u_icg insertion          248.3 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part3 g_lane[0].u_gate.u_icg skew, the pin's path shared     26.7 ps, limit 60 ps
    pass fast/ocv/core_clk/u_part3 g_lane[1].u_gate.u_icg insertion          247.9 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part3 g_lane[1].u_gate.u_icg skew, the pin's path shared     27.4 ps, limit 60 ps
    pass fast/ocv/core_clk/u_part3 shared insertion                          248.5 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part3 shared skew, the pin's path shared         21.5 ps, limit 60 ps
    pass fast/ocv/cfg_clk/u_part3 all insertion                              306.6 ps, limit 765 ps
    pass fast/ocv/cfg_clk/u_part3 shared insertion                           306.6 ps, limit 765 ps
    aim  fast/ocv u_part3 cfg_clk mean against core_clk mean                  56.8 ps, plan 60 ps
    pass fast/ocv core_clk skew, any two registers                            78.8 ps, limit 120 ps

sardana_duc, shift
------------------

::

    aim  slow/nominal u_part0 cfg_clk mean against core_clk mean              24.9 ps, plan 60 ps
    aim  slow/nominal u_part1 cfg_clk mean against core_clk mean              24.8 ps, plan 60 ps
    aim  slow/nominal u_part2 cfg_clk mean against core_clk mean              38.2 ps, plan 60 ps
    aim  slow/nominal u_part3 cfg_clk mean against core_clk mean              38.7 ps, plan 60 ps
    pass slow/ocv/core_clk/top insertion                                     373.8 ps, limit 380 ps
    pass slow/ocv/core_clk/top skew, the shared path taken off                49.8 ps, limit 60 ps
    pass slow/ocv/cfg_clk/top insertion                                      363.3 ps, limit 450 ps
    pass slow/ocv/core_clk/u_part0 all insertion                             417.5 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part0 all skew, the pin's path shared            45.2 ps, limit 60 ps
    pass slow/ocv/core_clk/u_part0 g_lane[0].u_gate.u_icg insertion          417.5 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part0 g_lane[0].u_gate.u_icg skew, the pin's path shared     42.7 ps, limit 60 ps
    pass slow/ocv/core_clk/u_part0 g_lane[1].u_gate.u_icg insertion          417.3 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part0 g_lane[1].u_gate.u_icg skew, the pin's path shared     42.7 ps, limit 60 ps
    pass slow/ocv/core_clk/u_part0 shared insertion                          415.2 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part0 shared skew, the pin's path shared         42.9 ps, limit 60 ps
    pass slow/ocv/cfg_clk/u_part0 all insertion                              441.6 ps, limit 765 ps
    pass slow/ocv/cfg_clk/u_part0 shared insertion                           441.6 ps, limit 765 ps
    aim  slow/ocv u_part0 cfg_clk mean against core_clk mean                  25.0 ps, plan 60 ps
    pass slow/ocv/core_clk/u_part1 all insertion                             416.6 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part1 all skew, the pin's path shared            45.2 ps, limit 60 ps
    pass slow/ocv/core_clk/u_part1 g_lane[0].u_gate.u_icg insertion          416.6 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part1 g_lane[0].u_gate.u_icg skew, the pin's path shared     42.7 ps, limit 60 ps
    pass slow/ocv/core_clk/u_part1 g_lane[1].u_gate.u_icg insertion          416.4 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part1 g_lane[1].u_gate.u_icg skew, the pin's path shared     42.7 ps, limit 60 ps
    pass slow/ocv/core_clk/u_part1 shared insertion                          414.3 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part1 shared skew, the pin's path shared         42.9 ps, limit 60 ps
    pass slow/ocv/cfg_clk/u_part1 all insertion                              440.7 ps, limit 765 ps
    pass slow/ocv/cfg_clk/u_part1 shared insertion                           440.7 ps, limit 765 ps
    aim  slow/ocv u_part1 cfg_clk mean against core_clk mean                  24.9 ps, plan 60 ps
    pass slow/ocv/core_clk/u_part2 all insertion                             405.9 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part2 all skew, the pin's path shared            45.2 ps, limit 60 ps
    pass slow/ocv/core_clk/u_part2 g_lane[0].u_gate.u_icg insertion          405.9 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part2 g_lane[0].u_gate.u_icg skew, the pin's path shared     42.7 ps, limit 60 ps
    pass slow/ocv/core_clk/u_part2 g_lane[1].u_gate.u_icg insertion          405.7 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part2 g_lane[1].u_gate.u_icg skew, the pin's path shared     42.7 ps, limit 60 ps
    pass slow/ocv/core_clk/u_part2 shared insertion                          403.6 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part2 shared skew, the pin's path shared         42.9 ps, limit 60 ps
    pass slow/ocv/cfg_clk/u_part2 all insertion                              444.2 ps, limit 765 ps
    pass slow/ocv/cfg_clk/u_part2 shared insertion                           444.2 ps, limit 765 ps
    aim  slow/ocv u_part2 cfg_clk mean against core_clk mean                  38.3 ps, plan 60 ps
    pass slow/ocv/core_clk/u_part3 all insertion                             405.4 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part3 all skew, the pin's path shared            45.2 ps, limit 60 ps
    pass slow/ocv/core_clk/u_part3 g_lane[0].u_gate.u_icg insertion          405.4 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part3 g_lane[0].u_gate.u_icg skew, the pin's path shared     42.7 ps, limit 60 ps
    pass slow/ocv/core_clk/u_part3 g_lane[1].u_gate.u_icg insertion          405.2 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part3 g_lane[1].u_gate.u_icg skew, the pin's path shared     42.7 ps, limit 60 ps
    pass slow/ocv/core_clk/u_part3 shared insertion                          403.1 ps, limit 646 ps
    pass slow/ocv/core_clk/u_part3 shared skew, the pin's path shared         42.9 ps, limit 60 ps
    pass slow/ocv/cfg_clk/u_part3 all insertion                              444.3 ps, limit 765 ps
    pass slow/ocv/cfg_clk/u_part3 shared insertion                           444.3 ps, limit 765 ps
    aim  slow/ocv u_part3 cfg_clk mean against core_clk mean                  38.8 ps, plan 60 ps
    pass slow/ocv core_clk skew, any two registers                           113.5 ps, limit 120 ps
    aim  fast/nominal u_part0 cfg_clk mean against core_clk mean               9.2 ps, plan 60 ps
    aim  fast/nominal u_part1 cfg_clk mean against core_clk mean               9.1 ps, plan 60 ps
    aim  fast/nominal u_part2 cfg_clk mean against core_clk mean              20.5 ps, plan 60 ps
    aim  fast/nominal u_part3 cfg_clk mean against core_clk mean              21.0 ps, plan 60 ps
    pass fast/ocv/core_clk/top insertion                                     224.4 ps, limit 380 ps
    pass fast/ocv/core_clk/top skew, the shared path taken off                34.0 ps, limit 60 ps
    pass fast/ocv/cfg_clk/top insertion                                      209.7 ps, limit 450 ps
    pass fast/ocv/core_clk/u_part0 all insertion                             258.3 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part0 all skew, the pin's path shared            28.0 ps, limit 60 ps
    pass fast/ocv/core_clk/u_part0 g_lane[0].u_gate.u_icg insertion          258.1 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part0 g_lane[0].u_gate.u_icg skew, the pin's path shared     26.7 ps, limit 60 ps
    pass fast/ocv/core_clk/u_part0 g_lane[1].u_gate.u_icg insertion          257.7 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part0 g_lane[1].u_gate.u_icg skew, the pin's path shared     27.4 ps, limit 60 ps
    pass fast/ocv/core_clk/u_part0 shared insertion                          258.3 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part0 shared skew, the pin's path shared         27.8 ps, limit 60 ps
    pass fast/ocv/cfg_clk/u_part0 all insertion                              265.2 ps, limit 765 ps
    pass fast/ocv/cfg_clk/u_part0 shared insertion                           265.2 ps, limit 765 ps
    aim  fast/ocv u_part0 cfg_clk mean against core_clk mean                   9.3 ps, plan 60 ps
    pass fast/ocv/core_clk/u_part1 all insertion                             257.6 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part1 all skew, the pin's path shared            28.0 ps, limit 60 ps
    pass fast/ocv/core_clk/u_part1 g_lane[0].u_gate.u_icg insertion          257.4 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part1 g_lane[0].u_gate.u_icg skew, the pin's path shared     26.7 ps, limit 60 ps
    pass fast/ocv/core_clk/u_part1 g_lane[1].u_gate.u_icg insertion          257.0 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part1 g_lane[1].u_gate.u_icg skew, the pin's path shared     27.4 ps, limit 60 ps
    pass fast/ocv/core_clk/u_part1 shared insertion                          257.6 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part1 shared skew, the pin's path shared         27.8 ps, limit 60 ps
    pass fast/ocv/cfg_clk/u_part1 all insertion                              264.4 ps, limit 765 ps
    pass fast/ocv/cfg_clk/u_part1 shared insertion                           264.4 ps, limit 765 ps
    aim  fast/ocv u_part1 cfg_clk mean against core_clk mean                   9.2 ps, plan 60 ps
    pass fast/ocv/core_clk/u_part2 all insertion                             249.0 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part2 all skew, the pin's path shared            28.0 ps, limit 60 ps
    pass fast/ocv/core_clk/u_part2 g_lane[0].u_gate.u_icg insertion          248.8 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part2 g_lane[0].u_gate.u_icg skew, the pin's path shared     26.7 ps, limit 60 ps
    pass fast/ocv/core_clk/u_part2 g_lane[1].u_gate.u_icg insertion          248.4 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part2 g_lane[1].u_gate.u_icg skew, the pin's path shared     27.4 ps, limit 60 ps
    pass fast/ocv/core_clk/u_part2 shared insertion                          249.0 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part2 shared skew, the pin's path shared         27.8 ps, limit 60 ps
    pass fast/ocv/cfg_clk/u_part2 all insertion                              267.8 ps, limit 765 ps
    pass fast/ocv/cfg_clk/u_part2 shared insertion                           267.8 ps, limit 765 ps
    aim  fast/ocv u_part2 cfg_clk mean against core_clk mean                  20.5 ps, plan 60 ps
    pass fast/ocv/core_clk/u_part3 all insertion                             248.5 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part3 all skew, the pin's path shared            28.0 ps, limit 60 ps
    pass fast/ocv/core_clk/u_part3 g_lane[0].u_gate.u_icg insertion          248.3 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part3 g_lane[0].u_gate.u_icg skew, the pin's path shared     26.7 ps, limit 60 ps
    pass fast/ocv/core_clk/u_part3 g_lane[1].u_gate.u_icg insertion          247.9 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part3 g_lane[1].u_gate.u_icg skew, the pin's path shared     27.4 ps, limit 60 ps
    pass fast/ocv/core_clk/u_part3 shared insertion                          248.5 ps, limit 646 ps
    pass fast/ocv/core_clk/u_part3 shared skew, the pin's path shared         27.8 ps, limit 60 ps
    pass fast/ocv/cfg_clk/u_part3 all insertion                              267.9 ps, limit 765 ps
    pass fast/ocv/cfg_clk/u_part3 shared insertion                           267.9 ps, limit 765 ps
    aim  fast/ocv u_part3 cfg_clk mean against core_clk mean                  21.1 ps, plan 60 ps
    pass fast/ocv core_clk skew, any two registers                            78.8 ps, limit 120 ps
