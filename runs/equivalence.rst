Equivalence of the routed netlists
==================================

``make equiv`` proves each level's last netlist, ``build/flow/LEVEL/final.v``, equal to its RTL, with
``scan_en`` and ``test_mode`` held at 0 and the scan outputs taken off both sides (``tools/equiv.mk``,
``tools/README.rst``). Registers are left free rather than paired one to one. The proof therefore
covers all outputs and all pins of the partitions and SRAMs that the registers feed. With several
clocks the proof looks for no glitch on a clock or reset.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
     - compared
     - time, 4 threads
   * - partition, routed (the layout of its passing sign-off run)
     - equivalent, exit 0
     - 72 outputs, 11,402 register bits in the netlist
     - 49 to 51 s, 1.6 GB
   * - top, routed, run G (commit ad5027e)
     - equivalent, exit 0
     - 75 outputs and 1,474 pins of the four partitions and seven SRAMs, 10,263 register bits
     - 16 to 21 s, 1.0 GB
   * - top, routed, commit 876fab1 (before the ``scan_en`` gates)
     - not equivalent, exit 1
     - first difference at ``u_part0.scan_in[3]``
     - 139 s

The top of commit 876fab1 fed each partition's ``scan_in`` from the last flop of its top segment,
which sign-off's equiv check reported as 16 differing macro inputs. Once its 16 pins were wired as
the RTL of that commit has them, in a scratch copy, the same netlist was proved equal (15 s). The
equalizer's product rows, which sign-off's register check leaves to random cycles (2,008 points in
run F), lie inside the proved top.

The check was seen to fail on a bad input. A copy of the partition's routed netlist with one gate
(``_4663_``) changed from XOR2 to XNOR2 was found to differ at the output ``sum_i[0]`` and judged not
equivalent (exit 1), and the target printed ``EQUIV FAIL duc_partition: exit 1`` after 100 s. Without
the synthesis stages the target stops with ``no synthesis stages``.
