release-3: release 1.2, the three faults of release 1.1 mended in one new layout
================================================================================

release-3 is the layout and sign-off of release 1.2. Release 1.1 had three faults that change the RTL, the real-time
priority patch and the floorplan. Because the outline had to change, and the build of release 1.1 was no longer on the
machine, the base was laid out anew from synthesis in one pass with all three mends (route-13, in the development
checkout), and ``make signoff SIGNOFF_FLAGS=--release`` was then run on a clean clone of ``481112b``, which took the
base's stages by their content stamps, from 19:16 UTC on 15 cores. It was stopped before the functional ECOs'
sign-offs, so only the base was judged by the sign-off command. Release 1.2 is not signed off.

The faults
----------

Reset handshakes (every revision). The ready outputs and ``ace_arvalid`` were cleared by the distributed reset, which
acts from L2, the third edge at which ``rst_n`` is sampled low. A request or a sync raised after L1 was therefore
taken at L2 and lost when the registers behind the port were reset at the same edge, and a read address waiting on
``ace_arready`` stayed valid at L0 to L2 while the interconnect port was reset with the block. ``rst_n`` itself now
clears those registers, so they are low from the edge after L0. The reset run of the bench gained the cases of
``tests/cases/case_reset_handshake.svh`` and a pin rule for every reset. On the RTL of ``fe0b4a4`` it fails::

  ERROR cycle 1278: ready sampled high at edge L2: req_ready=11111111 inv_ready=1, req_valid=11111111 inv_valid=1
  ERROR cycle 1278: ace_rready sampled high at edge L2
  ERROR cycle 11733: ace_arvalid sampled high at edge L1, with rst_n low since L0

and on the mended RTL all 12 runs pass. A 13th bench run was first tried for the cases, and sign-off's design check
refused it (``bench/runs: 13 runs (at most 12)``), so they run at the end of ``+test=reset``.

Real-time first cycle (rtprio). Each bank's class select was a register loaded from the real-time candidates of the
cycle before, so a real-time request lost its first cycle at a busy bank to a best-effort port (a 7-cycle hit), and
the cycle after a real-time burst passed with no grant. The select is now the OR of the bank's real-time candidates
in the grant cycle. The patched bench gained a case of single real-time hits against seven best-effort streams and a
pin-level class check of every group. On the patch of release 1.1 it fails::

  real-time port 6's single hits on bank 1: ... latencies 6 cycles: 11, 7 cycles: 89
  ERROR ... 89 of 100 real-time requests passed over for a best-effort grant while they waited
  ERROR ... 100 cycles with no grant while requests waited

and on the mended patch every rtprio run passes with all real-time hits at 6 cycles.

Outline (every revision). The floorplan set the core height to sqrt(area / 2) and put the 4.32 um margin around it,
so the die was 402.192 x 209.520 um (1.920:1), and the floorplan check compared the setting ``aspect_ratio`` with 2
without reading the layout. The core width is now twice the core height plus twice the margin, which makes the die
exactly 2:1, and the check measures the die. On a copy of the new placement with a die of 1.92:1 the check fails::

  FAIL  die aspect ratio 2:1 within 0.5%: 414.720 x 216.000 um, 1.9200

The flow
--------

The stages were first built in the development checkout, on 15 cores at the flow's fixed 8 threads, and the release
clone took them over by their content stamps. Placement ran twice: the first stopped after global placement,
because the spare grid gave 89 groups on the wider die and the configuration still expected 86 (``Error: place.tcl,
34 spares: the grid gives 89 groups, not 86``); the count was set to 89 and the stage run again.

.. list-table::
   :header-rows: 1

   * - stage
     - release-3 (route-13's stages)
     - release 1.1 (route-12)
   * - synthesis, floorplan
     - 86,421 cells; core 406.080 x 198.720 um, die 414.720 x 207.360 um, 45.9%
     - 86,668 cells; core 393.552 x 200.880 um, die 402.192 x 209.520 um, 46.8%
   * - placement
     - setup -19.6 ps, TNS -120.9 ps; 102,859 cells with 10,270 taps and 1,869 spares and ties; 50.23%
     - setup -28.1 ps, TNS -832.2 ps; 102,348 cells
   * - clock tree
     - setup +0.3 ps at SS, hold +8.7 ps at FF; taps balanced to 318.8 ps, leaves to 313.3 ps
     - setup -0.0 ps, hold -5.4 ps; 315.5 ps and 309.4 ps
   * - global routing and repair
     - setup -148.0 ps on global routes, +35.3 ps after repair; hold +15.0 ps at FF after hold repair
     - setup +34.3 ps, hold +7.4 ps at FF
   * - detailed routing
     - 0 violations; setup -24.3 ps at SS, hold +2.2 ps at FF on its extraction; 1,578,308 um of wire
     - 0 violations; setup -35.2 ps, hold -3.5 ps
   * - ECO stage
     - 22 cells added or of another outline, 5 swapped in place, 36 nets routed again; the router's checker left
       1 marker on a routed net
     - 13 cells, 47 swapped, 26 nets; 0 markers on routed nets
   * - swap stage
     - 1 slew driver to SLVT, 8 clock drivers to RVT for the spread; setup +7.3 ps at SS, hold +4.5 ps at FF
     - 11 clock buffers to RVT for useful skew; setup +6.7 ps, hold +5.1 ps

The global router's overflow was not measured on this layout: ``make global-route-overflow``, which reruns the
stage with the router verbose, was not run. Detailed routing ended with no violation.

The clock spread
----------------

``make clock-report`` on the finished base first gave::

  SS: 15541 clock pins, insertion 310.7 ps (mean 266.0), skew 94.5 ps
  FAIL  skew 94.5 ps, over 80

The clock tree stage had balanced the tree to 68.3 ps on estimated wires. The earliest pins, at 216 to 230 ps, were on
leaf buffers that drive one to three registers, most of them the three spare flops of a group, and on a few gate
clones. The latest, at up to 310.7 ps, were under bank 1's and bank 0's pipeline gate clones, below the level-2
buffer ``htree_2_2``, whose stage took 74.9 ps against 41.6 ps for ``htree_2_6`` on another branch. The swap stage of
``51ef690`` slows the driver of the earliest clock pin by flavor while the spread is over the limit less a margin.
Seven leaves (six of them spare-flop leaves) and one tap went to RVT, each adding 8 to 11 ps to its pins with setup and
hold unchanged, and the stage stopped at a gate clone that is no longer SLVT::

  swap: clock spread 103.4 ps at ss (late arrivals), target 78.8 ps
  swap: clock driver clock_leaf_558 to BUFx2_ASAP7_75t_R for port[4].miss_port.queue_enable$_DFF_P_/CLK: arrival 231.5 to 239.3 ps, worst 7.3 to 7.3 ps, hold 24.2/4.5 ps
  swap: earliest clock pin bank[3].tlb_bank.hit_data[20]$_DFF_P_/CLK (bank[3].tlb_bank.pipeline_gate.gate_clone206/GCLK) has no faster driver left to slow
  swap: 8 clock drivers take a slower flavor for the spread, now 95.5 ps at ss (late arrivals)

``make clock-report`` then gave a skew of 87.9 ps at SS, still 7.9 ps over the limit. The late end, behind the slow
level-2 branch, is out of reach of flavor swaps, which only slow a driver. Closing it needs the tree itself: the
level-2 buffer's wire, or the balance of the taps against routed wires.

Attempts
--------

The first ``make signoff`` on a clean clone of ``51ef690`` passed ``SIGNOFF_FLAGS="--release --record"``, so that the
figures that the new outline moves would be written as they were judged. The command refuses that pairing::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so ``signoff run signoff/NAME.toml --only placement --record`` was run on the base and on the stage-2 kill, whose die,
core and cell areas lie 2.0 to 3.2% from release 1.0's record (``657df25``); power (+1.3%), wire length (+1.3%) and
the slacks lie within the record's tolerance. The same run's real-time priority ECO then stopped in its swap stage::

  Error: eco_swap_apply.tcl, 57 swap: no instance invalidate.real_time[2]$_SDFFE_PP0P__QN_eco_buffer or master BUFx12f_ASAP7_75t_SL

The ECO flow's buffer on a long new net is named after the net's driver pin, here a new register's, whose name the
database keeps with escaped brackets; the swap list is read back as a Tcl list, which drops the escapes. The edit of
``481112b`` puts the real-time bit's own inverter and BUFx4f back on the crossing, so the long net is driven by a cell
of a plain name, as in release 1.1. In that stopped run the swap stage had taken the real-time priority from -273.1 ps
to -73.6 ps at SS on its extracted wires by 928 threshold swaps before it stopped. The release run was started again
from ``481112b``.

Sign-off of the base
--------------------

``signoff run signoff/mmu.toml --release`` in the second run took 47 minutes beside the ECO flows::

  FAIL  electrical   7 of 13 items passed, 1031 s
          fail slew/func/SS: 3 pins over; worst scan_enable_buffer_0_67/A 0.3346 ns (at most 0.32), scan_enable_buffer_0_64/A 0.3346 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 1038 s
  PASS  ir           2 of 2 items passed, 1445 s
  PASS  drc          3 of 3 items passed, 1856 s
  PASS  clocks       10 of 10 items passed, 2236 s
  PASS  routing      6 of 6 items passed, 2755 s
  PASS  goals        5 of 5 items passed, 0 s
  FAIL  record       15 of 16 items passed, 0 s
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect_ratio
  SIGNOFF FAIL mmu (not signed off): 26 passed; failed: electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The slew miss is on one net: the repair buffer ``wire61201`` (BUFx16f, which the swap stage had already taken from RVT
to SLVT for this slew) drives 11 scan-enable buffers over 79 x 39 um, and the three farthest inputs see 334.6 ps at SS
(337.1 ps at FF) against the library's 320 ps. The flow leaves ``scan_en`` free and its own extraction gives the
same slew, but the ECO stage's ``repair_design`` left that net and one other of a BUFx16f as they were (the cause was
found in release-4, which adds a repeater step for such nets). The goal ``die_aspect_ratio``
is new in the locked limits and was not in the record; ``signoff run --only placement,goals --record`` wrote it (2.0)
for the base and the stage-2 kill after the run. The project's own checks, run by ``make signoff-base``:

- ``make clock-report``: insertion 310.7 ps, skew 87.9 ps at SS, FAIL (limit 80 ps); its broken case fails.
- ``make vt-share``: 5,080 of 116,852 cells SLVT (4.3%).
- ``make check-floorplan``: 28 passed, 0 failed, with the die at 414.720 x 207.360 um (2.0000); the turned macro, the
  removed spare group and the 1.92:1 die each fail.
- ``make scan-sim``: 16 of 16 chains pass after 1,099 shifts.
- ``make xsim``: no control output unknown.

.. list-table:: The base of release 1.2 beside release 1.1 (sign-off figures of each run's report.json)
   :header-rows: 1

   * - figure
     - release-2
     - release-3
   * - die
     - 402.192 x 209.520 um, 84,267 um2
     - 414.720 x 207.360 um, 85,996 um2
   * - placed cells, cell area
     - 115,198, 17,411 um2
     - 117,122, 17,692 um2
   * - setup at SS, hold at FF
     - +6.7 ps, +5.1 ps
     - +7.3 ps, +4.5 ps
   * - clock insertion and skew at SS, port registers from the mean, clock slew at TT
     - 292.4 ps, 74.7 ps, 39.2 ps, 55.3 ps
     - 310.7 ps, 87.9 ps, 40.8 ps, 52.5 ps
   * - power on the workload, clock, leakage
     - 89.49 mW, 9.47 mW, 2.638 mW
     - 90.42 mW, 10.19 mW, 2.596 mW
   * - static IR drop, worst net
     - 1.556%
     - 1.880% (13.2 mV)
   * - wire length, DRC on the drawn windows
     - 1,555,799 um, 0 on 173 of 861
     - 1,578,377 um, 0 on 177 of 882

The drop rose with the new die, whose bump sites fall on other straps (``make power-sources`` writes 382 VDD and 395
VSS feed points); it was not looked into.

The ECO revisions
-----------------

Both ECO flows ran again on the new base, one after the other beside its sign-off.

- Stage-2 kill: 140 cells added or moved (limit 300), new logic at +188.8 ps before routing, setup +7.3 ps and hold
  +4.5 ps after the swap stage, which swapped nothing; the router's checker left 3 markers on routed nets.
- Real-time priority: 262 cells of edits, 37 of them flops; its new logic came out at -188.6 ps at SS before routing, 233.6 ps
  short of the ECO flow's 45 ps margin, against -5.3 ps with release 1.1's registered select. On its routed wires it
  was at -264.1 ps at SS, and the swap stage's threshold swaps of 895 cells brought it to -71.5 ps, hold +4.5 ps at FF::

    swap: extracted: setup -264.1 ps, hold 24.3 ps at ss
    swap: swapped: setup -71.5 ps, hold 24.3 ps at ss
    swap: 895 cells to swap

  The remaining miss is close to the -73 ps that the placed-base estimate gave for the cut gate alone with an ideal
  select, so the cost lies in the cut on the late requests as much as in the select; the router's checker left 4
  markers on routed nets.

The run was stopped at 20:23, after the real-time priority's swap stage and before the sign-off of either ECO, so
neither has a verdict on this base.

CI
--

``make ci`` was not run on a clean clone in this work. Its parts ran on the same inputs: ``make check-function`` on a
clean clone of ``52de147`` (641 s at 3 jobs; design, bench 15 of 15, coverage 99.74% and 99.75%, mutants 93.3% and
100% pass), and on route-13's placement, which CI's flow reproduces at its fixed 8 threads, ``signoff run --early``
(lock, placement, exceptions, constrained and sdc pass; SIGNOFF PARTIAL) and ``make check-floorplan`` with its three
broken copies. A first try of the function checks with the reset cases as a 13th bench run failed the design check
(``bench/runs: 13 runs (at most 12)``).

What was not run or not checked
-------------------------------

- The sign-off of both functional ECOs, and so the real-time priority's equivalence, whose "tool:" row rests on
  release 1.1's run.
- ``make global-route-overflow``, the hand-off views and ``make handoff-check-all``.
- The rise of the static drop from 1.556% to 1.880%.
- A fix of the late clock branch and of the scan-enable net's slew; both need a change ahead of the routed database.
