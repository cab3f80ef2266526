place-2: the whole RTL placed
=============================

The RTL of every unit at full size (twelve walkers) was synthesized, floorplanned at 47% and placed with the scan
chains stitched.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - placed cells (no taps)
     - 39,806
     - 95,711
   * - taps
     - 8,947
     - 10,129
   * - scan flops
     - 8,152
     - 15,313
   * - core (um)
     - 356.8 x 181.4
     - 394.4 x 200.9
   * - utilization at floorplan
     - 46.8%
     - 46.8%
   * - worst setup slack at SS (ps)
     - +54.6
     - +105.9
   * - SLVT cells
     - 2,248
     - 273

The worst paths start at ``scan_en``, whose fan-out of about 15,000 scan-enable pins is buffered in two levels and
which the flow times with ``scan_en`` free so that shift paths get repair. Sign-off times the function mode with
``scan_en`` held at 0 by case analysis, so these paths are not in its function mode. The worst path ends at a bank's
fill-compare register::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: bank[0].tlb_bank.fill_compare.va[27]$_DFFE_PP_
       1   22.06   54.25   57.39  432.39 v scan_en (in)
      34   49.07  101.90   87.87 1002.44 v place25293/Y (BUFx5_ASAP7_75t_L)
                  112.07   17.81 1020.25 v bank[0].tlb_bank.fill_compare.va[27]$_DFFE_PP_/SE (SDFHx2_ASAP7_75t_R)
                                 105.90   slack (MET)

The placed count is about twice the estimate of 50,000 instances. The registers alone are about 15,300 against the
12,000 expected, and the walkers are about 30% of the cells, so the walker count moves the total much less than the
plan assumed (see the README).

Not checked in this run: routing congestion (no global route), hold, and the clock tree.
