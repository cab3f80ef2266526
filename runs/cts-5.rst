cts-5: a balanced tree, a trunk rule the deck accepts, buffered clone enables
==============================================================================

cts-5 ran ``flow/cts.tcl`` of this commit on place-6's placed database (the ``3_place.odb`` that signoff-1's own
checks describe), pinned to two cores, and judged the tree with the project's clock report
(``scripts/clock_report.tcl``, one corner a session, the commands of ``make clock-report``) on placement estimates.
The whole block was not routed. The "before" column is place-6's own tree stage, on the same placement, read by the
same report.

Cause
-----

The report of place-6's tree put its latest register 437.0 ps after the edge at SS, and the earliest 128.7 ps before
that. A breakdown of every leaf driver's input, output and register arrival showed that most of the spread was in
the trunk, not below it: the taps' outputs spread over about 90 ps, the leaf stage added 18 to 58 ps, and the wire
behind a leaf driver at most 7 ps (a session with SS and FF loaded, each pin's SS late and FF early arrival
averaged). Sizing alone did not move the latest registers (``port[7].miss_port.slot_data``). In the sized SLVT tree
they hung on one chain::

  410.9 port[7].miss_port.slot_data[6][16]$_DFFE_PP_/CLK <= port\[7\].miss_port.queue_gate.gate_clone645(ICGx5,342,61,410.5,n10)
    htree_4_102(BUFx24,377,68,328.2,n27) htree_3_25(BUFx16f,308,80,266.0,n4) htree_2_6(BUFx16f,359,55,218.9,n4) ...

(instance, cell, x and y in um, late arrival at SS in ps, loads). The level-3 node fell in the macro row and moved to
the channel at x = 308 um. Its tap fell there too and moved to the strip east of the walk cache, at x = 377 um,
35 um from the 27 leaf drivers that its nominal place had given it, and its stage took 62 ps (late arrival at
SS), where the others take 20 to 40. Taps carried from one to 38 leaf drivers, all as BUFx16f, and leaf drivers from
one to 20 registers.

Fix
---

- Tree cells in SLVT: trunk BUFx16f, leaf buffers, gate clones and macro buffers.
- A tap with more than 20 leaf drivers is split: a second buffer on the same level-3 net takes half of them (23 taps).
- Once the leaves are attached, each tap and then each level-3 buffer is placed at the centroid of its loads.
- The taps, then the leaf drivers, are sized one step at a time over 10 rounds towards the median of their latest
  register arrival at SS. A step down is taken back if it leaves the output slew over 75 ps at SS.
- The enable and test enable of each gate's clones are carried by a tree of BUFx4f with at most 12 pins on a net
  (264 buffers, one level), ahead of ``repair_design``.

The first whole run sized on the mean of the early and late arrivals, as the clock report does, but in the flow's
session the early arrival is FF's and the late one SS's. The sizing now reads the late arrival alone, which changed
nothing measurable. SLVT and sizing took the skew only from 128.7 to about 118 ps, and 16 rounds did no better than
10. The split and the move to the loads' centroid did the rest. Each step, read by the same report at SS (the later
trees were built without the repairs that follow, which leave the tree's cells alone):

.. list-table::
   :header-rows: 1

   * - tree
     - insertion (ps)
     - mean (ps)
     - skew (ps)
   * - place-6 (LVT, no sizing)
     - 437.0
     - 363.1
     - 128.7
   * - SLVT, sized 4 rounds on the mean of SS and FF (whole stage)
     - 380.6
     - 313.7
     - 120.2
   * - SLVT, sized 4 rounds on SS, slew to 60 ps (whole stage)
     - 380.6
     - 313.4
     - 120.2
   * - SLVT, sized 10 rounds on SS, slew to 75 ps
     - 380.5
     - 315.3
     - 117.3
   * - and heavy taps split
     - 369.1
     - 313.8
     - 105.9
   * - and taps and level-3 nodes at their loads (cts-5)
     - 333.6
     - 308.9
     - 68.2

The clock report on cts-5's ``4_cts.odb``::

  SS: 16415 clock pins, insertion 333.6 ps (mean 308.9), skew 68.2 ps
  ok    insertion 333.6 ps, limit 350, aim 300
  ok    skew 68.2 ps, limit 80, aim 60
  FF: 16415 clock pins, insertion 241.4 ps (mean 222.2), skew 51.5 ps

Arrivals at SS, mean of early and late, from a session with only SS loaded::

  root 26.7   center 82.7   level 1 127.8 .. 141.4   level 2 190.7 .. 205.3   level 3 224.1 .. 244.5
  taps 246.6 .. 285.8   leaf buffers 268.6 .. 316.9   macro buffers 296.8 .. 317.6   gate clones 265.4 .. 329.4

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (placement estimates)
     - place-6
     - cts-5
   * - insertion at SS, latest clock pin (ps)
     - 437.0
     - 333.6
   * - skew at SS (ps)
     - 128.7
     - 68.2
   * - insertion and skew at FF (ps)
     - 310.5 and 103.7
     - 241.4 and 51.5
   * - farthest clock pin from the mean, SS / FF (ps)
     - 73.9 / 68.1
     - 43.5 / 32.3
   * - worst clock-pin slew, SS / TT (ps)
     - not measured
     - 75.5 / 51.4
   * - clone enable and test-enable pins over a limit, SS / TT
     - not counted (signoff-1: 7,176 slew and 22 capacitance misses, extracted)
     - 1 / 0
   * - slowest clone fan-out, enable driver to clone pin, SS / TT (ps)
     - no fan-out tree
     - 173.0 / 133.9
   * - ``repair_design`` after the tree
     - 414 buffers in 93 nets
     - 186 buffers in 71 nets
   * - slew and capacitance violations left (``cts_clock.txt``)
     - 43
     - 50
   * - setup slack at SS, hold slack at FF (ps)
     - +0.3, +9.4
     - -40.5, +9.7
   * - hold buffers
     - 5,893
     - 4,912

The tree meets the limits of 350 and 80 ps on estimates and misses the aims of 300 and 60 ps. Every clock pin lies
within 43.5 ps of the mean at SS and 32.3 ps at FF, so every port register is inside sign-off's 62.5 ps on these
estimates (signoff-1 had 68.1 ps on extracted wires). The one clone pin over a limit is
``port[5].miss_port.queue_gate.gate_clone598/ENA``, at 320.14 ps of slew against 320 ps at SS. The other slew misses
are data pins that ``repair_design`` also left in place-6 (``bank[0].tlb_bank.request_packet[1]`` and the like).

Setup ends at -40.5 ps at SS, where place-6 ended at +0.3 ps. ``repair_timing`` reached +0.044 ps, and the loss
came with hold repair and the final legalization. The worst path is a clock-gate enable::

  Startpoint: ace_read.reset$_DFF_P_
  Endpoint: port[4].miss_port.queue_gate.gate_clone560
   335.14  335.14   clock network delay (propagated)
    89.26 1181.70 v _172701_/Y (OR3x2_ASAP7_75t_SL)
    93.44 1434.84 v port[4].miss_port.queue_gate.gate_clone560/ENA (ICGx2_ASAP7_75t_SL)
   242.38 1492.38   clock network delay (propagated)
           -40.50   slack (VIOLATED)

The reset register's fan-out reaches the port's queue gate across the block, and the clone is clocked at its tap,
93 ps before the launching register. Global routing repairs setup with 60 ps of margin, and that stage was not run.

Trunk rule at via landings
--------------------------

The trunk's rule is now the default width with double spacing on M4 to M7. The kit's design rules forbid an even
multiple of the minimum width on M5 to M7 (M5.W.3, M6.W.3, M7.W.3, the deck's markers on signoff-1) and want a via as
wide as the wire that it lands on, so double width cannot land a via cleanly.

A scratch database held one quarter of place-6's trunk, the 43 nets below ``htree_1_1`` (1 level-1, 2 level-2,
8 level-3 and 32 tap nets), with their 437 cells, the macros and the power grid. Every other net and cell was
removed. It was routed by ``global_route`` and ``detailed_route`` on one thread, once with each rule:

.. list-table::
   :header-rows: 1

   * - rule
     - router markers after each pass
     - kinds after the first pass
   * - double width on M5 to M7, double spacing on M4 to M7 (route-5)
     - 277 120 83 48 39 39 30 30 27 27 27 27, stopped in pass 13
     - 176 Rect Only on M5, 23 shorts on M5 and spacing, then only Rect Only on M5
   * - default width, double spacing on M4 to M7 (cts-5)
     - 30 0
     - spacing and cut spacing on M4 to M6 and 2 shorts, no Rect Only

The old rule reproduced route-5's markers on this quarter and the new one routed it clean in two passes. On its own
the trunk took M4 (1,041 um), M5 (1,467 um) and M6 (295 um) and no M7, since no other net pushed it up. The new rule's routed quarter
was streamed with the flow's GDS writer and clipped to a 100 x 100 um window (x = 200 to 300 um, y = 100 to
200 um). The kit's KLayout deck, whole, ran over 20 minutes on one M3 rule of the flat window and was stopped. Its
rules for M4 to M7 and V4 to V6 alone, run on the same window, gave 6 markers and none of the trunk's old rules
(M5.W.3, M5.AUX.3, M6.W.3, M7.W.3)::

  V4.M5.AUX.2  2  in VIA_VIA45_1_4_114_114 (the grid's macro stacks)
  V5.M6.AUX.2  2  in VIA_via5_6_24_32_1_1_114_114 (grid) and VIA_VIA56 (the kit's default V5 via)
  V6.M7.AUX.2  2  in VIA_via6_7_1600_96_1_4_114_114 (grid)

Each lies inside a via cell, the same in every block that uses it, and none of them was among signoff-1's rules
beyond a stock block's. The old rule's routing was stopped before it wrote a layout, so the deck was not run on it.

Not done
--------

- The kit's whole KLayout deck was not completed on the window, only its M4 to V6 rules.
- The whole block was not routed, so there is no clock report on extracted wires for cts-5. The quarter's routed
  trunk was extracted but carries no neighbours, so its capacitance is not that of the block, and no timing was read
  on it.
- Clone pins were counted over a limit at SS and TT only. FF is inside ``cts_clock.txt``'s 50, which counts both
  loaded corners, and was not split out.
- Setup at SS (-40.5 ps) is left to the global-route stage's repair.
- The 8-walker netlist was not run. The specification's figures for it are derived from these.
