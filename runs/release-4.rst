release-4: release 1.2 judged again, on route-13 with a new ECO and swap stage
=============================================================================

release-4 closes the two misses of the base in release-3, the slew of one scan-enable net and the clock skew, by
changes to the base's ECO stage and swap stage on route-13's routed database (eco-6, in the development checkout),
and runs the sign-off of the three revisions again. Synthesis, floorplan, placement, clock tree and routing are those of
route-13, taken over by their content stamps.

The slew of the long nets
-------------------------

Sign-off's electrical check in release-3 failed on the far loads of net61184, a scan-enable net driven by the repair
buffer ``wire61201`` (a BUFx16f), at 334.6 ps against the library's 320 ps, and at FF also on net52567, driven by
``load_slew52584`` (a BUFx16f), at 322.8 ps. Both nets were already over the limit on route-13's own extraction
(345.4 and 333.5 ps), and the ECO stage's ``repair_design -slew_margin 3`` left both as they were: a trial on the
routed database listed which nets it changed, and those two had the same pins and the same driver before and after,
at a margin of 3% and of 10% alike. Release-3's record gave the case analysis on ``scan_en`` as the cause; the flow
leaves ``scan_en`` free, and its extraction gave exactly sign-off's 334.6 ps.

The ECO stage of ``7d502af`` adds a step after ``repair_design``. Each net whose pins ``repair_design`` did not change
and whose extracted slew at a load passes the limit less 10% gets a BUFx6f halfway from its driver to the centroid of
those loads, which then drives them. On route-13 that gave 20 repeaters, net61184 and net52567 among them::

  eco: repeater at (177.0, 135.7) um for 4 loads of net61184
  eco: repeater at (174.1, 42.3) um for 10 loads of net52567
  eco: 20 repeaters on long nets

The stage added 38 cells and routed 70 nets again (22 and 36 in route-13's ECO stage), with 0 router violations and 1
checker marker on a routed net. A repeater on the dispatcher's miss-buffer write net took setup to -51.3 ps at SS on
the stage's extraction, and the swap stage's threshold swaps brought it back to +9.1 ps; no pin was over a slew limit
in the swap stage's session.

The clock spread
----------------

On route-13's routed base the clock pins under two of the eight level-2 branches of the H-tree, ``htree_2_2`` and
``htree_2_3`` (above banks 0 and 1), arrived about 30 ps after the others at SS (mean 286 ps against 252 to 263 ps).
The east arm of the level-1 net ``htree_1_0_clk`` jogs about 22 um north and back on M5 and M6 on its way to them,
in the row along which the level-0 trunk also runs (the jog's cause was not looked into further), and it has 39.4 ps
of wire delay and 122 ps of slew at the level-2 inputs, against 15.6 ps and 62 ps on the west arm. Release-3's spread step
slowed only the leaf driver or the tap above the earliest pin, so it could not reach whole branches.

The swap stage of ``7d502af`` takes, above the earliest clock pin and not above the latest, the clock cell nearest the
root that is still SLVT, and keeps a slower flavor only where the spread narrows, setup stays at 5 ps or more, total
negative slack does not grow, hold stays at 4 ps or its old value, and no slew pin is added. On the new ECO stage's
database it took 7 cells::

  swap: clock spread 103.4 ps at ss (late arrivals), target 78.8 ps
  swap: clock driver htree_1_1 to BUFx16f_ASAP7_75t_R for spare_13_sdfhx1_1/CLK: spread 103.1 to 90.8 ps, worst 8.9 to 8.9 ps, hold 18.3/4.5 ps
  swap: clock driver htree_2_0 to BUFx16f_ASAP7_75t_R for bank[1].tlb_bank.hit_data[10]$_DFF_P_/CLK: spread 90.8 to 83.0 ps, worst 8.9 to 18.4 ps, hold 18.3/4.5 ps
  swap: clock driver htree_3_5 to BUFx16f_ASAP7_75t_R for spare_28_sdfhx1_1/CLK: spread 79.8 to 75.2 ps, worst 10.1 to 10.0 ps, hold 18.3/4.5 ps
  swap: 7 clock drivers take a slower flavor for the spread, now 75.2 ps at ss (late arrivals)

The others were ``htree_2_1``, ``htree_2_6`` (LVT), ``htree_4_19`` and ``htree_4_17``; three trials were refused, two
of them on hold at FF (``htree_3_4`` to RVT gave -0.4 ps). ``make clock-report`` then gave::

  SS: 15541 clock pins, insertion 310.8 ps (mean 280.8), skew 68.9 ps
  FF: 15541 clock pins, insertion 229.1 ps (mean 196.5), skew 65.8 ps

Global routing
--------------

``make global-route-overflow`` reran route-13's global-route stage with the router verbose: 0 overflow on every layer
in both steps, with the rerun's slack lines equal to the flow's (``global_route`` step 1,787,820 um of global routes,
``route_hold`` step 1,808,705 um).

Attempts
--------

The first ``make signoff SIGNOFF_FLAGS=--release``, on a clean clone of ``7d502af`` from 22:03 UTC, stopped in two
places. The base's electrical check passed every slew and capacitance item but failed on the pending rows of
release-3, which no longer matched a miss::

  FAIL  electrical   13 of 19 items passed, 1006 s
          fail pending/slew/func/SS: nothing fails under the pending row mmu:electrical:slew/func/SS: remove the row
  SIGNOFF FAIL mmu (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

and the stage-2 kill's ECO routing stopped in the router's second pass on a pin of a net that the change had not
touched::

  [ERROR DRT-1231] Pin walker\[2\].walk.stage1_fill_sent$_DFFE_PP_/SI does not have access point
  Error: eco_functional.tcl, 895 DRT-1231

``b0dcdf9`` removes the six slew rows and the row ``clock-skew`` from signoff/pending, and makes the ECO flow run a
route part that stops so again, with the pin's net listed in ``reports/eco_access.txt`` and its wire removed, at most
three times. In the development checkout the stage-2 kill then routed on the second try (279 nets, 0 router
violations, 2 checker markers on routed nets, setup +9.6 ps at SS), and the release run was started again on a clean
clone of ``8b3a399`` at 23:29 UTC. Only the real-time priority's layout of the first run was not reached.

Sign-off of the base
--------------------

The base's sign-off took 50 minutes beside the ECO flows::

  PASS  electrical   13 of 13 items passed, 1329 s
  PASS  slack        36 of 36 items passed, 1348 s
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed, 2344 s
  PASS  clocks       10 of 10 items passed
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst slew is now 293 ps at SS (``_106953_/A``). The project's own checks all passed, each broken case failing:
clock-report (insertion 310.8 ps, skew 68.9 ps at SS), vt-share (5,088 of 116,872 cells SLVT, 4.4%), check-floorplan
(28 of 28), scan-sim (16 chains, 1,099 shifts) and xsim (20 control outputs over 902 edges, none unknown). The base
is signed off.

.. list-table:: The base of release 1.2 before and after (sign-off figures of each run's report.json)
   :header-rows: 1

   * - figure
     - release-3
     - release-4
   * - placed cells, cell area
     - 117,122, 17,692 um2
     - 117,142, 17,695 um2
   * - setup at SS, hold at FF
     - +7.3 ps, +4.5 ps
     - +10.0 ps, +4.5 ps
   * - worst slew at SS
     - 334.6 ps (3 pins over 320 ps)
     - 293.0 ps
   * - clock insertion, skew and mean arrival at SS (``make clock-report``)
     - 310.7 ps, 87.9 ps, 266.0 ps
     - 310.8 ps, 68.9 ps, 280.8 ps
   * - port registers from the mean, clock slew at TT
     - 40.8 ps, 52.5 ps
     - 37.6 ps, 52.5 ps
   * - power on the workload, static IR drop
     - 90.42 mW, 1.880%
     - 90.41 mW, 1.880%
   * - wire length, DRC on the drawn windows
     - 1,578,377 um, 0 on 177 of 882
     - 1,578,700 um, 0 on 177 of 882

The mean clock arrival rose by 15 ps at SS, because the spread step slowed the early half of the
tree, so a top balanced to release-3's base must be balanced again (doc/integration.rst, Clock).

Hand-off of the base
--------------------

``make handoff REVISION=base HANDOFF_THREADS=4`` wrote the base's views from the release run's database and sign-off
results, in the development checkout with the release build linked in, beside the ECO flows and sign-offs. The
manifest is complete (timing, IR and equivalence pass, ``mmu.spef`` equal to sign-off's parasitics). The hand-off
SDC measures the port budgets against ``bank[3].tlb_bank.miss_data[26]``, within 0.56 ps (SS), 0.60 ps (TT) and
0.26 ps (FF) of the registers that the block's constraints take. ``make handoff-check REVISION=base`` passed all 8
comparisons: in both modes at SS and FF the views lie within -1.7 to 0.0 ps of flat timing (2,960 figures each, limit
5 ps), and the hand-off SDC within 0.564 ps of ``constraints/`` (3,060 port slacks each, limit 1 ps), with all 15,523
registers and 18 memories clocked and all 32 scan ports timed on both sides. The ECO revisions' views, their checks,
the broken cases of ``make handoff-check-all`` and ``make handoff-pins`` were not run on this release.

The ECO revisions
-----------------

Both ECO flows ran again on the new base, one after the other beside its sign-off.

- Stage-2 kill: 140 cells added or moved (limit 300), new logic at +180.1 ps before routing. Its routing stopped on
  DRT-1231 at ``walker[2].walk.stage1_fill_sent$_DFFE_PP_/SI``, as in the first run, and routed on the second try
  (279 nets, 0 router violations, 2 checker markers on routed nets); setup +9.6 ps at SS and hold +4.5 ps at FF after
  the swap stage, which swapped nothing.
- Real-time priority: 262 cells of edits, 37 of them flops, and 276 cells added or moved in all; its new logic came
  out at -172.0 ps at SS before routing, -287.1 ps on its routed wires, and -94.8 ps after 1,050 threshold swaps of
  the swap stage (-71.5 ps on release-3's base), hold +4.5 ps at FF; the router's checker left 4 markers on routed
  nets. The swap stage's session also listed 21 pins over the slew limit, the worst on the real-time bits' crossings
  to the banks (``rtprio_real_time_6_far/A`` at 511.8 ps), which the swap stage cannot mend.

Sign-off of the stage-2 kill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mmu_s2kill.toml --release`` took 47 minutes, after the base's::

  ERROR equiv        5 of 6 items passed, 2252 s
          error registers: 174 of 15425 registers' next states are undecided: bank[0].tlb_bank.hit_attr[0], bank[0].tlb_bank.hit_attr[1], ...
  SIGNOFF FAIL mmu-s2kill (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

Every other item passed: setup +9.6 ps at SS, hold +4.5 ps at FF, power 90.41 mW, static drop 1.880%, DRC 0, the
frozen check and the record. The outputs, clocks, resets and macro inputs were all proved equal to the ECO's
synthesised netlist; the undecided registers are the banks' ``hit_attr`` and others outside the change, which the
command's ABC script leaves at its conflict limit, as it left 9 registers of the real-time priority on release 1.1.
The project's own checks of the revision passed: the ECO count (140 of 300, its broken copy failing), scan-sim,
clock-report (skew 68.9 ps at SS), vt-share (4.3%) and xsim. ``make eco-equiv-miter-s2kill``, the
stand-in for the equivalence item, proved the check's miter with every output ORed into one::

  UNSATISFIABLE  Time =   737.28 sec

in 12 minutes, and its broken case fails a satisfiable miter.

Sign-off of the real-time priority
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mmu_rtprio.toml --release`` started at 02:12 UTC, after the stage-2 kill's. By 02:36 it had
failed three checks, each under a pending row, and passed the others that had ended (bench, design, coverage,
frozen, crossings, rtl, lvs, macros, power, mutants)::

  FAIL  electrical   7 of 13 items passed, 1259 s
          fail slew/func/SS: 21 pins over; worst rtprio_real_time_6_far/A 0.5117 ns (at most 0.32), rtprio_real_time_3_far/A 0.5056 ns (at most 0.32)
  FAIL  slack        35 of 36 items passed, 1265 s
          fail setup/func/SS: -0.094754 ns (at least 0), port[7].miss_port.buffer_entry1[0]$_DFFE_PP_/QN to bank[1].tlb_bank.request_packet[44]$_DFF_P_/D; 131 of 33844 endpoints miss, by 2.986 ns in all
  ERROR equiv        5 of 6 items passed, 1289 s
          error registers: 19 of 15462 registers' next states are undecided: bank[3].tlb_bank.hit_attr[0], ...

By 02:58 drc, ir, clocks, exceptions, constrained and sdc had passed as well; its routing, goals and record checks were
still running at landing, and so were the revision's own
checks that follow, its ``iprove`` stand-in among them. ``signoff run signoff/mmu_rtprio.toml --only placement,goals
--record`` then wrote its placement figures on the 2:1 die to runs/signoff.csv, which still held release 1.0's.

The slew misses are on the edit's own nets: each real-time bit's inverter, placed beside its register, drives the
whole crossing of about 190 um to the BUFx4f at the banks, and the cut gates behind those buffers see the same slow
edges. signoff/pending now holds them (``mmu-rtprio:electrical:slew/...``) beside the setup row, and the "tool:" row
of the equivalence carries the new count.

CI
--

The changes of this release lie outside ``make ci`` (the base's ECO and swap stages, the ECO flows, signoff/pending
and documents), and CI runs on a clean clone at the landing. It was not run separately in this work.

What was not run or not checked
-------------------------------

- The end of the real-time priority's sign-off and its own checks, and so ``make signoff``'s overall
  verdict line.
- The ECO revisions' hand-off views, ``make handoff-check-all`` with its broken cases, and ``make handoff-pins``.
- The rise of the static drop from 1.556% (release 1.1's die) to 1.880%.
- A select for the real-time priority that meets timing within the cell limit.
