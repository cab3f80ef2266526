signoff-2: whole sign-off of the frozen RTL
===========================================

signoff-2 is ``signoff run signoff/mmu.toml --record -j 10`` (signoff 1.6d) on route-7's finished database
(runs/route-7.rst): the frozen RTL of ``531ae77`` through the flow of ``ce388b7``, ECO stage included. It took 56
minutes. The verdict::

  SIGNOFF FAIL mmu (not signed off): 20 passed; failed: structure, routing, power, drc, parasitics; open: ir,
  slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

power and parasitics failed only because their pending rows had nothing left under them. The project's own checks
were run beside it on the same database and all passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - signoff-1 (route-5)
     - signoff-2 (route-7)
   * - lock, size, design, bench, placement, coverage, equiv, grid, lvs, crossings, rtl, gatesim, mutants, corners,
       macros, exceptions, clocks, constrained, sdc, goals
     - pass, except lvs and clocks
     - pass; rtl rests 189 of 48,810 compare points (``hit_attr`` of the banks) on 20,000 random cycles, as its note
       says; mutants have the two known survivors
   * - structure
     - pass
     - fail: 17 constant outputs not listed, ``ace_arid[3]`` (eight walkers use IDs 0 to 7) and bits 38 and 37 of
       every response (zero in the response format); listed under ``[[allow]]`` with their reasons, and ``--only
       structure`` then passed (7 of 7)
   * - power
     - pass, 89.9 mW
     - pass, 89.0 mW
   * - parasitics
     - pass
     - pass
   * - slack, setup at SS
     - -191.9 ps, 826 endpoints
     - -5.9 ps, 9 of 33,460 endpoints (18.4 ps in all), from ``bank[3].tlb_bank.miss_valid`` to ``dispatch.entry[30]``
   * - slack, hold
     - -35.2 ps at FF
     - met at every corner and mode, worst +4.4 ps
   * - electrical
     - 7,176 slew and 22 capacitance misses
     - 27 pins over the 320 ps slew limit at SS, 6 at TT and 8 at FF (worst 407 ps at the input of the output buffer
       ``output43663``); capacitance, fanout and port buffers pass
   * - drc, rules beyond a stock block's
     - 1,969 markers in 9 rules
     - 52 markers in 3 rules on 173 of 861 windows: M2.S.6 (13) and M3.S.6 (33), corner-to-corner spacing, and M4.S.2
       (6)
   * - routing
     - 126 Rect Only, 2 spacing, one short
     - 173 markers: corner spacing on M2 (38), M3 (90), M4 (5) and M5 (1), end-of-line keep-out on M4 (21) and M5
       (3), end-of-line spacing on M4 (7), spacing on M4 (4, one of them the walk-cache pin of route-7)
   * - ir
     - 6.8% on VDD, 6.9% on VSS
     - 5.09% on VDD (35.7 mV at ``walk_cache.high_macro``), 2.62% on VSS (18.4 mV at bank 1's way 2)

Own checks on the same database::

  SS: 15274 clock pins, insertion 286.3 ps (mean 256.3), skew 72.1 ps
  FF: 15274 clock pins, insertion 205.7 ps (mean 182.2), skew 53.6 ps
  SLVT share 6.7% (limit 32%, aim 25%)
  24 passed, 0 failed, 0 open                     (make check-floorplan)
  scan: 16 of 16 chains pass after 1082 shifts    (make scan-sim)
  XSIM PASS                                       (make xsim)

and each of their broken cases failed as it must.

Routing and DRC after the ECO stage
-----------------------------------

route-7's own routing left one marker. Of the routing check's 169 markers, 168 name a net whose wire differs between
``5_route.odb`` and the ECO stage's ``5_2_eco.odb`` (every segment compared), and the other is the walk-cache pin. The
drc check's markers lie at the same places, up to 30 um from the cells that the stage added, along the nets that it
routed again. The ECO stage holds every other net as special wiring while the router runs, and the router keeps only plain
spacing to special wiring, not the corner and end-of-line rules of ASAP7's M2 to M5. eco-2's trial had no such check
after it. The stage is therefore the cause, and the database before it (route-7's ``5_route.odb``) has only the
walk-cache marker. The fix, in the ECO stage, is still to be made: the nets whose wires lie near the new routes must be
regular nets for the router, not special wiring.

Static drop
-----------

The drop is that of route-6, since the grid was the same. Its split and a new grid, judged by sign-off's ir on a copy
of route-6 rebuilt with it (1.56% on VDD and 1.55% on VSS), are in runs/ir-2.rst. That grid has not yet run through
placement and routing.
