ir-1: where signoff-1's static drop lies, and the grid derived from the budget
=============================================================================

signoff-1 (route-5's database) dropped 6.8% on VDD and 6.9% on VSS against the limit of 2%, with each bump modelled as
one feed point on one M9 strap. This run splits that drop by the part of the grid it is lost in, derives the grid of
MMU block specification, section "Power grid", from the budget, and feeds sign-off at the pads instead of points.

Split of signoff-1's drop
-------------------------

``scripts/ir_split.py`` reads sign-off's ``ir/NET.current.csv``, ``ir/NET.voltage.csv`` and ``ir/NET.tcl`` of
signoff-1, and the resistor network of the same database. The network was written by OpenROAD's ``write_pg_spice``
from sign-off's own ``ir/NET.tcl`` of that run with ``analyze_power_grid`` replaced, in the build folder, and is not
kept (it ends with an error in the sinks section, after every resistor). The CSVs give current magnitudes only, so the
script finds each node's drop as the least sum of I R from a source, which equals the drop along any downhill path.
Those drops matched every cell pin of the voltage files within 0.007 mV (VDD) and 0.008 mV (VSS), and the worst node
matched the analysis's own worst case (47.73 and 48.17 mV). The split follows, from each node, the uphill neighbour
that brings it the most current. The feed is the M9 inside a 20 um square around each feed point, which a pad would
short. All figures in mV at sign-off's 0.7 V::

  python3 scripts/ir_split.py --macro '*macro.macro' .../signoff/mmu/ir VDD VDD.sp

.. list-table::
   :header-rows: 1

   * - net, place
     - feed
     - M9
     - V8
     - M8
     - stacks
     - macro bars
     - rails
     - total
   * - VDD, worst node (walk cache, M4 at 336.7, 66.0 um)
     - 15.35
     - 19.95
     - 0.94
     - 4.42
     - 4.05
     - 3.02
     - 0.00
     - 47.73
   * - VDD, worst cell pin (fill at 329.6, 57.5 um)
     - 1.63
     - 0.00
     - 0.28
     - 0.00
     - 3.78
     - 0.00
     - 31.97
     - 37.67
   * - VDD, mean of cell pins
     - 6.55
     - 4.99
     - 0.21
     - 1.88
     - 1.41
     - 0.00
     - 4.88
     - 19.92
   * - VSS, worst node (walk cache, M4 at 336.7, 142.2 um)
     - 2.57
     - 33.21
     - 0.24
     - 0.03
     - 4.13
     - 0.36
     - 7.63
     - 48.17
   * - VSS, worst cell pin (fill at 335.8, 63.7 um)
     - 4.43
     - 0.00
     - 0.41
     - 0.00
     - 5.64
     - 0.00
     - 23.33
     - 33.81
   * - VSS, mean of cell pins
     - 3.90
     - 4.40
     - 0.25
     - 1.50
     - 1.39
     - 0.00
     - 4.19
     - 15.63

The feed points carried 2.57 to 12.03 mA on VDD and 2.81 to 9.21 mA on VSS, 128.4 mA in all. Given a copy of the
VDD network with every M9 resistor doubled (``tests/cases/ir_split_scaled_m9.sh``), the script failed as it must::

  VDD: largest difference from the voltage file 24.089 mV
  ir_split: the network's drops differ from the voltage file by up to 24.089 mV
  IR SPLIT FAIL

Cause
-----

Three quarters of the worst drop is on M9, in the first 10 um from the feed point and beyond: 35.3 of 47.7 mV on VDD
and 35.8 of 48.2 mV on VSS. A whole bump's current entered one 1.6 um strap at one point, and over the macro row,
where M8 stops, only the M9 straps carry it sideways. On average the mesh (feed, M9, V8, M8) is 68% of the drop on VDD
and the rails 25%. The grid of commit dd09210 is weaker still on M8 (0.36 um straps every 19.98 um against 1.6 um every
20 um): the relaxation below puts it at 48 mV with point feeds.

The worst cell pins are fill cells on rails just south of the walk cache, where 23 to 32 mV is lost in the rails
alone, far more than the budget's share for rails. Those rails were not looked into further here, and they are the
second place to look at in the first analysis of the new grid.

Fix
---

The grid is derived from 12.6 mV a net at 143 mA (MMU block specification, section "Power grid", which also gives the
split of the limit between the block and the SoC):

- each bump is a 20 um pad that lands on every M9 strap of its net under it; ``flow/bumps.tcl`` writes feed points at
  most 2 um apart along each such strap into the ``[power]`` table of ``signoff/mmu.toml`` (``make power-sources``,
  which ``make signoff`` now runs after the grid is built);
- M8 straps every 1.62 um for each net (every third rail pair) in place of every 19.98 um, still 0.36 um wide and
  centred on a rail of their net;
- two pairs of 1.2 um feed straps on M9 in each gap between rail strap pairs that holds no channel straps, joined to
  M8 and to the macro bars but not to the rails, so M1 to M7 get no new rail stack.

``flow/pdn.tcl`` was run on ``1_floorplan.odb`` of the current netlist (a copy, in this run's build folder). It built
24 feed straps and 122 M8 straps for each net, passed its own check that no M8 shape touches a strap of the other net
and ``check_power_grid`` on both nets. The rail stacks stayed at 7,825 (VDD) and 7,853 (VSS), as before. The feed
straps add stacks from the macros' M4 bars wherever they cross a macro: the four-cut macro stacks went from 1,854 to
3,708 on VDD and from 1,869 to 3,847 on VSS, about one more column for each net on each macro, on M5 to M7 over the
macros. Routing has not been run on them.

In trial placements pdngen dropped feed straps that stood 1.6 or 1.8 um from a strap of another ``add_pdn_stripe``,
and said nothing. ``flow/pdn.tcl`` now counts the feed straps and stops when one is missing. With the pairs moved
5.5 um from the middle of their gap, that check stopped the script as it must::

  Error: pdn_broken.tcl, 210 pdn: 12 VDD feed straps on M9, expected 24

``flow/bumps.tcl`` on that database wrote 423 VDD and 421 VSS feed points for 23 VDD and 22 VSS pads. Forty pads land on
two or three straps of their net. Five land on one: the three VDD pads at x = 106.7 um, over the 0.8 um strap of a
channel, and the two VSS pads at the east edge. ``signoff validate`` reads the configuration with the new table.

Before and after
----------------

sign-off's ir check could not judge the new grid: it needs the workload's power, which needs extracted parasitics, and
on an unrouted, filled database of the grid of commit dd09210 it stopped with "extraction found no routed net"
(``signoff run --only ir``, 389 s). The grid is therefore judged by a relaxation of two resistive sheets (M8 across,
M9 along, each R p / w) over the floorplan of ``3_place.odb``, with the cells' 102 mA and the macros' 40.6 mA at 0.63
V spread over their areas and the pads held at the supply. It is an estimate written for this run in the build folder,
not a project script. On signoff-1's grid it read 25% less than sign-off at the worst point and 20% more on average.

.. list-table::
   :header-rows: 1

   * - grid and feed
     - worst, mesh only
     - mean over cells, mesh only
     - from
   * - signoff-1 (M8 1.6 um every 20 um), one point a bump
     - 45.2 mV (40.7 at 0.7 V)
     - 15.1 mV (13.6 at 0.7 V)
     - sign-off, split above
   * - signoff-1, one point a bump
     - 33.9 mV
     - 18.4 mV
     - relaxation
   * - dd09210 (M8 0.36 um every 19.98 um), one point a bump
     - 48.4 mV
     - 28.6 mV
     - relaxation
   * - dd09210, 20 um pads
     - 19.9 mV
     - 6.1 mV
     - relaxation
   * - this grid, 20 um pads
     - 8.6 mV (macro row), 4.6 mV (rows of cells)
     - 2.1 mV
     - relaxation
   * - this grid, 16 um pads
     - 9.6 mV (macro row), 5.5 mV (rows of cells)
     - 2.7 mV
     - relaxation
   * - this grid with M8 across the macro row
     - 2.6 mV
     - 1.6 mV
     - relaxation, not built

With the specification's shares for rails (2.7 mV) and rail stacks (1.8 mV) the rows of cells come to 9.1 mV, and
the macro row to 11.6 mV with 3 mV for the macro stacks and bars. The macro row keeps less margin than the relaxation's
error, so the grid is not shown to meet 2% there until sign-off has run on a routed database.

Not run or open
---------------

- sign-off's ir check on the new grid: it needs a routed database; the flow has to be run through detailed routing
  and fill with this ``flow/pdn.tcl``, then ``make power-sources`` and ``signoff run``.
- drc and lvs on the new grid (M8 straps every 1.62 um, feed straps, added macro stacks).
- routing over the macros with the added macro stacks.
- the rails beside the walk cache that lose 23 to 32 mV in signoff-1.
- M8 across the macro row, which the relaxation puts at 2.6 mV, needs M8 straps that cross a macro without being
  joined to its bars.
