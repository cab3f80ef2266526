# mmu

`mmu` is the shared two-stage MMU of one eight-core real-time cluster. It serves the cores' L1 TLB misses on eight
valid/ready ports from a 4,096-entry L2 TLB in four banks, walks stage-1 and stage-2 page tables with eight walkers
that read descriptors by ReadOnce on an ACE5-Lite manager port, keeps a 256-entry walk cache, and removes entries on
the invalidate channel, which also carries context and control writes. It is built flat in ASAP7 at 800 MHz with
16 `fakeram_256x128` TLB ways and 2 `fakeram_256x64` walk-cache macros.

![layout](doc/images/mmu_layout.png)

The picture is the finished base with spare cells of run `route-12` (the frozen RTL through the whole flow of commit
`23380a4`, which is not signed off yet, see Status): wire density of M2 to M7 (darker where more wire runs, tinted by
layer) around the row of 18 macros, drawn by `make layout-picture`'s script from the final DEF. The placement picture
of the same run, coloured by unit with a legend and with the 86 spare groups on top, is doc/images/mmu_place.png
(`make picture`).

## Status

**Release 1.1 is not made yet.** It puts spare cells into the base for a later change on the metal layers alone.
The specification has a section "Spare cells" (86 groups of 17 gates, 3 scan flops and a tie cell, on a grid that
puts a group within 30 um of every point, 1,720 spares or 2.0% of the logic cells), reviewed against a fix of 50
gates and 8 flops in each unit before the run (doc/design_review.rst, rows X1 to X7). The placement stage inserts the
groups with `flow/spares.tcl` after global placement (place-11), `make check-floorplan` counts them, checks their
ties, chains and reach and fails a copy with a group removed, and the hand-off lists them in `mmu_spares.csv`. The
hand-off's `mmu_shift.sdc` now clocks every register in plain OpenSTA and times every scan port (runs/handoff-4.rst,
on release-1's databases). The run meant as the release, `make signoff SIGNOFF_FLAGS=--release` on a clean checkout
of commit `23380a4` (route-12), passes every check of sign-off on the base but setup: -17.1 ps at SS on 7 endpoints
from the banks to the dispatcher's miss buffer, after the ECO stage, with the record check failing on the same figure
(runs/route-12.rst). Of the project's own checks, all passed (clock report, SLVT share, floorplan and spare check,
scan shift through 16 chains of up to 970 flops) but the broken case of the SLVT check, whose generator the spares'
do-not-touch mark stopped; it is fixed in commit `e9cf724`. Both rows stand in signoff/pending. Release 1.0.1 stays the delivered design, and its layouts and
figures (release-1) are those of the table below. The functional ECOs were not rebuilt on the new base.

| figure (base) | release-1 | route-12 (spare cells) | change |
|---|---|---|---|
| placed cells (taps and fill aside) | 113,519 | 115,198 | +1,679 (1,806 spares and ties) |
| cell area | 17,159 um2 | 17,411 um2 | +252 um2 (+1.5%) |
| placed utilization (cells, taps, macros) at placement | 50.74% | 51.07% | +0.33 points |
| leakage power (sign-off's corner) | 2.637 mW | 2.638 mW | +0.001 mW |
| total power on the workload | 89.27 mW | 89.51 mW | +0.24 mW (clock +0.14) |
| setup at SS, hold at FF | +8.5 ps, +6.3 ps | -17.1 ps, +5.1 ps | -25.6 ps, -1.2 ps |
| clock insertion and skew at SS (`make clock-report`) | 299.4 ps, 77.0 ps | 292.4 ps, 74.7 ps | -7.0 ps, -2.3 ps |
| static IR drop | 1.555% | 1.556% | +0.001 points |
| global routing overflow (`make global-route-overflow`) | 0 on every layer | 0 on every layer | |
| routing, DRC, LVS, IR, power, equivalence, function checks | pass | pass | |

**Release 1.0.1** is commit `56f3c6f`, with the documents and run records of the commits after it, which change no
file that a build reads. It changes the hand-off alone. No stage of the flow from synthesis to GDS and no sign-off
configuration changed, so the layouts, the databases and every layout and sign-off figure below are release 1.0's
(release-1). Each revision's hand-off now holds its mode constraints as plain SDC, with the port budgets against a
register clock pin by name and no sourced file, and timing views of mode `shift` beside those of mode `func`. `make
handoff-check` holds every port of both modes at SS and FF to flat timing (views within 1.4 ps) and the plain SDC to
`constraints/` in OpenSTA on the hand-off netlist (port slacks within 0.908 ps), on all three revisions
(runs/handoff-3.rst). The global router's overflow on route-10, from the stage rerun with the router verbose, is 0
on every layer (runs/overflow-1.rst). `make ci` now runs the function checks beside the flow, and passed on clean
clones of `56f3c6f` in 30.0 and 28.3 minutes (runs/ci-1.rst). The ECOs' equivalence check, run again on the
release-1 databases, leaves the same registers undecided (runs/equiv-1.rst), so the stage-2 kill and the real-time
priority are still not signed off.

**Release 1.0.** One `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit `3daa6b8` rebuilt every stage
from the frozen RTL and both functional ECOs, and ran the sign-off command with its release bars on each revision
(runs/release-1.rst). The base is signed off: `SIGNOFF PASS mmu: 28 passed`, with every own check of the project
passing (scan shift through every chain, four-state reset, clock insertion and skew, SLVT share, floorplan and scan
check). The stage-2 kill and the real-time priority are not signed off. With the release bars each ends in `SIGNOFF
FAIL ... 28 passed; failed: equiv`, since the bars let no pending row stand, and without them in `SIGNOFF OPEN`
(signoff-5). Equivalence is their only miss: the command's proof stops at its conflict limit on registers outside the
change (a "tool:" row), and the project's stand-in proves the check's own miter. Every own check passes on both. The
hand-off views of the same build were written by `make handoff` at commit `d9e58b3`, which changes only the hand-off
scripts and documents, and agree with flat timing within 1.4 ps (runs/handoff-2.rst).

The RTL is frozen at commit `531ae77`. The release build reproduced route-10 exactly (the same final DEF and netlist,
runs/release-1.rst), so the figures below come from route-10 (runs/route-10.rst) and its sign-off, signoff-5
(runs/signoff-5.rst), and equal release-1's, unless a row names another run. route-10 is route-9's routed database
through the ECO, swap and finishing stages of commit `957dba9`, whose earlier stages are unchanged since route-9.

route-10 differs from route-9 in the ECO stage's detailed routing alone. Until route-9 the stage routed only the nets
that its repair changed and held every other net as special wiring, against which the router does not judge corner
spacing and end-of-line rules: 129 routing and 37 DRC markers were left on its nets. It now routes with every net
regular and in place, so the router sees every neighbour (runs/eco-5.rst). Its first pass works over the whole die
from the routed wires (13 minutes and 28 GB, against 4 minutes and 16 GB), and it ends with no marker in sign-off's
routing check or DRC. Setup at SS came out at +8.5 ps with no threshold swap in the swap stage, against +5.1 ps after
8 swaps on route-9.

The functional ECOs (doc/spec.rst, "Stage-2 kill" and "Real-time priority") are patches in eco/ with their bench
cases, gate-level edits and sign-off configurations (signoff/mmu_s2kill.toml, signoff/mmu_rtprio.toml). Their function
checks pass on the patched trees (runs/eco-s2kill-function.rst, runs/eco-rtprio-function.rst). Both run on the base's
routed database with the same in-place routing, and the ECO flow drives each new net longer than 120 um through a
BUFx12f next to its driver (runs/eco-5.rst). Every check of sign-off passes on both but equivalence, which stays open
on a pending row whose reason starts with "tool:" (Open, below).

For release 1.0, `make ci` (`.ci/run`, empty HOME) passed on clean clones of `3daa6b8` in 32.3 minutes and of
`d9e58b3` in 33.3 minutes, and the commit after them changed documents and run records only. For release 1.0.1 it
passed on two clean clones of `56f3c6f` in 30.0 and 28.3 minutes (runs/ci-1.rst), and the commits after it change
documents and run records only.

| target | limit | measured | run |
|---|---|---|---|
| lookups per 1,000 cycles, four conflict-free streams | at least 4,000 | 4,000 | bench `+test=workload`, signoff-5 |
| hit latency without conflict or backpressure | at most 7 cycles (plan 6) | 6 | every bench run, signoff-5 |
| bench runs | all pass | BENCH PASS, 15 of 15 items | signoff-5 |
| line and branch coverage | 90% | 99.74% and 99.75% | signoff-5 |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 100%; survivors 28 and 12 (below) | signoff-5 |
| gate-level bench, equivalence, RTL match, crossings, structure | pass | pass; the RTL match rests 190 of 48,810 compare points (`hit_attr` of the banks) on 20,000 random cycles | signoff-5 |
| scan shift through every chain | pass | SCAN PASS, 16 chains of up to 954, 1,082 shifts | `make scan-sim` in signoff-5 |
| four-state reset simulation | no unknown control output | XSIM PASS, 20 outputs over 902 edges | `make xsim` in signoff-5 |
| size | about 50,000 instances (estimate) | 86,668 cells at synthesis, 113,519 placed (taps and fill aside) with 18 macros | signoff-5 |
| cells | at most 100,000 at synthesis (limits file) | 86,668 | signoff-5 |
| utilization at floorplan | 47% | 46.8% | route-9 |
| outline | 2:1, at most 87,600 um2 | 393.552 x 200.880 um core, 402.192 x 209.520 um die (84,267 um2) | signoff-5 |
| scan | 16 chains, at most 1,000 flops | 16 chains of at most 954 (15,256 flops) | `make check-floorplan` in signoff-5 |
| setup at SS | met on extracted wires | met, worst +8.5 ps | signoff-5 |
| hold, every corner and mode | met on extracted wires | met, worst +6.3 ps (FF) | signoff-5 |
| insertion and skew at SS | 350 ps and 80 ps (aim 300 and 60) | 299.4 ps and 77.0 ps | `make clock-report` in signoff-5 |
| insertion and skew at FF | reported | 217.1 ps and 60.8 ps | `make clock-report` in signoff-5 |
| clocks at the port registers and clock slew | within 62.5 ps of the mean, 60 ps slew at TT | pass (38.6 ps from the mean, clock slew 56.2 ps) | signoff-5 |
| slew, capacitance and fanout | Liberty's and the SDC's limits | pass | signoff-5 |
| global routing overflow | none | 0 on M1 to M7 (max H / max V / total 0 / 0 / 0) after each global routing of the stage | overflow-1 (route-10's stage rerun, router verbose) |
| detailed routing | no violation | none: 0 from the router, and sign-off's routing check passes | route-9, route-10, signoff-5 |
| DRC, rules beyond a stock block's | none | none on 173 of 861 windows | signoff-5 |
| LVS | no short or open | no short, no open | signoff-5 |
| static IR drop | 2% on each net | 1.56% on VDD (10.9 mV, bank 1 way 1), 1.55% on VSS (10.8 mV, bank 1 way 2) | signoff-5 |
| power | reported | 89.3 mW | signoff-5 |
| SLVT share | at most 32% | 7,794 of 113,338 cells (6.9%) | `make vt-share` in signoff-5 |
| parasitics | every loaded net extracted | pass | signoff-5 |
| hand-off timing views against flat timing | within 5 ps | within 1.4 ps on every port (2,960 figures a mode and corner) in modes `func` and `shift` at SS and FF on all three revisions, with the early views read for early paths | `make handoff-check`, handoff-3 |
| hand-off SDC against `constraints/` | every port's slack within 1 ps, read in OpenSTA without the sign-off tool's file | within 0.908 ps (3,060 port slacks a mode and corner) at SS and FF on all three revisions; in mode `shift` with every register clocked on both sides and all 32 scan ports timed, within 0.907 ps | `make handoff-check`, handoff-3, handoff-4 (release-1's databases) |
| stage-2 kill ECO | SIGNOFF PASS, at most 300 cells added or moved | 155 cells (17 of them buffers of long new nets); setup +8.4 ps, hold +6.6 ps; slew, routing, DRC, LVS, frozen and every other check pass; open: equivalence, 2 registers that the check leaves undecided at its conflict limit (a "tool:" row), which the stand-in proves | signoff-5 |
| real-time priority ECO | SIGNOFF PASS, at most 300 cells added or moved | 269 cells (41 flops, 20 buffers of long new nets); setup +7.9 ps, hold +6.3 ps; slew, routing, DRC, LVS, frozen, clocks and every other check pass; open: equivalence, 6 registers that the check leaves undecided (a "tool:" row), which the stand-in proves | signoff-5 |

The size is well over the estimate of 50,000, and the walker count does not explain it. `make unit-size` measures the
units (doc/spec.rst, Sizes and margins): the eight miss ports with their request buffers and response queues, the
dispatcher with its 32-entry miss buffer and the four banks' pipelines hold most of the cells, and each walker adds
about 2,100. `NUM_WALKERS` is 8, the bottom of the accepted range of 8 to 16 and the value nearest the estimate, which
leaves 13,669 cells under the limit of 100,000 for the two ECOs.

### RTL freeze

The RTL is frozen at commit `531ae77`, the last commit that changed rtl/. Commit `4c5662b` closed one batch of changes,
each with its reason in doc/design_review.rst (rows G1 to G7, from a review of the changed specification before the
RTL was written):

- `NUM_WALKERS` from 12 to 8, by the size rule above.
- Every clock-gate enable comes from a register of its own, loaded from the previous cycle's state. In signoff-1 the
  enables were decoded from the dispatcher's and crossbars' outputs and missed setup by up to 191.9 ps at the gates'
  early clock. The specification derives the enable's budget at the gate (Clock tree).
- Stage-2 read permission. The response had carried stage-2 write permission but not read permission, so a stage-2
  mapping that denied reads translated as readable (found by a surviving mutant on S2AP[0]). The response now has a
  fault bit at 39, attribute bit 8 for stage-2 read permission, and fault code 9 when stage 2 denies the walker's own
  read of a stage-1 table (doc/interface.rst and doc/spec.rst, Walks).

Commit `531ae77` followed from a failing test: the four-state reset simulation (`make xsim`) found every context's
clock gate with an unknown enable after reset, because the context write enables were a one-hot shifted by the
packet's unknown index. They are now a decode of the same function, and the simulation passes. Later RTL changes need
a reason from a report, a review finding or a failing test, and each is named in its commit.

### Open
- The base with spare cells misses setup at SS by 17.1 ps (route-12, 7 of 33,744 endpoints, bank hit registers to the
  dispatcher's miss buffer). Setup fell 69.5 ps from global routes to the extraction of detailed routing, past the
  45 ps margin of the global-route stage's repair, and the ECO stage repairs only by threshold swaps and sizing, while
  the failing paths are SLVT already and are long wires with the capture clock 57 ps early (runs/route-12.rst). Until
  the base closes, release 1.1, its ECO revisions and their hand-off wait.
- The functional ECOs (runs/signoff-5.rst): both pass every check of sign-off but equivalence (the next item). Routing
  in place left no marker, the buffers of long new nets cleared every slew pin, and setup is +8.4 and +7.9 ps with no
  threshold swap. The real-time priority's real-time hit latency is 7 cycles, the specification's limit, because the
  class select is a register (doc/design_review.rst, P7). The ECO configurations include the ECO run's list of new
  registers, so their function checks run only after `make eco-NAME`.
- Equivalence of both ECOs (a pending row whose reason starts with "tool:"). Sign-off's check leaves bank registers
  outside the change undecided (the banks' `hit_attr`, 2 on the stage-2 kill and 6 on the real-time priority, in
  signoff-5, in a run of the check alone on the same databases, in release-1, and in runs of the check alone on the
  release-1 databases, runs/equiv-1.rst), since its ABC script stops at 50,000 conflicts (`&fraig -x -C 50000; &sat
  -a -z -C 50000` in its log), where the base's proof decides them all. ABC's own `iprove` proves the miter that the
  check wrote (`equiv/abc.aig` in its folder) unsatisfiable, with every output ORed into one, in seconds. `make
  eco-equiv-miter-NAME` does that as the stand-in, and `make eco-equiv-miter-broken-NAME` shows it failing a miter
  with a satisfiable output (tests/cases/sat_miter.blif). The stand-in solves the check's own
  miter; it does not build one of its own. The item stays open until the command decides it, and the release bars
  count it as a failure.
- Hand-off views of the stage-2 kill and the real-time priority are for trial integration only, since neither is
  signed off. On the release build their hand-off leaves the manifest incomplete, because the release bars turn the
  open equivalence item into an error (runs/release-1.rst).
- `make ci` takes 28 to 31 minutes on clean clones, against the aim of 20 (runs/ci-1.rst, runs/ci-2.rst). Synthesis,
  the power grid, placement repair and the placed-design checks alone come to about 18 minutes besides global
  placement (9 to 10), so a higher thread count would have to make global placement five times faster; no other
  count was run, and the flow repeats exactly only at its fixed count of 8.
- Sign-off times no path from `scan_en`, which both modes hold by case analysis. Its arcs in the hand-off's shift
  views are held to flat timing by `make handoff-check` alone (doc/integration.rst, Not checked).
- The hand-off shift SDC holds the clock gates' test-enable pins as don't care (`set_logic_dc`), so that plain OpenSTA
  keeps the gates' rising clock arc and clocks every register (runs/handoff-4.rst). No sign-off run has read that
  SDC, and under it OpenSTA applies the gates' enable checks for a test enable of 0, which sign-off does not; the
  gates' own enable checks were not compared. OpenSTA prints one warning for each of the 749 pins.
- The hand-off SDC agrees with `constraints/` within 0.908 ps at worst (the stage-2 kill at SS), close to the
  check's limit of 1 ps. OpenSTA on the netlist chooses another reference register under `constraints/`, with the
  same midpoint of early and late clock arrival but a different spread. The hand-off's one pin for every corner lies
  up to 0.56 ps from the mean late arrival at SS; only an SDC for each corner would remove that part
  (runs/handoff-3.rst).
- Clock skew of 77.0 ps at SS meets the limit of 80 ps but not the aim of 60 ps.
- The walk cache's VDD M8 straps no longer run on to the feed strap beside it; the drop stays at 1.56%, in bank 1.
- Mutant survivors: two of the drawn 50, both shown to change no output of the block. Survivor 28 (walker, state bit 3
  stuck at 0 in the S1_RESULT compare) is reached only where the walk-cache result pulse cannot arrive; survivor 12 (a
  clock gate's test pin stuck at 1) only lets that gate's clock run, and every register behind it loads only on its
  own write. Both are equivalent by reasoning, not proved by a tool. Bit 1 of the stage-2 level, a survivor of an
  earlier draw, is equivalent for the same kind of reason (the level is set to 1 before it is read).
- Placement holds no unit in a region. A trial that held the walkers and the east units in the strip east of the macro
  row made them compact but pulled the response crossbar after them, and setup got worse (runs/place-7.rst).
- The protocol models run at a reduced size (doc/model.rst says what they leave out).
- The swap stage's check that no wire is lost has not been seen to fail, since no input that makes it fail could be
  made; the resizer's session that dropped wires on route-8 is the case it guards against.

## Use

Tools: the machine's `signoff` command (sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `make model` needs the
Debian package rumur and installs it when it is missing. The scan shift and four-state simulations use Icarus Verilog
and take cell models from the kit's Liberty through Yosys.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement, then `signoff run --early` on the placed database beside the floorplan, scan and spare check (also on a copy with a macro turned and one with a spare group removed, which must fail) |
| `make signoff` | the base: every stage to GDS as its inputs require, then `signoff run signoff/mmu.toml` with the project's own checks below (`make signoff-base`) beside each functional ECO on the base's routed database (`make eco-signoff-NAME`); it ends in "signed off" only if every revision gives SIGNOFF PASS and passes its own checks; `SIGNOFF_FLAGS=--release` runs each revision's sign-off with the command's release bars |
| `make bench` | the bench runs of design.json in Verilator, outside sign-off |
| `make model` | the two Murphi models |
| `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make swap`, `make gds` | the flow by stage, into build/flow/ |
| `make scan-sim`, `make scan-sim-broken` | shift simulation through the 16 chains of the final netlist (`SCAN_NETLIST=` names another), and the same on a copy with one chain broken, which must fail |
| `make xsim`, `make xsim-broken` | four-state reset simulation of the RTL in Icarus, and the same with one reset removed, which must fail |
| `make clock-report`, `make clock-report-broken` | insertion and skew at SS (held to the limits) and FF, and the same on a database without a tree, which must fail |
| `make vt-share`, `make vt-share-broken` | share of SLVT cells (at most 32%), and the same on a copy with every cell swapped to SLVT, which must fail |
| `make check-floorplan`, `make check-floorplan-spares-broken` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers and spare cells (count by kind, ties, chains, reach) of the placed design, and the same on a copy with a spare group removed, which must fail |
| `make power-sources` | the bump feed points of signoff/mmu_power.toml, which every sign-off configuration includes, from the built power grid |
| `make handoff REVISION=base\|s2kill\|rtprio`, `make handoff-all` | the hand-off views (GDS, LEF, SS and FF Liberty of modes `func` and `shift` with an early view of each, SPEF, netlists, plain SDC of each mode, the list of spare cells) with the revision's sign-off results and a manifest, into build/handoff/REVISION |
| `make handoff-check`, `make handoff-check-broken`, `make handoff-check-all` | every port of both modes at SS and FF: the Liberty views against flat timing (5 ps) and the plain SDC against `constraints/` in OpenSTA on the hand-off netlist (1 ps); the broken cases must fail; `-all` runs both on every revision |
| `make global-route-overflow` | the global-route stage rerun on the built clock tree in build/overflow with the router verbose, for its overflow table, held to the flow's slacks at every step |
| `make eco-tree-NAME`, `make eco-NAME` | a functional ECO (s2kill, rtprio): the patched copy of the frozen tree, its synthesis, and the ECO on the base's routed database into build/eco/NAME, with the count of cells added and moved |
| `make eco-equiv-miter-NAME`, `make eco-equiv-miter-broken-NAME` | the stand-in for the ECO's equivalence item: ABC's iprove on the miter that the ECO's sign-off wrote, with every output ORed into one, and the same on a satisfiable miter, which must fail; part of `make eco-signoff-NAME` |
| `make picture` | the placement picture of the README |
| `make layout-picture` | the layout picture of the README (wire density of M2 to M7 and the macros) from the final DEF |

build/ should be a link to a folder under /var/cache. Each stage of the flow is redone when the content of its inputs
changes.

## Documents

- doc/spec.rst: the specification (formats, pipeline, invalidation and sync rules, reset, floorplan, clock tree,
  power grid, sizes and margins).
- doc/interface.rst: the block as seen at its ports, with the outcome where requests meet.
- doc/design_review.rst: the review of the plan and what covers each finding.
- doc/model.rst: the protocol models.
- doc/integration.rst: the hand-off views and the rules for the SoC that instantiates the block.
- runs/: the runs table and records.
