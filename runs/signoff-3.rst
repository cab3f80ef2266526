signoff-3: whole sign-off of route-8
====================================

signoff-3 is ``signoff run signoff/mmu.toml -j 8`` (signoff 1.6d, without ``--record``) on route-8's finished
database (runs/route-8.rst): the frozen RTL of ``531ae77`` through the flow of ``d580556`` with the ECO stage of
``5921152``, before the threshold-swap stage existed. It took 50 minutes beside other runs. The verdict::

  SIGNOFF FAIL mmu (not signed off): 24 passed; failed: routing, drc, lvs; open: slack, electrical; not
  applicable: frozen, antenna, rebuilt, levels, faults

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - signoff-2 (route-7)
     - signoff-3 (route-8)
   * - lock, size, structure, placement, design, bench, equiv, coverage, crossings, grid, gatesim, rtl, power,
       parasitics, mutants, corners, macros, exceptions, clocks, constrained, sdc, goals, record
     - pass, structure after its listing
     - pass; rtl rests 190 of 48,810 compare points (``hit_attr`` of the banks) on 20,000 random cycles; mutants
       have the two known survivors; power 89.3 mW, 66.8 mW of it in the macros; clock slew 57.1 ps at TT
   * - ir
     - 5.09% on VDD, 2.62% on VSS
     - pass: 1.56% on VDD (10.9 mV at bank 1's way 1), 1.55% on VSS (10.8 mV at bank 1's way 2)
   * - slack
     - setup -5.9 ps; hold met (+4.4 ps)
     - setup -21.4 ps at SS, 12 of 33,486 endpoints, ``bank[0].tlb_bank.hit_port[0]`` to ``dispatch.entry[30]``;
       hold met in both modes at every corner (+10.4 ps at FF)
   * - electrical
     - 27 pins over the slew limit
     - 1 pin (``clone64204/A``, 321.7 ps at SS)
   * - lvs
     - pass
     - fail: one short on M4 at (191.410, 53.676) between ``net52330`` and ``net67809``, two nets that the ECO stage
       routed again; the flow's checker had marked the pair (``reports/eco_check.rpt``)
   * - routing
     - 173 markers
     - 393 markers: corner spacing on M2 to M5 (287), end-of-line keep-out (81) and spacing (18) on M3 to M5, metal
       spacing (6) and the short, on the nets that the ECO stage routed again
   * - drc, rules beyond a stock block's
     - 52 markers in 3 rules
     - 223 markers in 7 rules on 173 of 861 windows: M2.S.6 (23), M3.S.6 (73), M4.S.2 (6) and M5.S.2 (2) at the ECO
       stage's nets, and V8.S.1-2 (68), V8.W.1 (44) and M8.L.1 (7) in the power grid

The grid's markers
------------------

The V8 and M8 markers lie in two places, both found by reading the grid's shapes at the markers in route-8's routed
database::

  VDD M8  340.035 74.208 346.33 74.688    walk cache's M8 strap run on to the feed strap
  VDD via via8_9_1240_480_4_11  345.09 74.208 346.33 74.688
  VDD M8  345.09 74.61 392.57 74.97       a strap of the east region on the same feed strap
  VDD via via8_9_1240_360_3_11  345.09 74.61 346.33 74.97

  VSS via via8_9_2200_189_1_19  152.385 205.02 154.585 205.208    array of a strap clipped by the core's top edge
  VSS via via8_9_2200_49_1_2    152.385 205.16 154.585 205.24     top rail's stack

At the walk cache's east edge, 22 of the macro's VDD straps were run on to the feed strap where a strap of the east
region, on its own 1.62 um pitch, already had an array: the two arrays overlap by up to 0.08 um. At the core's top
and bottom edges, pdngen drops the M8 straps that lie half outside the core but keeps their 51 arrays to M9, which
overlap the rails' stacks. flow/pdn.tcl (``e7147ac``) now removes such arrays and runs no macro strap on where a strap
array of its net stands within 0.06 um; the walk cache's VDD straps then reach M9 only through the straps over the
macro. The deck ran on a fifth of the windows, so route-7's sample may simply have missed both; signoff-2 found none.

What followed
-------------

The setup miss and the slew pin were taken by the threshold-swap stage (``flow/eco_swap.tcl``, ``592dff9``): on
route-8's ECO database and its extracted wires, seven swaps to SLVT gave +14.4 ps at SS, +10.4 ps hold at FF and no
slew or capacitance pin over. A second whole sign-off of that database was stopped after lvs, which found 12 opens:
the resizer's session had dropped the wires of the 12 nets on the swapped cells, although the timing it reported
still used the extracted wires::

  fail opens: 12 of 116864 nets open: _013311_ (_085618_/A on M1 at 140.113 58.086 um does not reach _103892_/A), ...

The swaps are now made again by the database alone in a session of its own (``flow/eco_swap_apply.tcl``,
``33188b7``), which fails if a wire is lost; on route-8 it left no net without its wire and gave the same +14.4 ps.
The applying session's wire check has not been seen to fail, since no bad input for it could be made. The routing,
DRC and LVS misses of the ECO stage's routing stay (runs/eco-4.rst); the
stage now changes fewer nets (``d3a9a28``). route-9 takes the grid's fix through the whole flow.
