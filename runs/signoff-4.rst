signoff-4: make signoff on route-9
==================================

signoff-4 is ``make signoff`` (commit ``bcfca8e``'s Makefile, the flow of ``33188b7``) on route-9
(runs/route-9.rst). The base's stages were already built, except the swap and finishing stages, which the run made.
The base's sign-off and both ECOs then ran side by side (``make -j 3``). The base's sign-off took 42 minutes.

The base
--------

::

  SIGNOFF FAIL mmu (not signed off): 25 passed; failed: slack, electrical; open: routing, drc; not applicable:
  frozen, antenna, rebuilt, levels, faults

slack and electrical failed only because their pending rows had nothing left under them (``fail pending/setup/*:
nothing fails under the pending row mmu:slack:setup/*: remove the row``). Both rows were removed after the run, so
the base stands open in routing and drc alone. Every own check of the project passed on the same database.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-3 (route-8)
     - signoff-4 (route-9)
   * - slack
     - setup -21.4 ps, 12 endpoints; hold +10.4 ps
     - setup +5.1 ps at SS; hold +6.3 ps at FF, in both modes
   * - electrical
     - 1 slew pin
     - pass
   * - lvs
     - one short between two nets that the ECO stage routed again
     - pass, no short and no open
   * - routing
     - 393 markers
     - 129 markers, every one on a net that the ECO stage routed again (corner spacing 86, end-of-line keep-out 33
       and spacing 8, metal spacing 2)
   * - drc, rules beyond a stock block's
     - 223 in 7 rules, 119 of them in the power grid
     - 37 in 3 rules (M2.S.6 10, M3.S.6 23, M4.S.2 4), at the ECO stage's nets; none in the grid
   * - ir
     - 1.56% on VDD, 1.55% on VSS
     - 1.56% on VDD (10.9 mV at bank 1's way 1), 1.55% on VSS
   * - power, clock slew
     - 89.3 mW, 57.1 ps
     - 89.3 mW (66.8 mW in the macros), 56.2 ps at TT
   * - the other 21 checks
     - pass
     - pass; rtl rests 190 of 48,810 compare points on random cycles, as before; the mutants' two known survivors

The project's own checks on route-9: clock report 299.7 ps insertion and 77.3 ps skew at SS (217.3 ps and 61.0 ps at
FF), SLVT share 6.9%, floorplan check 24 of 24, scan shift through all 16 chains (1,082 shifts), four-state reset
simulation with no unknown control output; each broken case failed as it must.

The functional ECOs
-------------------

In signoff-4's ``make -j 3`` the real-time priority's router was killed for want of memory while the base's and the
stage-2 kill's sign-offs ran beside it (``Out of memory: Killed process ... (openroad.bin)``, 13.1 GB). Its flow was
run again alone. The stage-2 kill's first layout had 46 slew pins up to 946 ps and 66 fF on its own new nets (the
executing-invalidate term from a NOR2x1 to all eight walkers, the VMID compares from AND4x1 and each keep term from a
NAND4 to the bank's fill register), so its edit got a BUFx12f, AND4x2 and eight BUFx4f (``8ce39fc``) and its layout
was made again. Both ECOs were then signed off by ``signoff run signoff/mmu_NAME.toml --record`` and their own
checks, one after the other; their pending rows were written while those runs went on, so the drc rows that the
runs did not yet see turned their open drc into a failure.

.. list-table::
   :header-rows: 1

   * - check
     - stage-2 kill
     - real-time priority
   * - cells added or moved (limit 300)
     - 138
     - 249 (41 flops)
   * - threshold swaps on the extracted wires
     - 3
     - 18
   * - slack
     - setup +5.1 ps (the base's path), hold met; the setup row had nothing left under it
     - setup -4.8 ps, 6 endpoints, on the base's miss path from bank 1 to the dispatcher (+5.1 ps on the base); hold
       met
   * - electrical
     - 2 pins, walker 7's VMID compare to its kill and keep gates (333.7 ps)
     - 2 pins on the edit's select clear net (369.7 ps)
   * - equiv
     - 2 of 15,256 bank registers undecided (``hit_attr``), none differs
     - 6 of 15,297 undecided (``hit_attr``), none differs
   * - routing
     - 470 markers on the nets routed again
     - 510 markers on the nets routed again
   * - drc beyond a stock block's
     - 145 in M2.S.6, M3.S.6 and M4.S.2
     - 124 in the same rules
   * - lvs, frozen, bench, gate-level bench, rtl, crossings, grid, ir, power, clocks, the rest
     - pass
     - pass
   * - own checks: count, scan shift, clock report, SLVT share, four-state reset
     - pass: 138 cells; 16 chains after 1,082 shifts; 300.2 ps and 77.9 ps at SS; 6.9%; no unknown output
     - pass: 249 cells; 16 chains after 1,106 shifts; 300.1 ps and 76.7 ps at SS; 6.9%; no unknown output

On route-8 with the swap stage, before route-9, the real-time priority reached +9.1 ps (runs/route-9.rst). On route-9
the base's miss path has only 5.1 ps, and the edit takes about 10 ps of it: its launch clock at bank 1 arrives 3.7 ps
later and its 134 ps wire is slower beside the edit's new nets. The swap stage could not recover it, since the path
is SLVT already.
