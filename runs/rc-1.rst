rc-1: parasitic estimates against extraction
============================================

The repair after global routing times the block on ``estimate_parasitics -global_routing``, which takes each net's
global route and the layer RC given by ``set_layer_rc``. Until rc-1 those values were the platform's own
(``setRC.tcl``). The sign-off figures come from extracted wires (OpenRCX with the kit's ``rcx_patterns.rules``),
and on route-5 the nets of the paths in ``runs/eco-1.rst`` carried 12 to 27% more capacitance there than in the
estimate. rc-1 compared the two on every net of route-5, set the estimate's layer RC from the extraction, and added
hold repair at SS, TT and FF to the global-route stage. The new stage then ran on place-6's tree.

Correlation on route-5
----------------------

The estimate was written out on route-5's global routes, and compared net by net with route-5's extracted SPEF
(same netlist, 123,472 nets)::

  read_db 5_1_global_route.odb; read_constraints
  estimate_parasitics -global_routing -spef_file gr.spef
  read_db 5_route.odb; read_spef -corner ss 5_route.spef; read_spef -corner ff 5_route.spef

Wire length by layer was taken from each net's routed wire in ``5_route.odb`` (``dbWireDecoder``) and from its
guides in ``5_1_global_route.odb``. Capacitance for each layer was fitted by least squares to the extracted totals
of the 28,159 signal nets longer than 20 um on length alone, so that the cuts' share is folded in. Resistance was
fitted with a term for each cut layer as well. Per layer, for signal nets:

.. list-table::
   :header-rows: 1

   * - layer
     - routed (mm)
     - guides (mm)
     - C platform (fF/um)
     - C extracted (fF/um)
     - R platform (ohm/um)
     - R rules (ohm/um)
   * - M2
     - 461.0
     - 476.9
     - 0.185
     - 0.190
     - 46.2
     - 29.7
   * - M3
     - 689.1
     - 660.8
     - 0.154
     - 0.185
     - 36.3
     - 31.3
   * - M4
     - 580.4
     - 511.2
     - 0.189
     - 0.213
     - 20.3
     - 18.0
   * - M5
     - 322.2
     - 310.7
     - 0.172
     - 0.169
     - 19.3
     - 19.0
   * - M6
     - 270.0
     - 268.9
     - 0.176
     - 0.193
     - 11.9
     - 11.9
   * - M7
     - 82.1
     - 80.9
     - 0.147
     - 0.158
     - 12.5
     - 12.5

The fitted resistance of each layer equals the rules' own (``RESOVER``, 29.7 ohm/um on M2) to 0.1%, and the fitted
via resistance is within 5% of the platform's (17.6 ohm a cut on V1 to V3, 12.2 on V4 and V5, 8.6 on V6).

Cause
-----

Three things set the estimate apart from extraction.

* Capacitance per um. On nets over 20 um the extraction gave 0.19 fF/um where the platform's values
  give 0.17. Over the whole block 61% of the extracted capacitance is coupling. The platform's values are 3 to 20% low on every layer but M5 (M3 the most). The rules give M3
  between 0.16 fF/um, with the nearest neighbours a track away, and 0.24 fF/um with both neighbours at minimum
  spacing, so the figure depends on the density of the routing. route-5 is densely routed.
* Resistance. The platform's M2 is 55% over the rules. Detailed routing adds cuts that the estimate does not see:
  route-5 has 1,049,122 V2 cuts on 116,828 signal nets, 9 a net. On nets over 20 um the summed resistance of the
  extraction is 48% over the rules' resistance times the routed length, and 14% over the estimate with the rules'
  resistance, which counts its own layer changes.
* Length. Routed wire is 3 to 9% longer than the guides, about what the estimate's own lengths add over the guides
  on long nets. On nets under 5 um the estimate joins each pin to its gcell's centre, and extraction reads 27% less
  capacitance there.

What is left after the fix is spread from net to net, from the local density of the routing: the nets of the eco-1
path run through the walkers' dense logic and still read 3 to 29% more capacitance extracted than estimated.

Fix
---

``layer_rc`` in ``flow/config.tcl`` (section routing) gives M2 to M7 the fitted capacitance and the rules'
resistance raised by 14% for the vias, and ``signal_wire_rc`` the same weighted by route-5's length on each layer.
``read_constraints`` (``flow/timing.tcl``) and placement apply them after the platform's ``setRC.tcl``, which
still gives M1 and the cuts.

Per-net capacitance error, extracted over estimated minus one, on route-5's signal nets (median, 10th to 90th
percentile, and on the sum):

.. list-table::
   :header-rows: 1

   * - routed length
     - nets
     - platform RC
     - rc-1 RC
   * - under 5 um
     - 68,080
     - -33.0% (-68.4 to +3.6), sum -26.6%
     - -38.1% (-70.5 to -5.0), sum -32.5%
   * - 5 to 20 um
     - 20,589
     - +6.0% (-15.8 to +23.1), sum +5.8%
     - -4.9% (-23.9 to +11.0), sum -4.9%
   * - 20 to 50 um
     - 10,700
     - +11.4% (-8.9 to +24.5), sum +8.3%
     - 0.0% (-17.3 to +12.9), sum -1.8%
   * - 50 to 100 um
     - 10,478
     - +12.5% (-7.0 to +24.8), sum +10.2%
     - +2.2% (-14.6 to +14.7), sum +0.7%
   * - over 100 um
     - 6,981
     - +10.6% (-11.1 to +24.1), sum +8.3%
     - +0.7% (-18.2 to +13.6), sum -0.8%
   * - clock nets
     - 705
     - -13.6% (-34.2 to +4.0), sum -16.2%
     - -20.6% (-37.3 to -4.7), sum -22.2%

Slack on the same netlist, global routes against extracted wires (``report_checks -format end``, the worst 6,000
endpoints of each check), loss of slack from estimate to extraction:

.. list-table::
   :header-rows: 1

   * - check
     - endpoints
     - platform RC
     - rc-1 RC
   * - setup at SS, within 60 ps on the estimate
     - 802; 1,881
     - median 59.0 ps, 75% under 86.6, 99% under 140.7
     - median 22.1 ps, 75% under 46.3, 99% under 89.9
   * - hold at FF, within 15 ps on the estimate
     - 3,127; 2,795
     - median 0.5 ps, 95% under 7.7, 99% under 13.3
     - median 1.0 ps, 95% under 8.8, 99% under 13.6
   * - worst setup at SS (extracted -191.9 ps)
     -
     - -13.2 ps
     - -62.3 ps
   * - worst hold at FF (extracted -27.2 ps)
     -
     - -12.2 ps
     - -11.9 ps

The path of eco-1 to ``ace_read.ace_araddr[31]`` reads +23.3 ps on the platform's RC, -17.6 ps on rc-1's and
-117.5 ps extracted, so its nets still lose 100 ps. The largest losses that remain are on nets that break the slew
limit (walker 9's clock-gate enable, 190 fF on one INVx4), which ``repair_design`` after the tree now buffers, and in
the clock tree: the H-tree's nets are routed at double spacing, which the estimate does not know, and read 33% less
capacitance extracted than estimated.

The margins in ``flow/config.tcl`` keep what remains: setup is repaired with 45 ps to spare
(``route_setup_margin_ps``, three quarters of the losses above), hold with 15 ps (``route_hold_margin_ps``, over
99% of them).

Hold before detailed routing
----------------------------

The global-route stage (``flow/global_route.tcl``) now loads SS, TT and FF in one session and repairs hold after
setup with 15 ps of hold margin. It keeps 45 ps of setup slack on every path that a hold buffer lengthens, so that
hold buffers cannot undo the setup repair at SS. Scan_en stays free, as in the other stages, so the shift paths are
timed at the function clock and get their hold repaired too. No clock of the block is generated or divided, so the
corners do not mix in one session.

The first version repaired hold inside the same incremental round as setup. It ran on a copy of place-6's
``4_cts.odb`` (``openroad -threads 2``)::

  route: global routes: setup -178.5 ps, hold 5.9 ps at ss
  route: global routes: setup 36.8 ps, hold -7.8 ps at tt
  route: global routes: setup 90.6 ps, hold -25.5 ps at ff
  [INFO RSZ-0094] Found 1588 endpoints with setup violations.
      final |       0 |    1003 |      115 |      6 |    81 |    +0.1% |   45.132 |   -52501.2 |        0.0 |      0
  route: setup repair took 1009 s
  route: setup repaired: setup 45.1 ps, hold 5.9 ps at ss
  route: setup repaired: setup 158.0 ps, hold -7.9 ps at tt
  route: setup repaired: setup 215.8 ps, hold -25.5 ps at ff
  [INFO RSZ-0046] Found 3202 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -25.473 | -397.121 | invalidate.packet[45]$_DFFE_PP_/D

On the rc-1 RC the tree starts 62 ps further from setup than on the platform's (-116.7 ps in place-6), and the
repair still cleared all 1,588 endpoints with 115 buffers. The hold repair had printed nothing after 28 minutes and
was stopped. The same hold repair between incremental rounds, on place-6's own ``5_1_global_route.odb`` (setup
repaired on the platform's RC, timed on rc-1's), then ``global_route -start_incremental``, ``detailed_placement`` and
``global_route -end_incremental``::

  route: global routes: setup 6.9 ps, hold -25.0 ps at ff
  [INFO RSZ-0046] Found 3249 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3153 hold buffers.
  route: hold repair took 400 s, 3153 cells added

.. list-table::
   :header-rows: 1

   * - place-6's global routes
     - setup at SS
     - hold at SS
     - hold at TT
     - hold at FF
   * - before hold repair
     - 6.9 ps
     - 6.0 ps
     - -6.6 ps
     - -25.0 ps
   * - hold repaired
     - 6.9 ps
     - 23.0 ps
     - 19.6 ps
     - 15.0 ps
   * - routed again
     - 6.9 ps
     - 23.0 ps
     - 18.5 ps
     - 11.9 ps

Setup at SS did not move. The stage now repairs hold after the setup round has ended, in the same session. Run so
from place-6's ``4_cts.odb``, it repeated the setup repair above (916 s, the same 115 buffers and slacks), found
3,201 hold endpoints, and had not finished the hold repair after 11 minutes, when it was stopped to keep to the
run's time. The trial's 400 s came in a fresh session read from the written database, and the global router's
state left by the setup round is the likely difference, which was not checked. Hold is therefore not yet repaired
by the stage within a known time, and no ``5_1_global_route.odb`` of the changed stage exists.

Not checked
-----------

* Detailed routing, extraction and sign-off of the changed flow were not run, so the new estimate was compared with
  extraction only on route-5's netlist, not on place-6's.
* Placement with ``signal_wire_rc`` was not run, and the placement estimate was not compared with extraction.
* Hold alone in a session for each mode and corner, as sign-off times it, was not checked after the repair. Nor was
  it checked that every hold buffer's net had a global route after the second incremental round, beyond the round
  giving no warning.
* The hold margin covers the change from global routes to the flow's own extraction. Sign-off read 10 ps more on the
  miss ports' request inputs than that extraction (``miss2_req_data[29]`` to ``port[2].miss_port.buffer_entry1[29]``:
  -24.9 ps in the flow, -35.2 ps in signoff-1). Sign-off extracts afresh and times one corner a session, and with
  several corners loaded the port delays' reference register is chosen against all of them; which of these makes
  the 10 ps was not measured.
* The H-tree's nets read 33% less capacitance extracted than estimated (29% on the platform's RC), since the
  estimate does not see their double spacing.
