route-1 to route-3: first routing of the block
==============================================

All three start from cts-4 (``4_cts.odb``: setup +0.7 ps at SS, hold +0.3 ps at FF on placement estimates).

route-1 ran global routing with 50 congestion iterations and no allowance for overflow. It printed nothing for 40
minutes and was stopped. A trial of the same global route with 5 iterations and ``-allow_congestion`` then showed the
state that the iterations were fighting::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1677996        570535           34.00%             1 /  1 /  7
  M3             1902616        668469           35.13%             0 /  2 / 28
  M4             1697316        654131           38.54%             1 /  0 /  1
  M5             1669569        428485           25.66%             0 /  1 /  1
  M6             1605796        453068           28.21%             1 /  0 / 28
  M7             1351410        131393            9.72%             0 /  0 /  0
  Total          9904703       2906081           29.34%             3 /  4 / 65
  [INFO GRT-0303] Global routing runtime = 00:06:45

Usage is 29% on average, and 65 gcell edges are one or two tracks over, most of them in one gcell row at
y = 108 um across banks 2 and 3 and the walk cache, where horizontal wires cross the macro row on M6 alone. Each
round of iterations also took the double-width rule off some H-tree nets (GRT-0273) and started again.

route-2 took global routing to 10 iterations with the overflow left to the detailed router. Setup repair on the global
routes then started from -432 ps and ended at -44.9 ps, on the enables of clock-gate clones::

     Iter | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
        0*|       0 |       0 |        0 |      0 |     0 |    +0.0% | -432.053 |   -84748.1 |  -177258.8 |   2111
    final |       3 |     456 |       13 |      8 |    17 |    +0.0% |  -44.852 |   -59727.1 |     -495.8 |     14
  Endpoint: bank[2].tlb_bank.pipeline_gate.gate_clone140/ENA

A clone's clock comes one stage before its registers' (it hangs on the tap), and its enable now fans out to up to
30 clones across a bank or the walker region, so these paths lose the most when the wires are routed. Hold then read
-101.5 ps on 2,521 endpoints, mostly scan inputs (``request_write_data[21]/SI`` of bank 2 was the worst), against
+0.3 ps at FF on placement estimates: the routed clock leaf nets move the arrivals of neighbouring flops apart by up to
100 ps. Hold repair with every inserted buffer routed again incrementally ran for over an hour without finishing, and
the run was stopped.

route-3 is the committed split: ``flow/global_route.tcl`` repairs setup only and saves ``5_1_global_route.odb``,
``flow/route.tcl`` routes in detail from that database with 12 threads, and hold is left to ``flow/eco.tcl`` on
extracted wires. Its global route and setup repair gave the same figures as route-2. The detailed router ran on 12 threads and about 20 GB from 04:37 to 06:38, when it was
stopped in its eleventh pass because it no longer converged at a useful rate:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - violations
     - 117,610
     - 40,993
     - 39,851
     - 12,792
     - 8,706
     - 7,106
     - 6,358
     - 5,772
     - 5,501
     - 5,249

From the fifth pass on, each pass of about 8 minutes removed only 5 to 20% of what was left. The router wrote no
report of the violations' kinds while it ran, so ``flow/route.tcl`` now writes one after every pass
(``-drc_report_iter_step 1``).

To see where they stand, the first pass was repeated alone from ``5_1_global_route.odb`` (``detailed_route
-droute_end_iter 0 -output_drc``, 14 threads, 21 minutes). Of the 57,086 markers that its report places, the most
common are shorts on M3 (7,816), end-of-line keep-out and spacing on M2 (7,659 and 4,928), spacing on M3 to M5 and
cut spacing on V3. They crowd into two strips along the macro row: y = 150 to 180 um, just north of its top edge at
148.8 um, from x = 175 to 325 um (banks 2 and 3 and the walk cache), and y = 20 to 60 um south of it. There the banks'
request and fill registers, the crossbar and the hold buffers of the macro inputs meet the channels, so the cells'
M2 and M3 pins are denser than the router can reach. The next attempt lowers the cell density in those strips at
placement (padding or a partial blockage along both edges of the row) before it changes anything in routing.

Not run yet on this database: the hold and setup repair on extracted wires (``flow/eco.tcl``), fill, the GDS stream
and any sign-off check of the layout. The stream itself was tried on a DEF of ``4_cts.odb`` and wrote a GDS with all
125 cell layouts below the top in 7 seconds.
