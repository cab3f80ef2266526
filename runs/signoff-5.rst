signoff-5: sign-off of route-10
===============================

signoff-5 is the sign-off of route-10 (runs/route-10.rst) and of both functional ECOs on it, from a checkout of
``957dba9`` with the pending rows that this record names. Three runs of ``signoff run signoff/mmu.toml`` were made on
the base:

1. ``make signoff`` (its base part, ``make signoff-base``), with the pending rows of route-9 still in place::

     SIGNOFF FAIL mmu (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt,
     levels, faults

   routing and drc failed only because their pending rows had nothing left under them (``fail
   pending/rules/Corner_Spacing/*: nothing fails under the pending row mmu:routing:rules/Corner_Spacing/*: remove the
   row``, and so for each of the seven rows). The rows were removed. Every own check passed on the same database
   (below).
2. ``signoff run signoff/mmu.toml --only routing,drc -j 4 --out`` a folder of its own, without those rows::

     PASS  routing      6 of 6 items passed, 840 s
     PASS  drc          3 of 3 items passed, 1769 s

3. The whole run again, with ``--record`` (40 minutes at ``-j 8``, beside the ECO flows)::

     SIGNOFF PASS mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   Its figures are in runs/signoff.csv (``N/A record: 14 figures were written to runs/signoff.csv, not compared``).

The base
--------

.. list-table::
   :header-rows: 1

   * - check
     - signoff-4 (route-9)
     - signoff-5 (route-10)
   * - slack
     - setup +5.1 ps at SS; hold +6.3 ps at FF
     - setup +8.5 ps at SS (bank 0's ``fill_va[180]`` to its fill compare); hold +6.3 ps at FF, in both modes
   * - electrical
     - pass
     - pass
   * - lvs
     - pass
     - pass, no short and no open
   * - routing
     - 129 markers on the ECO stage's nets
     - pass, no marker
   * - drc, rules beyond a stock block's
     - 37 in 3 rules at the ECO stage's nets
     - pass, none on 173 of 861 windows (60,479 markers in the 20 rules that stock blocks break too, not judged)
   * - ir
     - 1.56% on VDD, 1.55% on VSS
     - 1.56% on VDD (10.9 mV at bank 1's way 1), 1.55% on VSS (10.8 mV at bank 1's way 2)
   * - power, clock slew
     - 89.3 mW, 56.2 ps at TT
     - 89.3 mW, 56.2 ps at TT
   * - the other checks
     - pass
     - pass; rtl rests 190 of 48,810 compare points on random cycles (the banks' ``hit_attr``), as before; the mutants'
       two known survivors

The project's own checks on route-10 (``make signoff-base``): clock report 299.4 ps insertion and 77.0 ps skew at SS
(217.1 ps and 60.8 ps at FF), SLVT share 6.9% (7,794 of 113,338 cells), floorplan check 24 of 24, scan shift through
all 16 chains (1,082 shifts), four-state reset simulation with no unknown control output of 20 at 902 edges; each
broken case failed as it must.

The functional ECOs
-------------------

Each ECO ran on route-10 with the flow of ``957dba9`` (routing in place, long new nets driven through a BUFx12f;
runs/eco-5.rst) and was signed off by ``make eco-signoff-NAME``, with the pending rows of route-9 still in place::

  SIGNOFF FAIL mmu-s2kill (not signed off): 26 passed; failed: routing, drc, electrical; open: equiv; not
  applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL mmu-rtprio (not signed off): 25 passed; failed: routing, drc, slack, electrical; open: equiv; not
  applicable: antenna, rebuilt, levels, faults

Every check that failed did so only because its pending row had nothing left under it (``fail pending/rules/*:
nothing fails under the pending row mmu-s2kill:routing:rules/*: remove the row``, and so for drc, electrical and, on
the real-time priority, slack). Those rows were removed. Each ECO was then signed off again in full with ``--record``:

::

  SIGNOFF OPEN mmu-s2kill (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults,
  record
  SIGNOFF OPEN mmu-rtprio (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults,
  record

The real-time priority's first run again was killed for want of memory 16 minutes in (``Out of memory: Killed
process ... (python3)``, 15.9 GB), while the stage-2 kill's ran beside it; it was run again alone.

.. list-table::
   :header-rows: 1

   * - check
     - stage-2 kill, signoff-4 (route-9)
     - stage-2 kill, signoff-5
     - real-time priority, signoff-4 (route-9)
     - real-time priority, signoff-5
   * - cells added or moved (limit 300)
     - 138
     - 155 (17 buffers of long nets)
     - 249
     - 269 (20 buffers of long nets)
   * - slack
     - setup +5.1 ps, hold met
     - setup +8.4 ps at SS, hold +6.6 ps at FF
     - setup -4.8 ps (6 endpoints)
     - setup +7.9 ps at SS, hold +6.3 ps at FF
   * - electrical
     - 2 slew pins (333.7 ps)
     - pass
     - 2 slew pins (369.7 ps)
     - pass
   * - routing, drc
     - 470 and 145 markers
     - pass, pass
     - 510 and 124 markers
     - pass, pass
   * - equiv
     - 2 registers undecided
     - 2 registers undecided (bank 2's ``hit_attr[0]`` and ``[1]``)
     - 6 registers undecided
     - 6 registers undecided (``hit_attr`` of banks 0, 2 and 3)
   * - lvs, frozen, ir, clocks and the rest
     - pass
     - pass; ir 1.56% and 1.55%
     - pass
     - pass; ir 1.56% and 1.55%, clock slew 57.3 ps at TT

Equivalence stays open on a pending row whose reason starts with "tool:": the check stops at its conflict limit, and
ABC's ``iprove`` proves the miter that it wrote unsatisfiable (runs/eco-5.rst). The stand-in, ``make
eco-equiv-miter-NAME``, passed on each ECO's miter of the first runs::

  PASS build/signoff/s2kill/equiv/abc.aig: every output unsatisfiable (UNSATISFIABLE  Time =     4.70 sec)
  PASS build/signoff/rtprio/equiv/abc.aig: every output unsatisfiable (UNSATISFIABLE  Time =    14.03 sec)

and on the miters of the runs again (3.90 s and 14.87 s), and ``make eco-equiv-miter-broken-NAME`` failed the
satisfiable miter, as it must.

The project's own checks passed on both: the count of cells added and moved (and its broken copy failed), scan
shift through all 16 chains (1,082 shifts on the stage-2 kill, 1,106 on the real-time priority), the clock
report (299.4 ps and 77.1 ps skew at SS on the stage-2 kill; 299.5 ps and 76.8 ps on the real-time priority), SLVT share
(6.9% on both) and the four-state reset simulation of the patched RTL.

