cts-1: first clock tree
=======================

The clock tree script built the H-tree of the plan on place-2 and repaired setup and hold with the SDC sourced again.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - worst setup slack (ps)
     - -38.0
     - +168.4
   * - worst hold slack (ps)
     - +12.4
     - +7.3

The worst setup path again starts at ``scan_en`` and ends at the clock gate of bank 0's pipeline. The clock reaches
that gate 291 ps after the edge, while ``scan_en`` is timed against the mean arrival, which was 490 ps::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: bank[0].tlb_bank.pipeline_gate.gate (rising clock gating-check end-point clocked by clk)
   490.14  490.14   clock network delay (propagated)
   375.00  865.14 v input external delay
  137.68 1461.85 v bank[0].tlb_bank.pipeline_gate.gate/SE (ICGx1_ASAP7_75t_L)
   290.70 1540.70   clock network delay (propagated)
          -37.98   slack (VIOLATED)

A mean arrival of 490 ps shows that the tree's insertion is over the limit of 350 ps, and the spread between 291 ps
at bank 0's gate and 555 ps at some registers is far over the 80 ps skew limit. Repair inserted 10,675 hold buffers.
The tree is the next work: its structure and the placement of its taps must bring insertion and skew within the
limits before routing. The insertion and skew script was not run on this tree.
