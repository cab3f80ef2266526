release-5: release 1.2 judged again, with the real-time priority of eco-9
=========================================================================

release-5 runs the sign-off of the three revisions of release 1.2 again after the real-time priority's changes of
eco-7 to eco-9: ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of ``a7de6de``, started at 19:34 UTC, with
build/ linked to the development build. Every stage of the base (route-13 with eco-6's ECO and swap stages) and both
ECO layouts were taken over by their content stamps: the ECO stages are stamped since ``4b1987d``, and both ECO
layouts were made with ``make eco-NAME FLOW_THREADS=8`` in the development checkout on that commit's content (the
real-time priority's is eco-9's; the stage-2 kill's is below). Only the clone's ECO trees (whose links name the
checkout) and the ECO counts were made again in the run.

Attempts
--------

The first run, on a clean clone of ``4b1987d`` at 19:22 UTC, was stopped after two minutes, before any check had
ended: runs/signoff.csv still held eco-7's setup figure of the real-time priority (-0.032808 ns), which the record
check would have failed against eco-9's +0.005644 ns (more than 2% of the period apart). ``signoff run
signoff/mmu_rtprio.toml --only slack --record`` wrote the new figure (commit ``a7de6de``), and the run was started
again.

The lock check
--------------

In this run each configuration's lock item was not applicable ("there is no ../shared/lock, so nothing was
compared"), since the clone lay outside the folder that holds the locked limits beside the checkout. ``signoff run
--only lock`` on each of the three configurations in the development checkout at the same commit passed (2 of 2 items
for the base, 1 of 1 for each ECO).

The stage-2 kill's layout
-------------------------

The stage-2 kill's layout of release-4 was older than the ECO flow's scripts of ``38f51eb``, so it was made again in
the development checkout (``make eco-s2kill``, 18:29 to 19:22 UTC): 140 cells added or moved, new logic at +180.1 ps
before routing; the routing stopped once on DRT-1231 at ``walker[2].walk.stage1_fill_sent$_DFFE_PP_/SI``, as in
release-4, and routed on the second try with that pin's net's wire removed (279 nets, 0 router violations, 2 checker
markers on routed nets); the swap stage swapped nothing, and setup is +9.6 ps at SS and hold +4.5 ps at FF.

Sign-off of the base
--------------------

The base's sign-off took 42 minutes beside the stage-2 kill's::

  PASS  slack        36 of 36 items passed, 720 s
  PASS  ir           2 of 2 items passed, 1461 s
  PASS  drc          3 of 3 items passed, 1762 s
  PASS  routing      6 of 6 items passed, 2546 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... synth_cells=86403 cell_area_um2=17695 wire_length_um=1.5787e+06 power_mw=90.41 period_ns=1.25
    setup_slack_ns=0.010005 hold_slack_ns=0.004489 timed_endpoints=68428 ... die_aspect_ratio=2
  SIGNOFF PASS mmu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its own checks passed, each broken case failing: clock-report (insertion 310.8 ps, skew 68.9 ps at SS), vt-share
(5,088 of 116,872 cells SLVT, 4.4%), check-floorplan (28 of 28), scan-sim (16 chains, 1,099 shifts) and xsim (20
control outputs over 902 edges, none unknown). The base is signed off ("signoff: base signed off").

Sign-off of the stage-2 kill
----------------------------

``signoff run signoff/mmu_s2kill.toml --release`` took 42 minutes, beside the base's::

  ERROR equiv        5 of 6 items passed, 2139 s
          error registers: 174 of 15425 registers' next states are undecided: bank[0].tlb_bank.hit_attr[0], ...
  figures: ... synth_cells=86334 cell_area_um2=17715 wire_length_um=1.5836e+06 power_mw=90.414 setup_slack_ns=0.0096
    hold_slack_ns=0.004489 ...
  SIGNOFF FAIL mmu-s2kill (not signed off): 28 passed; failed: equiv; not applicable: lock, antenna, rebuilt, levels, faults

The equivalence check leaves the same 174 registers undecided at its conflict limit as in release-4 (pending row
``mmu-s2kill:equiv:registers``, "tool:"); every other item passed. The revision's own checks: the ECO count (140 of
300, its broken copy failing), scan-sim (16 chains), clock-report (skew 68.9 ps at SS), vt-share (4.3%), xsim, and the
stand-in for the equivalence item, ABC's ``iprove`` on the check's miter with every output ORed into one
(``make eco-equiv-miter-s2kill``)::

  PASS build/signoff/s2kill/equiv/abc.aig: every output unsatisfiable (UNSATISFIABLE  Time =   611.34 sec)

and its broken case fails a satisfiable miter. The stage-2 kill is not signed off, on the equivalence item alone.

Sign-off of the real-time priority
----------------------------------

``signoff run signoff/mmu_rtprio.toml --release`` took 47 minutes, after the stage-2 kill's::

  PASS  frozen       5 of 5 items passed, 451 s
  PASS  electrical   13 of 13 items passed, 1078 s
  PASS  slack        36 of 36 items passed, 1083 s
  ERROR equiv        5 of 6 items passed, 1110 s
          error registers: 19 of 15462 registers' next states are undecided: bank[3].tlb_bank.hit_attr[0], ...
  PASS  ir           2 of 2 items passed, 1463 s
  PASS  drc          3 of 3 items passed, 1946 s
  PASS  clocks       10 of 10 items passed, 2358 s
  PASS  routing      6 of 6 items passed, 2827 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... synth_cells=87405 cell_area_um2=17746 wire_length_um=1.5878e+06 power_mw=90.48 period_ns=1.25
    setup_slack_ns=0.005644 hold_slack_ns=0.004489 ...
  SIGNOFF FAIL mmu-rtprio (not signed off): 28 passed; failed: equiv; not applicable: lock, antenna, rebuilt, levels, faults

Setup is met at SS (+5.6 ps) for the first time in a release run of this revision, with slew, hold (+4.5 ps at FF),
the frozen check (pins, outline, clock tree, placement: the two gates sized in place kept their origins), DRC, LVS and
IR passing. The equivalence check leaves the same 19 registers undecided as on eco-7's routing 5 (the "tool:" row
``mmu-rtprio:equiv:registers``). The revision's own checks: the ECO count (297 of 300, its broken copy failing),
scan-sim (16 chains, 1,114 shifts), clock-report (insertion 309.1 ps, skew 66.8 ps at SS; 227.5 ps and 63.9 ps at FF),
vt-share (5,435 of 117,169 cells SLVT, 4.6%), xsim (20 control outputs over 902 edges, none unknown), and the
stand-in for the equivalence item (``make eco-equiv-miter-rtprio``)::

  PASS build/signoff/rtprio/equiv/abc.aig: every output unsatisfiable (UNSATISFIABLE  Time =   213.62 sec)

with its broken case failing a satisfiable miter. The real-time priority is not signed off, on the equivalence item
alone.

The verdict line of the run::

  signoff: base signed off
  eco-signoff: s2kill not signed off, failed: signoff
  eco-signoff: rtprio not signed off, failed: signoff
  signoff: not signed off: s2kill rtprio

The run ended at 21:17 UTC, 1 hour 43 minutes after its start.

Hand-off
--------

The ECO revisions' views were written from the release run's databases in the development checkout with the release
build linked in (``make handoff-views REVISION=NAME HANDOFF_THREADS=4``, beside the ECO sign-offs). ``make handoff
REVISION=NAME`` then left each manifest as ``manifest.incomplete.json``, on the equivalence item alone::

  handoff: error: equiv: equiv in build/signoff/s2kill is error
  handoff: 1 errors, manifest left as build/handoff/s2kill/manifest.incomplete.json

``make handoff-check handoff-check-broken REVISION=NAME`` (``-j 4``) passed all 8 comparisons of each revision, with
every register and memory clocked and every scan port timed on both sides, and each broken case failed:

.. list-table::
   :header-rows: 1

   * - revision
     - views against flat timing (limit 5 ps)
     - hand-off SDC against ``constraints/`` (limit 1 ps)
   * - s2kill
     - -1.7 to 0.0 ps, 2,960 figures each
     - -0.420 to +0.357 ps, 3,060 port slacks each
   * - rtprio
     - -1.7 to 0.0 ps, 2,960 figures each
     - -0.657 to +0.656 ps, 3,060 port slacks each

``make handoff-pins`` found both ECO abstracts with the base's 1,533 pins and size, and its broken case fails a moved
pin. The base's views are release-4's: its database is unchanged, so they were not written again.

What was not run or not checked
-------------------------------

- The lock item in the release run itself (see above).
- A test of the cause of the static drop's rise from 1.556% (release 1.1's die) to 1.880%. The base's IR check's
  source list (``ir/VDD.tcl``) shows the VDD bumps at x = 308 um each on a single 0.8 um M9 strap (23 points), where
  the other VDD columns cover two or three straps (40 to 64 points), and the worst VDD point lies 12 um west of them,
  at bank[3].way[2]'s macro (296.2, 104.5 um); no run with another strap placement was made.
- ``make handoff-check-all`` as one command (each revision's ``handoff-check handoff-check-broken`` ran, the base's in
  release-4).
