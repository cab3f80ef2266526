route-4: detailed routing of place-5b, and the supply via stacks
================================================================

route-4 routed place-5b (``runs/place-5.rst``: density 0.38, padding kept by every legalisation, H-tree at default
width on M4) in detail from its global routes, with ``flow/route.tcl`` at commit 2cee3a9 (12 threads, about 22 GB).
It was stopped after pass 15, at 10:24, once the kind of the remaining markers was clear.

.. list-table::
   :header-rows: 1

   * - pass
     - violations, route-3
     - violations, route-4
     - minutes, route-4
   * - 0
     - 117,610
     - 107,182
     - 17.6
   * - 1
     - 40,993
     - 30,648
     - 20.8
   * - 2
     - 39,851
     - 28,188
     - 17.5
   * - 3
     - 12,792
     - 6,015
     - 9.9
   * - 4
     - 8,706
     - 3,615
     - 5.3
   * - 5
     - 7,106
     - 2,853
     - 4.6
   * - 6
     - 6,358
     - 2,507
     - 4.2
   * - 7
     - 5,772
     - 2,321
     - 4.6
   * - 8
     - 5,501
     - 2,202
     - 4.1
   * - 9
     - 5,249
     - 2,127
     - 4.4
   * - 10 to 15
     - not run
     - 1,654, 1,494, 1,416, 1,371, 969, 1,898
     - about 5 each

Spreading the cells halved the markers of every pass from the fourth on, but from the fifth pass each pass removed only
3 to 20% of what was left, and pass 15 doubled them. The router's report of
pass 9 (``route_drc.rpt-9.rpt``) shows what held: of its 2,127 markers, 1,779 are shorts on M3 and 147 spacing on M3,
and 1,930 of all 2,127 have VDD or VSS as one party. By pass 13, 1,229 of 1,371 did. The rest were 135 Rect Only
markers on M5 and a few on M6, on H-tree nets at double width.

The supply markers sit on the M9 straps' columns. Their x positions bunch at 11 to 15 um, 23 to 25, 31 to 36, 51 to 56
and so on, the edges of the 1.6 um VDD and VSS straps. ``flow/pdn.tcl`` joins every M2 rail to every M9 strap that
crosses it by a via stack, and pdngen filled the crossing with a stack 14 cuts wide, so that each strap stood on a
column of 1.5 um pads on M3 to M7, one at every rail, about 44 M3 tracks wide. The router had to thread the cells' M3
pins between those pads. A count of the first grid's vias from the database::

  4817 VIA23_1_14_114_114 1.51x0.028      (M2 to M3, under the 1.6 um straps)
  3008 VIA23_1_7_114_114  0.724x0.034     (under the 0.8 um channel straps; M3 to M4 shown)

The fix is in the grid, not in the router: ``add_pdn_connect -max_columns`` now limits each stack from a rail to a
strap to two cuts (``rail_stack_cuts 2`` in flow/config.tcl), which leaves pads of 0.14 to 0.17 um::

  7825 VIA23_1_2_114_114 0.142x0.028
  7825 VIA34_1_2_114_114 0.154x0.034
  7825 VIA45_1_2_114_114 0.16x0.046

Two cuts are expected to carry a rail's current: a row's rail between two straps feeds about 22 um of cells, an
estimated few microamperes. The static drop is judged by ``signoff run`` (``ir``) on the finished layout.

The same placement and clock tree were rebuilt on the new grid (place-5c, with the scripts of this commit): placement
and tree gave the same slack as place-5b (-28.7 ps after placement, -34.6 ps at SS and +9.4 ps at FF after the tree),
global routing again overflowed in 4 gcells, and setup after its repair ended at -12.9 ps on 6 clock-gate clone
enables (place-5b: -67.4 ps on one endpoint). route-5 routes that database.
