route-12: the base with spare cells, from a clean checkout
==========================================================

route-12 was meant as the run of release 1.1: one ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
``23380a4``, with a build folder that held the synthesized netlist, floorplan and power grid of release-1 (their
inputs are unchanged, and their content stamps matched) and the placement, clock tree and global routes of the same
scripts. It rebuilt the placement, because the spare tie nets were renamed in that commit, and every stage after it.
Eight threads, 12 for detailed routing. The base reached GDS in 2 h 3 min (19:04 to 21:07 UTC) while other jobs ran
beside it. The base misses setup at SS by 17.1 ps after the ECO stage, so it is not signed off, and release 1.1 was
not made.

route-11, the run before it (``a1dc291``, placement of place-11), stopped after detailed routing on the route stage's
check that no name in the constraints or parasitics goes unmatched::

  [WARNING STA-1652] build/flow/5_route.spef line 1780131, pin spare_73_tie:61 not found.
  flow: route: an SDC name matches nothing

Each group's tie cell and tie net were both named ``spare_GG_tie``, and ``read_spef`` took the net's nodes for pins
of the cell, as it did with the scan-enable buffers of route-6. Sign-off's own netlist reader stops on the same
names (Yosys: "Cannot add cell ``\spare_00_tie`` because a signal with the same name was already created"). The tie
nets are now ``spare_GG_low``.

The flow
--------

.. list-table::
   :header-rows: 1

   * - stage
     - route-12
     - release-1
   * - placement
     - setup -28.1 ps, TNS -832.2 ps, 102,348 cells of which 1,806 spares and ties (place-11's figures exactly)
     - setup -12.7 ps, TNS -477.1 ps, 102,334 cells
   * - clock tree
     - setup -0.0 ps at SS, hold -5.4 ps at FF; taps balanced to 315.5 ps, leaves to 309.4 ps
     - setup +0.3 ps, hold +7.8 ps at FF
   * - global routing, repair and hold repair
     - setup +34.3 ps at SS, hold +7.4 ps at FF on global routes
     - setup +23.1 ps, hold +9.9 ps at FF
   * - detailed routing (0 violations)
     - setup -35.2 ps at SS, hold -3.5 ps at FF on its extraction
     - setup -28.1 ps, hold -1.8 ps
   * - ECO stage
     - 13 cells added or resized to another outline, 47 swapped in place, 26 nets routed again, 0 checker markers on
       routed nets; setup -17.1 ps at SS, hold +1.8 ps at FF
     - 32 cells, 14 swapped, 62 nets; setup +8.5 ps, hold +5.4 ps
   * - swap stage
     - 0 cells to swap; setup -17.1 ps
     - 0 cells to swap; setup +8.5 ps

``make global-route-overflow`` reran the global-route stage on route-12's clock tree with the router verbose, and its
slacks equal the flow's at every step (9 and 9 lines). Overflow is 0 on every layer after each global routing::

  Total         10218179       2674775           26.18%             0 /  0 /  0
  Total         10218179       2678180           26.21%             0 /  0 /  0
  Total         10218312        108141            1.06%             0 /  0 /  0

Setup fell by 69.5 ps from global routes to the extraction of detailed routing, against 51.2 ps on release-1 and the
45 ps margin that the global-route stage repairs to. The ECO stage repairs setup only by threshold swaps and sizing
(flow/eco.tcl), and it reached -29.4 ps on the extracted wires before routing and -17.1 ps after.

The failing paths run from a bank's hit register to the dispatcher's miss buffer, across the die from the macro row
to the south band. The worst, from ``logs/eco.log``'s session (``reports/eco_paths.txt``)::

  Startpoint: bank[3].tlb_bank.hit_port[0]$_DFF_P_
  Endpoint: dispatch.entry[30][54]$_DFFE_PP_
   275.75  275.75   clock network delay (propagated)
   142.16  680.05 v load_slew51303/Y (BUFx12f_ASAP7_75t_SL)
   138.39 1043.76 ^ wire58177/Y (BUFx16f_ASAP7_75t_SL)
   218.77 1468.77   clock network delay (propagated)
           -17.12   slack (VIOLATED)

Every cell on it is SLVT already, so neither the ECO stage's swaps nor the swap stage can help. Two wire segments take
142 and 138 ps, and the capture clock arrives 57 ps before the launch clock. The same family limited route-8 and
route-9, and had more slack than the worst path on route-10. Global placement comes before the spares and is
release-1's, but the legalization around the spares, the spare flops in the clock tree's leaf clusters and every
repair after them differ, and this family lost its margin.

Sign-off of the base
--------------------

``signoff run signoff/mmu.toml --release`` on the base took about 39 minutes beside the ECO flows::

  FAIL  slack        35 of 36 items passed, 556 s
          fail setup/func/SS: -0.017115 ns (at least 0), bank[3].tlb_bank.hit_port[0]$_DFF_P_/QN to
          dispatch.entry[30][54]$_DFFE_PP_/D; 7 of 33744 endpoints miss, by 0.05538 ns in all
  FAIL  record       15 of 16 items passed, 0 s
          fail setup_slack_ns: -0.017115, recorded as 0.008454 (within 0.025)
  SIGNOFF FAIL mmu (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults

Every other check passed, among them equivalence, the RTL match, gate-level simulation, structure, routing, DRC, LVS,
the grid, IR drop and power. The spares add no unread input, constant output or undriven net to the structure check,
and the equivalence check proves every register with the spare flops in the chains. Before the run, the structure,
equivalence, crossings, RTL and gate-level checks had passed on route-11's routed database with its tie nets renamed
(``signoff run --only`` into a folder of its own), which was the first look at the spares in those checks.

.. list-table:: Cost of the spares, against release-1's sign-off (signoff-5 figures)
   :header-rows: 1

   * - figure
     - release-1
     - route-12
   * - placed cells (taps and fill aside)
     - 113,519
     - 115,198
   * - cell area
     - 17,159 um2
     - 17,411 um2
   * - leakage power, total power on the workload, clock power
     - 2.637, 89.27, 9.34 mW
     - 2.638, 89.51, 9.48 mW
   * - setup at SS, hold at FF
     - +8.5 ps, +6.3 ps
     - -17.1 ps, +5.1 ps
   * - clock insertion and skew at SS (``make clock-report``)
     - 299.4 ps, 77.0 ps
     - 292.4 ps, 74.7 ps
   * - SLVT share (``make vt-share``)
     - 6.9%
     - 6.8% (7,796 of 114,931 cells)
   * - static IR drop, worst net
     - 1.555%
     - 1.556%
   * - router violations, DRC
     - 0, 0
     - 0, 0

The project's own checks of the base passed but one: ``make vt-share-broken`` stopped in its broken-case generator,
because the spare cells' do-not-touch mark bars the swap to SLVT (``ODB-0368``). The generator now clears the mark
first, and the case fails the SLVT-only copy as it must (commit ``e9cf724``). The floorplan and spare check passed 28
of 28 on the release build's placement, both broken copies failing. The scan shift passed through all 16 chains
(15 of 970 flops and one of 964, 1,098 shifts, the spare flops included), the four-state reset simulation passed
(20 control outputs over 902 edges), and their broken cases failed as they must. ``make signoff`` ended the base
with::

  signoff: base not signed off, failed: signoff vt-share-broken

The ECO flows ran on the failing base beside the sign-off. Their sign-off had not started when this record was
written, and the run was stopped. The stage-2
kill added 155 cells but left 4 of the router checker's markers on routed nets (none on release-1), and the real-time
priority's new logic missed its 45 ps margin by 50.3 ps before routing. Both follow a base that is not closed and are
to be rebuilt once it is.
