ir-2: static drop at the macros on route-6, and the grid over the macro row
===========================================================================

Sign-off on route-6 (the copy with the scan enable cells renamed, run record route-6) measured 5.10% static drop on
VDD, 35.7 mV at the upper walk-cache macro, and 2.62% on VSS, 18.4 mV at bank 1's way 2, at 88.9 mW and 0.7 V,
against 2%. This run splits that drop by grid part, finds why the macros lose it, changes ``flow/pdn.tcl`` and judges
the new grid with sign-off's ir check on route-6's routed database with its grid rebuilt.

Split of route-6's drop
-----------------------

``scripts/ir_split.py`` now tells the stacks down to a macro's bars from the rail stacks (by the lowest metal of each
via column), counts as feed only the M9 under a bump pad of the die's bump grid (``--die``), and splits and traces
any point (``--node``, ``--trace``). With one feed point a pad (signoff-1) the old rule, a 20 um square around each
source, was the pad. With sources every 2 um along each strap under a pad it took in 10 um of strap beyond the pad,
17.6 of the 35.7 mV at the walk cache. The network was written by ``write_pg_spice`` from sign-off's own
``ir/NET.tcl`` of route-6 in the build folder, and is not kept::

  python3 scripts/ir_split.py --macro '*macro.macro' --die 402.192 209.52 --trace --node M4 336.68 85.968 \
    .../so/ir VDD VDD.sp

All figures in mV at sign-off's 0.7 V:

.. list-table::
   :header-rows: 1

   * - place
     - feed
     - M9
     - V8
     - M8
     - rail stacks
     - rails
     - macro stacks
     - macro bars
     - total
   * - VDD, worst node (upper walk-cache macro, M4 at 336.68, 105.17 um)
     - 0.02
     - 28.66
     - 0.31
     - 0.00
     - 0.64
     - 0.91
     - 3.15
     - 1.99
     - 35.68
   * - VDD, at sign-off's point (336.68, 85.97 um)
     - 0.02
     - 33.26
     - 0.09
     - 0.00
     - 0.64
     - 0.91
     - 0.47
     - 0.30
     - 35.68
   * - VDD, worst cell pin (fill at 397.71, 167.67 um)
     - 0.00
     - 0.29
     - 0.22
     - 0.94
     - 2.81
     - 13.75
     - 0.00
     - 0.00
     - 18.00
   * - VDD, mean of cell pins
     - 0.00
     - 0.62
     - 0.03
     - 0.54
     - 0.28
     - 0.59
     - 0.00
     - 0.00
     - 2.07
   * - VSS, worst node (bank 1 way 2, M4 at 134.18, 67.92 um)
     - 0.00
     - 2.87
     - 1.09
     - 0.91
     - 0.00
     - 0.00
     - 12.21
     - 1.28
     - 18.36
   * - VSS, at sign-off's point (134.18, 106.32 um)
     - 0.02
     - 16.43
     - 0.07
     - 1.64
     - 0.00
     - 0.00
     - 0.06
     - 0.13
     - 18.35
   * - VSS, worst cell pin (fill at 126.88, 150.12 um)
     - 0.21
     - 0.00
     - 0.31
     - 6.90
     - 0.70
     - 4.18
     - 0.00
     - 0.00
     - 12.30
   * - VSS, mean of cell pins
     - 0.00
     - 0.75
     - 0.03
     - 0.50
     - 0.25
     - 0.51
     - 0.00
     - 0.00
     - 2.06

The network matched every cell pin of the voltage files within 0.002 mV. Given a bump grid 15 um off (a die 30 um
too wide, ``tests/cases/ir_split_wrong_die.sh``), the split failed as it must::

  ir_split: source M9 at 48.385 45.360 lies under no pad of the bump grid (nearest at 66.096 54.760)
  IR SPLIT FAIL

and the network with doubled M9 resistance (``tests/cases/ir_split_scaled_m9.sh``) still fails, 5.72 mV off.

Cause
-----

The macros draw three quarters of the current. Sign-off adds the power that its limits give each macro (1.5 and 0.8
mW) to what the macro's Liberty gives at the workload (2.29 and 2.30 mW), so a TLB macro draws 3.79 mW and a
walk-cache macro 3.10 mW: 66.8 of the block's 88.9 mW, where the grid's budget had taken 25.6 mW of macros and 64.3
mW of cells. The walk cache's two macros, stacked in one 16.7 um column, draw 8.9 mA at 0.7 V.

The macro row has no M8, so that current runs on the M9 straps over each macro, from the M8 mesh at the row's edges
84 um apart and from the pads over its middle, one of each net every 100 um. The macros' supply pins are horizontal
M4 bars 0.096 um high across the whole macro, VSS every 0.768 um and VDD between (55 VDD bars on a walk-cache macro,
110 on a TLB macro). Each M9 strap of a net that crosses a macro reaches every bar of that net through a stack of 4
cuts on V4, V6, V7 and V8 and one on V5, 20.4 ohm. Over each macro lay one rail strap (1.6 um) and one feed strap
(1.2 um) of each net, 2.8 um of M9.

VDD at the walk cache is far worse than VSS because of where its straps and pads lie. Its VDD straps are at x =
331.885 and 339.235 um. The nearest VDD pads, at (351.1, 54.8) and (351.1, 154.8) um, land on straps from 345.8 um
east, which miss the macro's edge at 345.04 um by 0.15 um, and the VDD pads over the row's middle are 35 and 65 um
away. VSS has a third strap over the walk cache, at 343.385 um, and the VSS pad at (351.1, 104.8) um lands on it: VSS
there drops 7.3 mV.

Sign-off's solver makes it worse. In its network each M9 strap over the macro row is two pieces in parallel: the chain
of nodes on which the macro stacks land, joined to the rest of the strap only at the row's north edge, and a single
resistor across the row (21.5 ohm for a 1.6 um strap) with no node between its ends. Along the strap at 339.235 um::

  M9 339.235 63.911  drop  1.414 mV
  M9 339.235 64.711  drop 35.491 mV    (no segment between the two)

So in sign-off's model the walk cache hangs from the north end of 85 um of strap, and 28.7 of its 35.7 mV are lost in
M9. The strap itself is one shape from 4.3 to 205.2 um. VSS at bank 1's way 2 is the same case: the strap at 126.985
um is fed from the north, and 0.61 mA reaches its south end from the strap at 133.535 um through the macro's lowest
bar and one four-cut stack, which loses 12.2 mV.

The worst cell pins (18.0 mV on VDD) lie at the core's east edge, 13.75 mV of it in the rails: the last VDD rail strap
is at 379.7 um, the next one falls outside the core, and the rails up to the edge at 397.9 um are fed from one end.

Fix
---

``flow/pdn.tcl`` and the power grid settings of ``flow/config.tcl``:

- Each macro gets M8 straps of its own, 0.48 um wide on every third bar of a net (VDD and VSS 1.152 um apart, 0.10 um
  clear of the other net's stacks), joined to every M9 strap over the macro and never to the bars. They tie the
  straps over a macro together every 2.3 um, and in sign-off's network they join the chain of each strap to the rest
  along the whole row. They end at the macro's edges, since across a channel they would have to clear the channel
  straps' rail stacks, which lie on the rows' grid.
- Rail straps 2.2 um wide, 1.0 um apart (from 1.6 and 1.6), and feed straps 1.24 um wide, 1.0 um apart within a pair
  (from 1.2 and 1.2), which gives 3.44 um of M9 of each net over each macro. Both feed pairs of a gap come from one
  ``add_pdn_stripe``, 2.26 um apart and 2.8 um from the rail straps, because pdngen dropped a strap 1.96 um from a
  strap of another command in one trial (before, at 1.6 and 1.8 um). The westmost pair just fits in the core. A pair
  that would cover only the ends of a macro's bars is left out (none on this floorplan).
- The feed straps of the gaps within a strap pitch of either end of the core or of the macro row are joined to the
  rails too. These are the pairs at x = 6.08, 324.34, 330.08, 344.59, 350.33, 385.09 and 390.83 um, of which the
  two at 324.34 and 330.08 um lie over macros and gain no stack.
- A macro's M8 straps, which pdngen ends at the outermost M9 straps of their net over the macro, run on to an M9
  strap of their net that stands within 1.5 um beyond the macro's edge, where nothing of the other net lies on M8
  between. On this floorplan that joins the walk cache's VDD straps to the VDD feed strap 0.05 um east of it, which
  the VDD pads at (351.1, 54.8) and (351.1, 154.8) um feed directly (36 straps run on).

``make power-sources`` on the rebuilt grid wrote 432 VDD and 410 VSS feed points; 35 of the 45 pads land on two or
three straps of their net.

Trial on route-6's database
---------------------------

A copy of route-6's ``6_final.odb`` lost its special wiring on VDD and VSS and their block pins (``strip.tcl`` in the
build folder) and was given to ``flow/pdn.tcl`` as ``1_floorplan.odb``, with ``flow/bumps.tcl`` after it. The signal
wires stayed. With the committed grid of route-6 the same steps gave back sign-off's figures exactly (5.10% and 2.62%,
437 and 418 feed points), through sign-off's own ``ir/NET.tcl`` pointed at the rebuilt database. Variants were judged
that way (OpenROAD, 1 thread a net), and the last one by sign-off itself::

  signoff run signoff/mmu.toml --only ir --out .../so-ir -j 2 -D layout=.../so-layout

.. list-table::
   :header-rows: 1

   * - grid
     - VDD, worst
     - VSS, worst
     - judged by
   * - route-6 as built
     - 35.7 mV (5.10%), walk cache
     - 18.4 mV (2.62%), bank 1 way 2
     - sign-off (run record route-6)
   * - route-6's grid, rebuilt
     - 35.7 mV (5.10%), walk cache
     - 18.4 mV (2.62%), bank 1 way 2
     - sign-off's script
   * - macro M8 straps only, 0.24 um off the bars (pdngen then dropped the stacks on the bars beneath)
     - 18.6 mV (2.65%), walk cache
     - 14.0 mV (2.00%), bank 1 way 2
     - sign-off's script
   * - wider straps and end joins, a feed pair next to the walk cache left out
     - 14.9 mV (2.13%), walk cache
     - 15.0 mV (2.14%), walk cache
     - sign-off's script
   * - this grid without the M8 straps run on (commit 15742b0)
     - 13.6 mV (1.94%), walk cache
     - 10.8 mV (1.55%), bank 1 way 2
     - sign-off, ``--only ir``
   * - this grid
     - 10.9 mV (1.56%), bank 1 way 1
     - 10.8 mV (1.55%), bank 1 way 2
     - sign-off, ``--only ir``

A trial that also joined the bars to the macro M8 straps by one stack in the middle of each bar (``add_pdn_connect
-layers {M4 M8} -max_columns 4``) got vias whose M6 and M7 pads span the whole bar (``via7_8_16624_96_1_4``), which
close M6 and M7 over the macro, and was dropped.

The sign-off run (973 s for ir, inputs rebuilt from the layout folder) passed both drop items. Its only miss is the
pending row of route-6's drop, under which nothing fails any more::

  drop/VDD: 1.5584 % (at most 2), 10.9 mV at bank[1].tlb_bank.way[1].macro.macro (117.44, 106.704)
  drop/VSS: 1.5469 % (at most 2), 10.8 mV at bank[1].tlb_bank.way[2].macro.macro (134.18, 106.704)
  fail pending/*: nothing fails under the pending row mmu:ir:*: remove the row

Split of that run by ``scripts/ir_split.py``, in mV at 0.7 V (network within 0.002 mV of every cell pin):

.. list-table::
   :header-rows: 1

   * - place
     - feed
     - M9
     - V8
     - M8
     - rail stacks
     - rails
     - macro stacks
     - macro bars
     - total
   * - VDD, worst node (bank 1 way 1, M4 at 117.44, 119.76 um)
     - 0.01
     - 9.33
     - 0.06
     - 0.99
     - 0.00
     - 0.00
     - 0.38
     - 0.14
     - 10.91
   * - VDD, upper walk-cache macro (336.68, 85.20 um)
     - 0.00
     - 2.90
     - 0.21
     - 1.08
     - 0.00
     - 0.00
     - 1.39
     - 0.77
     - 6.35
   * - VDD, worst cell pin (fill at 289.28, 169.29 um)
     - 0.00
     - 0.67
     - 0.09
     - 1.42
     - 0.88
     - 5.33
     - 0.00
     - 0.00
     - 8.39
   * - VDD, mean of cell pins
     - 0.00
     - 0.62
     - 0.03
     - 0.47
     - 0.22
     - 0.49
     - 0.00
     - 0.00
     - 1.83
   * - VSS, worst node (bank 1 way 2, M4 at 134.18, 146.26 um)
     - 0.02
     - 6.16
     - 0.27
     - 1.06
     - 0.00
     - 0.00
     - 2.37
     - 0.94
     - 10.83
   * - VSS, upper walk-cache macro (336.68, 85.58 um)
     - 0.00
     - 0.85
     - 0.22
     - 1.84
     - 0.00
     - 0.00
     - 0.95
     - 0.36
     - 4.23
   * - VSS, worst cell pin (fill at 126.88, 150.12 um)
     - 0.00
     - 4.30
     - 0.05
     - 2.08
     - 0.49
     - 1.67
     - 0.00
     - 0.00
     - 8.60
   * - VSS, mean of cell pins
     - 0.00
     - 0.71
     - 0.03
     - 0.44
     - 0.22
     - 0.49
     - 0.00
     - 0.00
     - 1.88

The worst points are now the TLB macros in the middle of the row, 9.3 mV of it on the M9 straps over them. The
walk cache drops 6.4 mV on VDD and 4.2 mV on VSS.

The database of that run had each run-on M8 strap of the walk cache twice, as exact copies, because both walk-cache
macros took the straps of the other as their own (fixed in ``7147e58``, 36 straps run on instead of 74). Sign-off's
script on the corrected grid gave the same worst points (1.56% and 1.55%) and 6.39 mV instead of 6.35 mV on VDD at
the walk cache. Sign-off itself was not run again on it.

Not checked
-----------

- DRC and LVS of the rebuilt grid. The trial keeps route-6's signal wires, which were routed around the old grid: the
  new rail stacks under the joined feed straps (M3 to M7 pads at x = 5 to 8, 343 to 352 and 384 to 392 um) and the
  moved macro stacks cross them untested, and the layout folder's GDS is route-6's, which the ir check does not read.
- Routing with the new grid: the flow has not been run through placement and detailed routing with it.
- Sign-off judges its 2% at 0.7 V. At the specification's 0.63 V the same power draws 11% more current, which puts
  the worst points at about 12.1 mV on VDD and 12.0 mV on VSS, 0.5 mV inside the limit of 12.6 mV. That is scaled,
  not run.
- Sign-off's solver joined the part of each M9 strap over the macro row to the rest of the strap at one end only.
  With the macro M8 straps, nodes land on every strap all along the row, but how the solver models wide straps was
  not looked into further. Its network also counts some strap lengths twice in parallel (the long resistor beside
  the chain), which reads low.
