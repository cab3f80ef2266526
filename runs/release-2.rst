release-2: make signoff of release 1.1 from a clean checkout
===========================================================

release-2 is the run that release 1.1 rests on: one ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
``369642b``, on 15 cores and 47 GB, started at 23:37:55 UTC. Its build folder held route-12's stages (runs/route-12.rst):
the synthesized netlist, floorplan and power grid of release-1, and the placement with spare cells, clock tree, global
and detailed routing and ECO stage of ``23380a4``. Between ``23380a4`` and ``369642b`` no script, configuration or
constraint that those stages read changed (``git diff --stat 23380a4 369642b -- flow mk constraints`` lists only
``flow/eco_swap.tcl`` and the comment at the head of ``mk/flow.mk``), and each stage's content stamp matched, so the
run began at the swap stage, whose script had changed. It then finished the base, signed it off with the project's own
checks, and rebuilt both functional ECOs on it and signed them off.

The swap stage
--------------

route-12's base missed setup at SS by 17.1 ps after the ECO stage, on 7 endpoints of miss-buffer entry 30, whose
capture clock came 57 ps before the launch clock of the bank hit registers, over paths that were SLVT already. The
swap stage of ``369642b`` gives a failing endpoint's leaf clock buffer, and then the tree's buffer that drives that
leaf, a slower flavor of the same cell, where the endpoint's slack rises, the worst setup and total negative slack at
SS do not get worse, hold at SS and FF does not fall below the smaller of its value and 4 ps, and no further pin breaks
a slew limit, with clock pins held to 60 ps at SS (doc/spec.rst, Clock tree, Leaves). From ``logs/swap.log``::

  swap: extracted: setup -17.1 ps, hold 8.1 ps at ss
  swap: extracted: setup 255.9 ps, hold 5.1 ps at ff
  swap: clock buffer clock_leaf_359 to BUFx2_ASAP7_75t_R for dispatch.entry[30][54]$_DFFE_PP_/D: slack -17.1 to -2.0 ps, worst -17.1 to -6.0 ps, hold 8.1/5.1 ps
  swap: clock buffer htree_4_106 to BUFx4f_ASAP7_75t_R for dispatch.entry[30][54]$_DFFE_PP_/D: slack -2.0 to 8.9 ps, worst -2.0 to -1.5 ps, hold 8.1/5.1 ps
  swap: skewed: setup 6.7 ps, hold 8.1 ps at ss
  swap: 11 cells swapped in place
  swap: applied: setup 6.7 ps, hold 8.1 ps at ss
  swap: applied: setup 255.9 ps, hold 5.1 ps at ff

Ten leaf buffers (``clock_leaf_207`` to ``_210``, ``_213``, ``_229``, ``_231``, ``_235``, ``_359`` and ``_373``, all
on registers of entry 30 of the miss buffer) and one tap (``htree_4_106``) went from SLVT to RVT. Each of the 22
trials (RVT and LVT for each buffer) met every condition, and RVT gave the larger gain each time. The stage took 288 s
and the finishing stage 37 s. The same script had been run on route-12's database into a scratch folder before the
commit and gave the same figures.

Sign-off of the base
--------------------

``signoff run signoff/mmu.toml --release`` started at about 23:45 and ended at 00:32 (47 minutes, beside the ECO
flows)::

  PASS  slack        36 of 36 items passed, 1221 s
  PASS  clocks       10 of 10 items passed, 2401 s
  PASS  routing      6 of 6 items passed, 2927 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS mmu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable in the clone, which lies outside the project's folder. The project's own checks
passed, each broken case failing as it must, and ``make signoff-base`` ended with ``signoff: base signed off``:

- ``make clock-report``: 15,532 clock pins; SS insertion 292.4 ps (mean 257.0), skew 74.7 ps; FF 211.3 ps (mean
  182.4), skew 57.7 ps.
- ``make vt-share``: 7,785 of 114,931 cells SLVT (6.8%).
- ``make check-floorplan``: 28 passed, 0 failed; spares within 30.0 um of every logic cell for each kind, and at
  fewest 51 spare gates and 9 spare flops within 60 um of a logic cell. The turned-macro copy and the copy with spare
  group 49 removed fail.
- ``make scan-sim``: 16 of 16 chains pass after 1,098 shifts (15 of 970 flops and one of 964).
- ``make xsim``: 20 control outputs at 902 falling edges, none unknown.

.. list-table:: The base of release 1.1 beside release-1 (sign-off figures of each run's report.json)
   :header-rows: 1

   * - figure
     - release-1
     - release-2
     - change
   * - placed cells (taps and fill aside)
     - 113,519
     - 115,198
     - +1,679 (1,806 spares and ties)
   * - cell area
     - 17,159 um2
     - 17,411 um2
     - +252 um2 (+1.5%)
   * - leakage power at sign-off's corner
     - 2.637 mW
     - 2.638 mW
     - +0.001 mW
   * - total power on the workload, of it clock
     - 89.27 mW, 9.34 mW
     - 89.49 mW, 9.47 mW
     - +0.22 mW, +0.13 mW
   * - setup at SS, hold at FF
     - +8.5 ps, +6.3 ps
     - +6.7 ps, +5.1 ps
     - -1.8 ps, -1.2 ps
   * - clock insertion and skew at SS (``make clock-report``)
     - 299.4 ps, 77.0 ps
     - 292.4 ps, 74.7 ps
     - -7.0 ps, -2.3 ps
   * - clock pin slew at TT, port registers from the mean
     - 56.2 ps, 38.6 ps
     - 55.3 ps, 39.2 ps
     -
   * - SLVT share
     - 6.9%
     - 6.8%
     - -0.1 points
   * - static IR drop, worst net
     - 1.555%
     - 1.556%
     - +0.001 points
   * - wire length
     - 1,557,540 um
     - 1,555,799 um
     - -0.1%
   * - global routing overflow, router violations, DRC
     - 0, 0, 0
     - 0, 0, 0
     -

The clock insertion and skew at SS are the same as route-12's: the latest and the earliest clock pin lie under other
buffers than the 11, whose registers the swap clocks about 15 ps later (26 ps under ``clock_leaf_359``), from the early
end of the spread towards the mean.

The ECO revisions
-----------------

Both ECO flows ran on the new base's routed database, one after the other beside the base's sign-off, and their
sign-offs one after the other on their lock (about 45 minutes each, from 00:52 to 02:22). Each ECO's swap stage keeps
the base's tree, including its 11 RVT clock buffers.

.. list-table::
   :header-rows: 1

   * - revision
     - flow
     - verdict (``--release``)
     - setup (SS), hold (FF)
     - own checks
   * - s2kill
     - 138 cells of edits, 17 of them buffers of new nets longer than 120 um; 155 cells added or moved (limit 300);
       detailed routing 1,406 s; the router's checker left 4 markers on routed nets (Lef58SpacingEndOfLine), which
       sign-off's routing check and DRC pass; swap stage 0 swaps
     - ``SIGNOFF PASS mmu-s2kill: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults``
     - +6.7 ps, +5.1 ps
     - all pass: 155 cells (the broken count fails), clock 292.4 and 74.7 ps at SS, SLVT 6.8%, scan shift, xsim,
       the equivalence stand-in (iprove, 6.8 s), each broken copy failing
   * - rtprio
     - 249 cells of edits, 41 of them flops stitched into 5 chains (up to 993 flops); 269 cells added or moved; new
       logic at -5.3 ps before routing against its 45 ps margin; detailed routing 986 s; 5 checker markers on routed
       nets; swap stage 10 threshold swaps, setup -65.0 to +5.9 ps at SS
     - ``SIGNOFF FAIL mmu-rtprio (not signed off): 28 passed; failed: equiv``
     - +5.9 ps, +5.1 ps
     - all pass: 269 cells, clock 292.5 and 74.7 ps at SS, SLVT 6.8%, scan shift, xsim, the equivalence stand-in
       (iprove, 22.6 s), each broken copy failing

``make signoff`` ended with::

  signoff: base signed off
  eco-signoff: s2kill signed off
  eco-signoff: rtprio not signed off, failed: signoff
  signoff: not signed off: rtprio

The stage-2 kill is signed off for the first time: sign-off's equivalence check decided every register, where on
release-1 it left bank 2's ``hit_attr[0]`` and ``[1]`` undecided at its conflict limit. Its "tool:" row goes. On the
real-time priority the check leaves 9 of 15,445 registers undecided at the same limit (the ``hit_attr`` of banks 0, 2
and 3, outside the change, against 6 on release-1)::

  ERROR equiv        5 of 6 items passed, 1464 s
          error registers: 9 of 15445 registers' next states are undecided: bank[0].tlb_bank.hit_attr[0],
          bank[0].tlb_bank.hit_attr[1], bank[0].tlb_bank.hit_attr[2], bank[2].tlb_bank.hit_attr[0],
          bank[2].tlb_bank.hit_attr[1] and 4 more [open: tool: ...]

ABC's iprove proves the miter that the check wrote unsatisfiable (``make eco-equiv-miter-rtprio``, 22.6 s), and the
release bars count the open item as a failure, as on release-1. Every other check passes on both. The run took
2 h 54 min, from 23:37:55 to 02:31:30.

Hand-off
--------

``make handoff REVISION=NAME`` wrote the views of each revision from release-2's databases (4 threads, in the
project's checkout with the release build linked in). The base's and the stage-2 kill's manifests are complete
(``manifest.json``: timing, IR and equivalence pass). The real-time priority's is ``manifest.incomplete.json``, with
``equiv: equiv in build/signoff/rtprio is error``, as on release-1: its views are for trial integration only. Each
revision lists its 1,806 spare cells and ties in ``mmu_spares.csv``. ``make handoff-pins`` passes (1,533 pins and
the size equal on the three abstracts, and equal to release-1's base abstract), and its broken case fails.

The first ``make handoff-check`` of the base failed: under the hand-off SDC written by the script of ``369642b``, whose reference
register was the one nearest the mean clock arrival at SS, TT and FF at once (``walker[5].walk.desc_address[20]``,
within 0.12 ps of the mean at each corner), 2,842 of 3,060 port slacks at SS differed from ``constraints/`` by more
than 1 ps (hold by 1.056 ps, setup by up to 1.261 ps); FF passed. Under ``constraints/`` OpenSTA on the hand-off
netlist took ``port[4].miss_port.buffer_entry1[37]`` at SS and ``bank[0].tlb_bank.fill_compare.inv_page[15]`` at FF,
while a session on the database took two other registers: the 20 registers nearest the mean lie within 0.014 ps of
it, and their early and late arrivals spread over 2.2 ps, so which register is taken rests on numerical noise, and
no register lies within 1 ps of all 20 (1.11 ps at best). ``flow/handoff_sdc.tcl`` of ``29025b6`` takes the choice
from OpenSTA sessions on the hand-off netlist at SS, TT and FF (``scripts/sdc_timing.tcl`` with ``REFERENCE_OUT``) and
names the register whose early and late arrivals lie nearest those of the register taken at each corner:

.. list-table::
   :header-rows: 1

   * - revision
     - reference register (both modes)
     - at worst from the taken register, SS / TT / FF
     - ``make handoff-check``, hand-off SDC against ``constraints/``, worst
   * - base
     - ``port[3].miss_port.output_epoch``
     - 0.19 / 0.41 / 0.80 ps
     - +0.193 ps hold at SS, +0.798 ps hold at FF
   * - s2kill
     - ``bank[0].tlb_bank.fill_bundle[6][102]``
     - 0.59 / 0.24 / 0.59 ps
     - +0.594 ps setup at SS, -0.594 ps setup at FF
   * - rtprio
     - ``port[0].miss_port.buffer_entry0[18]``
     - 0.57 / 0.66 / 0.82 ps
     - -0.575 ps setup at SS, +0.820 ps setup at FF

Every comparison passed on every revision, in both modes at SS and FF: the views within 1.3 ps of flat timing (2,960
figures each; clock to output -1.3 to -0.3 ps, setup and hold 0.0 ps), and the hand-off SDC within 0.820 ps of
``constraints/`` (3,060 port slacks each), with all 15,514 registers (15,555 on the real-time priority) and 18
memories clocked and all 32 scan ports timed on both sides. ``make handoff-check-all`` (6 sessions of 2 threads)
then ran both the checks and the broken cases on the three revisions in 1,133 s and passed: 24 of 24 comparisons,
and on each revision the shift SDC without its don't care (7,450 of 15,514 registers clocked on the base, 13
``scan_in`` and 9 ``scan_out`` ports untimed), the FF view read against SS, a view with one arc 5% slow, the late
view read for early paths and an SDC that sources a file each failed as they must.

CI
--

``bash .ci/run`` with ``CI=true`` on a fresh clone of ``29025b6`` (the hand-off SDC change after the release commit)
passed in 2,038 s (34.0 minutes), beside the hand-off of the ECO revisions and their checks (load about 10 on 15
cores). Timing lines: function checks 271 s beside the flow, synthesis 113 s, floorplan 6 s, power grid 354 s,
placement 1,437 s, placed-design checks 127 s. The placement gave setup -28.1 ps and TNS -832.2 ps, as place-11, and
the floorplan, scan and spare check passed 28 of 28 with both broken copies failing. No thread count was tried; what
holds ``make ci`` above 20 minutes is recorded in runs/ci-2.rst and holds unchanged: placement alone takes 21 to 24
minutes.
