Runs
====

One row for each flow run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates
and 35 ps of setup uncertainty, with ideal clocks before the clock tree. Hold is at the fast corner. Overflow is the
global router's, and DRC the detailed router's count.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - place-1
     - before c9c4579
     - placement
     - +54.6
     - 0
     - not run
     - not run
     - not run
     - 6,174
     - place-1.rst
   * - place-2
     - 4b8455f
     - placement
     - +105.9
     - 0
     - not run
     - not run
     - not run
     - 12,902 at floorplan
     - place-2.rst
   * - cts-1
     - 4b8455f, clock tree script of eb50d89
     - clock tree
     - -38.0
     - not recorded
     - +7.3 (FF), +12.4 (SS)
     - not run
     - not run
     - not recorded
     - cts-1.rst
   * - place-3 (CI gate ci-1)
     - 4e6346c
     - placement
     - +2.5
     - 0
     - not run
     - not run
     - not run
     - 14,285 at floorplan
     - place-3.rst
   * - place-4
     - d422ac4 (RTL and placement as 4e6346c)
     - placement
     - +2.5
     - 0
     - not run
     - not run
     - not run
     - 14,285 at floorplan
     - cts-4.rst
   * - cts-2
     - clock tree script of eb50d89 on place-4
     - clock tree
     - -0.1
     - not recorded
     - +9.6 (FF), +11.5 (SS)
     - not run
     - not run
     - +2.2% (12,056 hold buffers)
     - cts-4.rst
   * - cts-3
     - d422ac4 without the scan_en setup exception
     - clock tree
     - -83.6 (scan_en)
     - not recorded
     - +0.3 (FF), +10.1 (SS)
     - not run
     - not run
     - +0.9% (5,039 hold buffers)
     - cts-4.rst
   * - cts-4
     - d422ac4
     - clock tree
     - +0.7
     - 0
     - +0.3 (FF), +10.1 (SS)
     - not run
     - not run
     - +0.9% (5,039 hold buffers)
     - cts-4.rst
   * - route-1
     - d422ac4
     - global route (stopped after 40 minutes)
     - not reached
     - not reached
     - not reached
     - not reported
     - not run
     - not recorded
     - route-3.rst
   * - route-2
     - d422ac4, 10 global-route iterations
     - hold repair on global routes (stopped after an hour)
     - -44.9 (global routes)
     - -495.8 (endpoints)
     - -101.5 (FF, before repair)
     - 65 edges in the trial
     - not run
     - not recorded
     - route-3.rst
   * - route-3
     - e22c2e3
     - detailed route, stopped after 10 passes
     - -44.9 (global routes)
     - -495.8 (endpoints)
     - not repaired
     - 65 edges in the trial
     - 5,249 after 10 passes
     - not recorded
     - route-3.rst
   * - pre-1
     - e7b119c, netlist of cts-4
     - logic checks
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 97,228 synthesized cells
     - pre-1.rst
   * - place-5a
     - 2cee3a9 with density 0.45
     - global route (stopped on overflow after repair)
     - -35.7 (global routes)
     - not recorded
     - +9.3 (FF, after the tree)
     - 132 gcells
     - not run
     - 6,919 hold buffers
     - place-5.rst
   * - place-5b
     - 2cee3a9
     - global route
     - -67.4 (global routes, 1 endpoint)
     - -67.4
     - -14.2 (FF, global routes)
     - 4 gcells
     - not run
     - 5,897 hold buffers
     - place-5.rst
   * - route-4
     - 2cee3a9, place-5b
     - detailed route, stopped after 16 passes
     - -67.4 (global routes)
     - -67.4
     - not repaired
     - 4 gcells
     - 1,371 after pass 13, mostly against supply stacks
     - as place-5b
     - route-4.rst
   * - route-5
     - 854e900, place-5c
     - detailed route, 65 passes; ECO not run
     - -191.9 (extracted, SS)
     - not recorded
     - -22.6 (FF, extracted, before repair)
     - 4 gcells
     - 128 (Rect Only on the H-tree)
     - as place-5b
     - route-5.rst
   * - eco-1
     - 2193e31 to this commit, route-5
     - ECO repair (eight attempts); detailed routing stopped after 25 minutes
     - -42.8 (resizer's figure, SS, not extracted)
     - -561.4 (endpoints)
     - +5.0 (FF, resizer's figure)
     - not run
     - 12,915 at 90% of pass 0, a new routing
     - 820 resized, 14 hold buffers
     - eco-1.rst
   * - signoff-1
     - 854e900 database, 2193e31 finishing
     - whole sign-off run, SIGNOFF FAIL
     - -191.9 (extracted, SS)
     - -31,780 (endpoints)
     - -35.2 (FF, extracted)
     - 4 gcells (route-5)
     - 1,969 deck markers beyond a stock block's; VDD shorted to VSS
     - 120,448 cells, 1,360,202 fill
     - signoff-1.rst
   * - place-6
     - this commit
     - global route; detailed routing not run
     - +54.7 (global routes)
     - 0
     - -24.4 (FF, global routes, before repair)
     - no congestion report written
     - not run
     - 120,876 cells in the legaliser's count
     - signoff-1.rst

   * - place-7a, place-7b
     - 6ba13f4, place-6's power grid
     - placement with the east units held in a region (trial, reverted)
     - -38.2 (place-7b, placement)
     - -2,247.8
     - not run
     - not run
     - not run
     - HPWL 1,736,637 um (place-6: 2,175,255)
     - place-7.rst
   * - cts-5
     - 4e27ef6, place-6's placement
     - clock tree
     - -40.5
     - not recorded
     - not recorded
     - not run
     - trunk alone: 0 markers after pass 2 (27 with the old rule)
     - 4,912 hold buffers
     - cts-5.rst
   * - rc-1
     - 9f3136d to 352a31b, route-5 and place-6
     - estimate against extraction; global route of place-6 with the fitted RC
     - +45.1 (global routes, after repair)
     - not recorded
     - +11.9 (FF, global routes, in a session of its own)
     - not recorded
     - not run
     - 3,153 hold buffers
     - rc-1.rst
   * - place-8
     - aab2927 (RTL 4c5662b)
     - global route, both repairs; detailed routing started as route-6
     - +16.9 (global routes)
     - 0
     - +10.5 (FF, global routes)
     - no congestion report written
     - drc beyond a stock block's: none on the unrouted, filled database
     - 100,519 cells after placement, 111,546 after global routing
     - place-8.rst
   * - route-6
     - aab2927, place-8
     - detailed route, 47 passes in 49 minutes; ECO not run
     - -41.7 (flow's extraction, SS)
     - not recorded
     - -4.4 (FF, flow's extraction, before repair)
     - no congestion report written (place-8)
     - 1 (Metal Spacing on M4 at a walk-cache macro pin)
     - as place-8
     - route-6.rst
   * - route-6, sign-off
     - 66d2fa6 configuration, route-6 filled without ECO
     - ``signoff run --only`` of ten checks, SIGNOFF FAIL (power and ir on a copy with the scan enable buffers renamed)
     - -41.7 (extracted, SS, 94 endpoints)
     - -1,109 (endpoints)
     - +2.6 (worst of every corner and mode)
     - as place-8
     - 1 router marker; drc beyond a stock block's: none; lvs: no short, no open
     - 88.9 mW; static drop 5.10% (VDD), 2.62% (VSS)
     - route-6.rst
   * - route-7
     - ea1017e (RTL 531ae77), ECO stage of ce388b7
     - GDS; detailed route in 49 passes (47 minutes), ECO stage with 45 threshold swaps and 60 hold buffers
     - -5.9 (flow's extraction, SS, after the ECO stage; -21.6 before it)
     - not recorded
     - +2.3 (FF, flow's extraction, after the ECO stage; -1.2 before it)
     - no congestion report written
     - 1 (the walk-cache pin; the ECO stage's own route: 0)
     - 86,686 cells at synthesis, 102,302 after placement, 113,096 in the final netlist
     - route-7.rst
   * - signoff-2
     - cc39179 configuration, route-7
     - whole ``signoff run --record``, SIGNOFF FAIL (structure, routing, power, drc, parasitics; open ir, slack,
       electrical)
     - -5.9 (extracted, SS, 9 endpoints)
     - -18.4 (endpoints)
     - +4.4 (worst of every corner and mode)
     - as route-7
     - routing check 169 markers, 168 on nets of the ECO stage; drc beyond a stock block's: 52 in 3 rules on 173 of 861
       windows; lvs: no short, no open
     - 89.0 mW; static drop 5.09% (VDD), 2.62% (VSS); 17,135 um2 cell area
     - signoff-2.rst
   * - ir-2
     - 7147e58 grid on a copy of route-6's routed database
     - ``signoff run --only ir`` on route-6 with the grid rebuilt (trial; signal wires kept)
     - not run
     - not run
     - not run
     - not run
     - not run (new vias not checked against the signal wires)
     - static drop 1.56% (VDD), 1.55% (VSS)
     - ir-2.rst
   * - eco-flow
     - ECO flow on a copy of route-6
     - functional ECO trial edits and both real edits, placed, stitched and routed (trial)
     - -41.7 (route-6's path; trial and s2kill)
     - not recorded
     - -4.4 (route-6's)
     - not run
     - 0 on the routed nets (trial, s2kill); rtprio stopped at 14.1 GB
     - 5 and 113 cells added
     - eco-flow.rst
   * - eco-3, s2kill
     - 6c46e90 edit, route-7
     - stage-2 kill on route-7: edit, routing, ``signoff run --only`` of seven checks
     - -5.9 (the base's path; new logic +98.5)
     - -18.1 (endpoints)
     - +2.3 (FF, flow's extraction)
     - as route-7
     - 0 on the routed nets
     - 129 cells added, 0 moved, 590 nets routed again
     - eco-3.rst
   * - eco-3, rtprio
     - d6eef28 edit, route-7
     - real-time priority on route-7: edit, 41 flops stitched, routing, ``signoff run --only`` of five checks
     - -324.3 (new logic)
     - -109,200 (666 endpoints)
     - +3.0 (worst of every corner)
     - as route-7
     - 0 on the routed nets; 806 in sign-off's routing check
     - 245 cells added, 0 moved, 991 nets routed again
     - eco-3.rst
   * - route-8a
     - c8f7729 (RTL 531ae77)
     - detailed routing, stopped in its first pass (DRT-0255 at the walk cache's upper macro, pins off the M4 tracks)
     - -28.6 (placement); -0.1 (clock tree)
     - -296.6 (placement)
     - -0.4 (FF, clock tree)
     - not run
     - not reached
     - 86,686 cells at synthesis
     - route-8.rst
   * - route-8b
     - 57b73c0
     - as route-8a, the same six workers
     - as route-8a
     - as route-8a
     - as route-8a
     - not run
     - not reached
     - as route-8a
     - route-8.rst
   * - route-8
     - d580556 (RTL 531ae77), ECO stage of 5921152
     - GDS; detailed route in 8 passes (42 minutes), ECO stage with 169 cells added or resized and 47 threshold swaps
     - -21.4 (flow's extraction, SS, after the ECO stage; -28.1 before it)
     - not recorded
     - -0.1 (FF, flow's extraction, after the ECO stage; -1.8 before it)
     - no congestion report written
     - 0 from the router; 397 of its checker on the ECO stage's 722 nets
     - 86,686 cells at synthesis
     - route-8.rst
   * - eco-4
     - 64f3625 ECO stage on a copy of route-7's routed database
     - ECO stage, the router's checker and one round of routing again; sign-off's routing check on the finished copy
     - +7.4 (flow's extraction, SS)
     - not recorded
     - +3.7 (FF, flow's extraction)
     - as route-7
     - 0 from the router; 253 in sign-off's routing check before the round, 205 on routed nets in the checker after it
     - 119 cells added or resized to another outline, 493 nets routed
     - eco-4.rst
   * - handoff-1
     - hand-off of route-6 (renamed copy)
     - ``make handoff`` views and their check against flat timing
     - not run
     - not run
     - not run
     - not run
     - not run
     - views in 4 min 52 s; clock to output up to 33.9 ps early at SS
     - handoff-1.rst
   * - signoff-3
     - 3ad9456 configuration, route-8
     - whole ``signoff run``, SIGNOFF FAIL (routing, drc, lvs; open slack, electrical)
     - -21.4 (extracted, SS, 12 endpoints)
     - -105.1 (endpoints)
     - +10.4 (worst of every corner and mode)
     - as route-8
     - routing check 393 markers on the ECO stage's nets, one of them a short; drc beyond a stock block's: 223 in 7
       rules on 173 of 861 windows, 119 of them in the power grid; lvs: the one short
     - 89.3 mW; static drop 1.56% (VDD), 1.55% (VSS); 17,169 um2 cell area
     - signoff-3.rst
   * - route-9
     - d3a9a28 (RTL 531ae77), swap stage of 33188b7
     - GDS; detailed route in 8 passes (38.6 minutes, 20.7 GB), ECO stage with 32 cells added or resized, swap stage
       with 8 threshold swaps
     - +5.1 (flow's extraction, SS, after the swap stage; -8.4 after the ECO stage, -28.1 before it)
     - 0
     - +5.3 (FF, swap stage's session)
     - 0 on every layer after each global routing of the stage (overflow-1, the stage rerun with the router verbose)
     - 0 from the router; 129 of its checker on the ECO stage's 162 nets
     - 86,668 cells at synthesis
     - route-9.rst
   * - signoff-4
     - make signoff of bcfca8e on route-9; ECOs of 8ce39fc
     - base SIGNOFF FAIL (slack and electrical only through stale pending rows; open routing, drc); stage-2 kill and
       real-time priority SIGNOFF FAIL (drc without a row; open equiv, routing, electrical, and slack on the real-time
       priority)
     - +5.1 base, +5.1 stage-2 kill, -4.8 real-time priority (SS)
     - 0 base, -22.4 real-time priority (endpoints)
     - +6.3 base (FF)
     - as route-9
     - routing check 129 (base), 470 and 510 (ECOs), all on nets routed again; drc 37, 145 and 124; lvs passes on all
       three
     - 89.3 mW; static drop 1.56% (VDD), 1.55% (VSS); 17,159 um2 cell area
     - signoff-4.rst
   * - eco-5
     - 957dba9, ECO stage on a copy of route-9's routed database
     - ECO stage routed in place (every net regular), checker, swap stage
     - +8.5 (flow's extraction, SS)
     - 0
     - +5.4 (FF, swap stage's session)
     - as route-9
     - 0 from the router after 6 passes; 0 of its checker on routed nets
     - 32 cells added or resized to another outline, 62 nets without wires
     - eco-5.rst
   * - route-10
     - 957dba9 (RTL 531ae77): route-9's routed database through the ECO, swap and finishing stages
     - GDS
     - +8.5 (flow's extraction, SS; no swap)
     - 0
     - +5.4 (FF, swap stage's session)
     - as route-9
     - 0 from the router; sign-off's routing check passes
     - 86,668 cells at synthesis
     - route-10.rst
   * - signoff-5
     - signoff 1.6d on route-10 and on both ECOs of 957dba9 on it
     - base SIGNOFF PASS (28 passed); stage-2 kill and real-time priority SIGNOFF OPEN (28 passed, open: equiv,
       a "tool:" row)
     - +8.5 base (SS); ECO figures in the record
     - 0 base
     - +6.3 base (FF)
     - as route-9
     - routing check, drc and lvs pass on all three
     - 89.3 mW; static drop 1.56% (VDD), 1.55% (VSS)
     - signoff-5.rst
   * - handoff-2
     - hand-off scripts after 3daa6b8, on route-10 and both ECOs of it
     - ``make handoff`` with early views, ``make handoff-check`` on all three revisions
     - not run
     - not run
     - not run
     - not run
     - not run
     - views within 1.4 ps of flat timing at SS and FF on all three (earliest clock to output +34.5 ps before)
     - handoff-2.rst
   * - release-1
     - 3daa6b8 from a clean checkout, ``make signoff SIGNOFF_FLAGS=--release``
     - GDS of all three revisions; base SIGNOFF PASS (28 passed, release bars); stage-2 kill and real-time priority
       SIGNOFF FAIL on equiv alone, which the release bars do not let stand as pending
     - +8.5 base, +8.4 stage-2 kill, +7.9 real-time priority (SS)
     - 0
     - +6.3 base (FF)
     - as route-9
     - 0 from the router; routing check, drc and lvs pass on all three
     - the same final DEFs as route-10 and its ECOs
     - release-1.rst
   * - equiv-1
     - signoff 1.6d on the release-1 ECO databases, ``--only equiv``
     - equivalence of both ECOs tried again: OPEN, the same 2 and 6 bank registers undecided
     - not run
     - not run
     - not run
     - not run
     - not run
     - 20.7 and 23.9 minutes; iprove stand-in proves both miters
     - equiv-1.rst
   * - overflow-1
     - 56f3c6f, release-1's 4_cts.odb (route-10's)
     - global-route stage rerun in its own folder with the router verbose, slacks equal to the flow's at every step
     - +23.1 (global routes, SS, as release-1)
     - not recorded
     - +9.9 (FF, global routes after hold repair)
     - 0 on every layer (26.10% usage after the first routing, 26.14% after setup repair)
     - not run
     - 27.5 minutes at 8 threads
     - overflow-1.rst
   * - handoff-3
     - 56f3c6f hand-off scripts on the release-1 databases of all three revisions
     - ``make handoff-all``, ``make handoff-check-all``: plain SDC, shift views, every port checked
     - not run
     - not run
     - not run
     - not run
     - not run
     - views within 1.4 ps of flat timing on every port of both modes; hand-off SDC within 0.908 ps of
       constraints/
     - handoff-3.rst
   * - ci-1
     - 56f3c6f, two clean clones, ``bash .ci/run``
     - placement (CI), function checks beside the flow
     - -12.7 (placement)
     - -477.1
     - not run
     - not run
     - not run
     - 30.0 and 28.3 minutes (32.3 and 33.3 before)
     - ci-1.rst
   * - place-9
     - a1dc291 before the fix, release-1's power grid
     - stopped at the stitching of the chains: spare flops marked do-not-touch (ODB-0369)
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - not recorded
     - place-11.rst
   * - place-10
     - a1dc291 before the fix, release-1's power grid
     - stopped at placement's supply check: global_connect skips do-not-touch cells (3,096 pins)
     - not recorded
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - place-11.rst
   * - place-11
     - a1dc291, release-1's power grid
     - placement with 86 spare groups; 28 of 28 floorplan checks
     - -28.1
     - -832.2
     - not run
     - not run
     - not run
     - 40,370 with macros (utilization 51.07%)
     - place-11.rst
   * - ci-2
     - a1dc291, clean clone, ``bash .ci/run``
     - placement (CI), beside route-11's detailed routing
     - -28.1 (placement)
     - -832.2
     - not run
     - not run
     - not run
     - 31.0 minutes
     - ci-2.rst
   * - handoff-4
     - shift SDC scripts of 833ef4f on the release-1 databases of all three revisions
     - hand-off shift SDC with the clock gates' test enables as don't care, SDC check of every register and scan port
     - not run
     - not run
     - not run
     - not run
     - not run
     - every register clocked and all 32 scan ports timed; scan ports within 0.907 ps of constraints/
     - handoff-4.rst
   * - route-11
     - a1dc291 (place-11's placement)
     - stopped after detailed routing on the route stage's name check (spare cell and tie net of one name)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - route-12.rst
   * - route-12
     - 23380a4, clean clone, ``make signoff SIGNOFF_FLAGS=--release``
     - GDS and base sign-off: SIGNOFF FAIL on slack and record, 26 checks passed
     - -17.1 (extracted, SS; -35.2 after detailed routing)
     - -55.4 (7 endpoints)
     - +5.1 (FF)
     - 0 on every layer (26.21% usage), ``make global-route-overflow``
     - 0
     - 17,411
     - route-12.rst
   * - release-2
     - 369642b, clean clone, ``make signoff SIGNOFF_FLAGS=--release`` on route-12's stages through the ECO stage
     - GDS and sign-off of the three revisions: base SIGNOFF PASS (28 passed) and every own check; s2kill SIGNOFF PASS (29 passed); rtprio SIGNOFF FAIL on equiv alone (9 registers undecided, "tool:" row); hand-off of all three, handoff-check-all
     - +6.7 (SS, after 11 clock buffers to RVT in the swap stage)
     - 0
     - +5.1 (FF)
     - 0 on every layer (route-12's routing)
     - 0
     - 17,411
     - release-2.rst
   * - route-13
     - 86bf79b to 51ef690, development checkout (2:1 die, reset mend, spread step of the swap stage)
     - GDS of the base; ``make clock-report`` skew 94.5 ps, then 87.9 ps after the spread step
     - +7.3 (SS, flow's extraction; -24.3 after detailed routing)
     - 0
     - +4.5 (FF)
     - not measured
     - 0
     - 17,692
     - release-3.rst
   * - release-3
     - 481112b, clean clone, ``make signoff SIGNOFF_FLAGS=--release`` on route-13's stages
     - base sign-off: SIGNOFF FAIL on electrical (3 scan-enable pins' slew) and record (new goal), 26 passed, own clock skew 87.9 ps over 80; both ECO layouts; stopped before the ECO sign-offs
     - +7.3 (SS)
     - 0
     - +4.5 (FF)
     - not measured
     - 0
     - 17,692
     - release-3.rst
   * - eco-6
     - 7d502af, development checkout, ECO and swap stages on route-13's routed database
     - GDS of the base; 20 repeaters on long nets near the slew limit, 7 clock cells to RVT or LVT for the spread; ``make clock-report`` skew 68.9 ps at SS; ``make global-route-overflow`` on route-13
     - +10.0 (SS, flow's extraction; -51.3 before the swap stage)
     - 0
     - +4.5 (FF)
     - 0 on every layer (route-13's global routing)
     - 0
     - 17,695
     - release-4.rst
   * - release-4
     - 8b3a399, clean clone, ``make signoff SIGNOFF_FLAGS=--release`` on eco-6's stages
     - GDS and sign-off of the three revisions: base SIGNOFF PASS (29 passed) and every own check; s2kill SIGNOFF FAIL on equiv alone (174 registers undecided, "tool:" row; iprove proves the miter); rtprio fails setup (-94.8 ps), slew (21 pins) and equiv (19 registers undecided); base hand-off and handoff-check
     - +10.0 (SS)
     - 0
     - +4.5 (FF)
     - 0 (route-13)
     - 0
     - 17,695
     - release-4.rst
   * - eco-7
     - 38f51eb, development checkout, ``make eco-rtprio`` five times on release-4's base
     - GDS of the real-time priority (routing 5, 296 cells); no slew over the limit; sign-off of routing 5: 27 passed, failed record (release 1.1's setup figure, recorded again), open slack and equiv
     - -32.8 (SS, flow's extraction; -243.1 before the swap stage)
     - -147.3 (21 endpoints)
     - +2.2 (FF)
     - not run (ECO)
     - 0
     - 17,746
     - eco-7.rst
   * - eco-8
     - 9a01941 and f4b2a87, development checkout, ``make eco-rtprio`` twice on release-4's base
     - GDS of the real-time priority (297 cells), the requests of ports 5 and 7 read as their parts; sign-off's slack and electrical groups on each: electrical 13 of 13, setup open on one endpoint (-27.8 ps on routing 1)
     - -4.6 (SS, routing 2, flow's extraction and sign-off; -208.4 before the swap stage)
     - -4.6 (1 endpoint)
     - +4.5 (FF)
     - not run (ECO)
     - 0
     - 17,746
     - eco-8.rst
   * - eco-9
     - 4b1987d, development checkout, ``make eco-rtprio`` on release-4's base
     - GDS of the real-time priority (297 cells), two base gates of its last slow path sized to x2 in place; sign-off's slack and electrical groups: electrical 13 of 13, setup met (the pending row's removal asked)
     - +5.6 (SS, flow's extraction and sign-off; -194.7 before the swap stage)
     - 0
     - +4.5 (FF)
     - not run (ECO)
     - 0
     - 17,746
     - eco-9.rst
   * - release-5
     - a7de6de, clean clone, ``make signoff SIGNOFF_FLAGS=--release`` on eco-6's base stages and eco-9's ECO layouts
     - sign-off of the three revisions: base SIGNOFF PASS (28 passed, lock not applicable in the clone) and every own check; s2kill and rtprio SIGNOFF FAIL on equiv alone (174 and 19 registers undecided, "tool:" rows; iprove proves both miters), every other item and own check passing; ECO hand-off views
     - +10.0 (SS, base), +9.6 (s2kill), +5.6 (rtprio)
     - 0
     - +4.5 (FF)
     - 0 (route-13)
     - 0
     - 17,695
     - release-5.rst
