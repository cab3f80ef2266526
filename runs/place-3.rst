place-3: the CI gate from a clean clone
=======================================

``make ci`` was run on a clean clone of commit 4e6346c with an empty build folder and 8 threads, as CI runs it. It
took 19 minutes and passed: the function checks (lock, design, bench, coverage and mutants all PASS, about 6 minutes),
synthesis, floorplan, grid and placement, ``signoff run --early`` on the placed database (SIGNOFF PARTIAL, 5 of 5
passed), and the floorplan and scan check, which also failed a copy with a turned macro, as it must.

.. list-table::
   :header-rows: 1

   * - figure
     - place-2
     - place-3
   * - synthesized cells
     - 86,805
     - 97,246
   * - scan flops
     - 15,313
     - 16,397
   * - placed cells (no taps)
     - 95,711
     - 108,324
   * - taps
     - 10,129
     - 10,423
   * - core (um)
     - 394.4 x 200.9
     - 404.8 x 203.0
   * - worst setup slack at SS (ps)
     - +105.9
     - +2.5

Place-2 was synthesized from the RTL of a little earlier, and the register count rose by 1,084 with the final back
half of the RTL. The worst paths are now functional ones. The walkers' fill requests cross from the north-east to
each bank's fill register through the arbiter over twelve walkers, and walk responses reach the ports' response
stores the same way::

  Startpoint: bank[0].tlb_bank.fill_valid[2]$_SDFF_PP0_
  Endpoint: bank[0].tlb_bank.fill_compare.ipa[16]$_DFFE_PP_
     4   17.79  230.20  145.15  145.15 ^ bank[0].tlb_bank.fill_valid[2]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    18   22.70   78.76  123.24  784.39 v place20248/Y (BUFx3_ASAP7_75t_L)
     1    6.44  140.39  182.96 1143.30 ^ _137091_/Y (AOI21x1_ASAP7_75t_L)
                                  2.55   slack (MET)

With 16,397 registers the 16 chains hold 1,025 flops each, over the target of 1,000. The placement script stitches
them all the same and the floorplan check reports the miss as open, because it stands in signoff/pending.

The placement picture of the README is this run's. Not checked in this run: routing congestion, hold and the clock
tree.
