# mmu

`mmu` is the shared two-stage MMU of one eight-core real-time cluster. It serves the cores' L1 TLB misses on eight
valid/ready ports from a 4,096-entry L2 TLB in four banks, walks stage-1 and stage-2 page tables with eight walkers
that read descriptors by ReadOnce on an ACE5-Lite manager port, keeps a 256-entry walk cache, and removes entries on
the invalidate channel, which also carries context and control writes. It is built flat in ASAP7 at 800 MHz with
16 `fakeram_256x128` TLB ways and 2 `fakeram_256x64` walk-cache macros.

![layout](doc/images/mmu_layout.png)

The picture is the signed-off base of release 1.1 (run `release-2`, commit `369642b`): wire density of M2 to M7
(darker where more wire runs, tinted by layer) around the row of 18 macros, drawn by `make layout-picture`'s script
from the final DEF. The placement picture of the same base, coloured by unit with a legend and with the 86 spare
groups on top, is doc/images/mmu_place.png (`make picture`).

## Status

**Release 1.1** is commit `369642b` for the layouts and sign-off, with the hand-off scripts of `29025b6`, which
`make signoff` does not read, and the documents and run records of the commits after them. It puts spare cells into
the base, so that a later change can be made on the metal layers alone, and closes the base again. One `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of `369642b` (run
record runs/release-2.rst) gives `SIGNOFF PASS mmu: 28 passed` on the base, with every own check of the project
passing and each broken case failing, and rebuilds both functional ECOs on the new base. The stage-2 kill is signed
off (`SIGNOFF PASS mmu-s2kill: 29 passed`, 155 cells, every own check passing): the equivalence check now decides
every register. The real-time priority (269 cells) passes every check but equivalence, which leaves 9 bank registers
outside the change undecided at its conflict limit (a "tool:" row; the project's stand-in proves the check's miter),
so it is not signed off, as in release 1.0.

- The specification's section "Spare cells" (doc/spec.rst) sets 86 groups of 17 gates (inverters and buffers of two
  drives, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2, AO22), 3 scan flops and a `TIELOx1` each, on a grid
  that puts a group within 30 um of every point of the cell area: 1,720 spares, 2.0% of the logic cells. It was
  reviewed against a fix of 50 gates and 8 flops in each unit before the run (doc/design_review.rst, rows X1 to X7).
- The placement stage inserts the groups with `flow/spares.tcl` after global placement (place-11). `make
  check-floorplan` counts them by kind and checks their ties, chains, clocks and reach (28 of 28 on the release
  build), and fails a copy with a group removed.
- The base's routing is route-12's. Its last setup miss, -17.1 ps at SS into one entry of the dispatcher's miss
  buffer over paths that were SLVT already, is closed by the swap stage, which gives 10 leaf clock buffers and one tap
  above them the RVT flavor of their cell (useful skew without a new cell or wire, doc/spec.rst, Clock tree).
- The hand-off lists every spare in `mmu_spares.csv`, and its `mmu_shift.sdc` clocks every register in plain OpenSTA
  and times every scan port (runs/handoff-4.rst). The views of all three revisions were written again from release-2's
  databases, and `make handoff-check-all` passes on them with its broken cases failing: views within 1.3 ps of flat
  timing, and the hand-off SDC within 0.82 ps of `constraints/`, now that its reference register is chosen against
  the ones that OpenSTA takes under `constraints/` at each corner (runs/release-2.rst, Hand-off).

| figure (base) | release-1 | release-2 (spare cells) | change |
|---|---|---|---|
| placed cells (taps and fill aside) | 113,519 | 115,198 | +1,679 (1,806 spares and ties) |
| cell area | 17,159 um2 | 17,411 um2 | +252 um2 (+1.5%) |
| placed utilization (cells, taps, macros) at placement | 50.74% | 51.07% | +0.33 points |
| leakage power (sign-off's corner) | 2.637 mW | 2.638 mW | +0.001 mW |
| total power on the workload | 89.27 mW | 89.49 mW | +0.22 mW (clock +0.13) |
| setup at SS, hold at FF | +8.5 ps, +6.3 ps | +6.7 ps, +5.1 ps | -1.8 ps, -1.2 ps |
| clock insertion and skew at SS (`make clock-report`) | 299.4 ps, 77.0 ps | 292.4 ps, 74.7 ps | -7.0 ps, -2.3 ps |
| SLVT share (`make vt-share`) | 6.9% | 6.8% | -0.1 points |
| static IR drop | 1.555% | 1.556% | +0.001 points |
| global routing overflow (`make global-route-overflow`) | 0 on every layer | 0 on every layer (route-12's routing) | |
| routing, DRC, LVS, IR, power, equivalence, function checks | pass | pass | |

**Release 1.0.1** is commit `56f3c6f`, with the documents and run records of the commits after it, which change no
file that a build reads. It changes the hand-off alone. No stage of the flow from synthesis to GDS and no sign-off
configuration changed, so its layouts, databases and layout and sign-off figures are release 1.0's (release-1). Each revision's hand-off now holds its mode constraints as plain SDC, with the port budgets against a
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

The RTL is frozen at commit `531ae77`. The figures below are those of release 1.1's run, release-2
(runs/release-2.rst), unless a row names another run. Its placement with the spares is place-11's
(runs/place-11.rst), and its clock tree, routing and ECO stage are route-12's (runs/route-12.rst), which release-2
took over by their content stamps and finished with the swap stage of `369642b`. Release 1.0's figures are in
runs/release-1.rst; its build reproduced route-10 (runs/route-10.rst) exactly, and its sign-off figures are
signoff-5's (runs/signoff-5.rst). route-10 is route-9's routed database through the ECO, swap and finishing stages of
commit `957dba9`.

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
BUFx12f next to its driver (runs/eco-5.rst). On release 1.1's base the stage-2 kill passes every check of sign-off,
and the real-time priority every check but equivalence, which stays open on a pending row whose reason starts with
"tool:" (Open, below).

For release 1.0, `make ci` (`.ci/run`, empty HOME) passed on clean clones of `3daa6b8` in 32.3 minutes and of
`d9e58b3` in 33.3 minutes, and the commit after them changed documents and run records only. For release 1.0.1 it
passed on two clean clones of `56f3c6f` in 30.0 and 28.3 minutes (runs/ci-1.rst). For release 1.1 it passed on a clean
clone of `29025b6` in 34.0 minutes beside the hand-off runs (runs/release-2.rst, CI), and the commits after it change
documents and run records only.

| target | limit | measured | run |
|---|---|---|---|
| lookups per 1,000 cycles, four conflict-free streams | at least 4,000 | 4,000 | bench `+test=workload`, release-2 |
| hit latency without conflict or backpressure | at most 7 cycles (plan 6) | 6 | every bench run, release-2 |
| bench runs | all pass | BENCH PASS, 15 of 15 items | release-2 |
| line and branch coverage | 90% | 99.74% and 99.75% | release-2 |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 100%; survivors 28 and 12 (below) | release-2 |
| gate-level bench, equivalence, RTL match, crossings, structure | pass | pass; the RTL match rests 191 of 48,958 compare points (`hit_attr` of the banks) on 20,000 random cycles | release-2 |
| scan shift through every chain | pass | SCAN PASS, 16 chains of up to 970, 1,098 shifts | `make scan-sim` in release-2 |
| four-state reset simulation | no unknown control output | XSIM PASS, 20 outputs over 902 edges | `make xsim` in release-2 |
| size | about 50,000 instances (estimate) | 86,668 cells at synthesis, 115,198 placed (taps and fill aside, 1,806 spares and ties among them) with 18 macros | release-2 |
| cells | at most 100,000 at synthesis (limits file) | 86,668 | release-2 |
| utilization at floorplan | 47% | 46.8% (51.07% placed, with the spares) | route-9, place-11 |
| outline | 2:1, at most 87,600 um2 | 393.552 x 200.880 um core, 402.192 x 209.520 um die (84,267 um2) | release-2 |
| scan | 16 chains, at most 1,000 flops | 16 chains of at most 970 (15,256 flops and 258 spare flops) | `make check-floorplan` in release-2 |
| setup at SS | met on extracted wires | met, worst +6.7 ps | release-2 |
| hold, every corner and mode | met on extracted wires | met, worst +5.1 ps (FF) | release-2 |
| insertion and skew at SS | 350 ps and 80 ps (aim 300 and 60) | 292.4 ps and 74.7 ps | `make clock-report` in release-2 |
| insertion and skew at FF | reported | 211.3 ps and 57.7 ps | `make clock-report` in release-2 |
| clocks at the port registers and clock slew | within 62.5 ps of the mean, 60 ps slew at TT | pass (39.2 ps from the mean, clock slew 55.3 ps) | release-2 |
| slew, capacitance and fanout | Liberty's and the SDC's limits | pass | release-2 |
| global routing overflow | none | 0 on M1 to M7 (max H / max V / total 0 / 0 / 0) after each global routing of the stage | route-12 (the stage rerun with the router verbose; release-2 uses route-12's routing) |
| detailed routing | no violation | none: 0 from the router, and sign-off's routing check passes | route-12, release-2 |
| DRC, rules beyond a stock block's | none | none on 173 of 861 windows | release-2 |
| LVS | no short or open | no short, no open | release-2 |
| static IR drop | 2% on each net | 1.56% on VDD (10.9 mV), 1.55% on VSS (10.8 mV) | release-2 |
| power | reported | 89.5 mW | release-2 |
| SLVT share | at most 32% | 7,785 of 114,931 cells (6.8%) | `make vt-share` in release-2 |
| parasitics | every loaded net extracted | pass | release-2 |
| hand-off timing views against flat timing | within 5 ps | within 1.3 ps on every port (2,960 figures a mode and corner) in modes `func` and `shift` at SS and FF on all three revisions, with the early views read for early paths | `make handoff-check-all`, release-2 |
| hand-off SDC against `constraints/` | every port's slack within 1 ps, read in OpenSTA without the sign-off tool's file | within 0.820 ps (3,060 port slacks a mode and corner) at SS and FF on all three revisions, in mode `shift` with every register clocked on both sides and all 32 scan ports timed | `make handoff-check-all`, release-2 |
| stage-2 kill ECO | SIGNOFF PASS, at most 300 cells added or moved | SIGNOFF PASS, 29 passed; 155 cells (17 of them buffers of long new nets); setup +6.7 ps, hold +5.1 ps; every own check passes | release-2 |
| real-time priority ECO | SIGNOFF PASS, at most 300 cells added or moved | 269 cells (41 flops, 20 buffers of long new nets); setup +5.9 ps, hold +5.1 ps; slew, routing, DRC, LVS, frozen, clocks and every other check pass; open: equivalence, 9 registers that the check leaves undecided (a "tool:" row), which the stand-in proves | release-2 |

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
- The spares have not been used yet: no change has been made on them, and the flow has no stage for a change on the
  metal layers alone. Their reach and counts are measured by `make check-floorplan`; whether a real fix closes timing
  on them is not known.
- The swap stage's useful skew (RVT leaf clock buffers) is judged on the flow's own extraction, which gave the same
  setup slack as sign-off on route-12 and release-2 (-17.1 and +6.7 ps). Its conditions hold the worst setup, total
  negative slack, hold and slew; it has not been tried on a base where it must refuse a swap, so its refusal is seen
  only in the code. The swapped buffers leave the base's setup at +6.7 ps, 1.8 ps less than release 1.0's.
- The functional ECOs on release 1.1's base (runs/release-2.rst): the stage-2 kill is signed off; the real-time
  priority passes every check of sign-off but equivalence (the next item). The router's own checker leaves 4 and 5
  end-of-line spacing markers on nets that the ECO routed, which sign-off's routing check and DRC pass (on release 1.0
  it left none); they are not looked into further. The real-time priority's new logic came out at -5.3 ps before
  routing and -65.0 ps on its extracted wires, and 10 threshold swaps of the swap stage closed it at +5.9 ps. Its
  real-time hit latency is 7 cycles, the specification's limit, because the class select is a register
  (doc/design_review.rst, P7). The ECO configurations include the ECO run's list of new registers, so their function
  checks run only after `make eco-NAME`.
- Equivalence of the real-time priority (a pending row whose reason starts with "tool:"). Sign-off's check leaves bank
  registers outside the change undecided (the banks' `hit_attr`: 9 of 15,445 registers on release-2; 6 in signoff-5,
  release-1 and runs of the check alone on the release-1 databases, runs/equiv-1.rst), since its ABC script stops at
  50,000 conflicts (`&fraig -x -C 50000; &sat -a -z -C 50000` in its log), where the base's proof decides them all.
  ABC's own `iprove` proves the miter that the check wrote (`equiv/abc.aig` in its folder) unsatisfiable, with every
  output ORed into one, in 22.6 s. `make eco-equiv-miter-NAME` does that as the stand-in, and `make
  eco-equiv-miter-broken-NAME` shows it failing a miter with a satisfiable output (tests/cases/sat_miter.blif). The
  stand-in solves the check's own miter; it does not build one of its own. The item stays open until the command
  decides it, and the release bars count it as a failure. On the stage-2 kill the check decided every register on
  release-2, and its row was removed.
- Hand-off views of the real-time priority are for trial integration only, since it is not signed off. On the release
  build its hand-off leaves the manifest incomplete, because the release bars turn the open equivalence item into an
  error.
- `make ci` takes 28 to 34 minutes on clean clones, against the aim of 20 (runs/ci-1.rst, runs/ci-2.rst, release-2). Synthesis,
  the power grid, placement repair and the placed-design checks alone come to about 18 minutes besides global
  placement (9 to 10), so a higher thread count would have to make global placement five times faster; no other
  count was run, and the flow repeats exactly only at its fixed count of 8.
- Sign-off times no path from `scan_en`, which both modes hold by case analysis. Its arcs in the hand-off's shift
  views are held to flat timing by `make handoff-check` alone (doc/integration.rst, Not checked).
- The hand-off shift SDC holds the clock gates' test-enable pins as don't care (`set_logic_dc`), so that plain OpenSTA
  keeps the gates' rising clock arc and clocks every register (runs/handoff-4.rst). No sign-off run has read that
  SDC, and under it OpenSTA applies the gates' enable checks for a test enable of 0, which sign-off does not; the
  gates' own enable checks were not compared. OpenSTA prints one warning for each of the 749 pins.
- The hand-off SDC agrees with `constraints/` within 0.820 ps at worst (the real-time priority at FF), against the
  check's limit of 1 ps. Which register `at_mean_arrival` takes under `constraints/` rests on hundredths of a ps (the
  20 registers nearest the mean lie within 0.014 ps of it, their early and late arrivals over 2.2 ps) and differs from
  corner to corner and between tools, so one reference register for every corner leaves up to 0.8 ps; only an SDC
  for each corner would remove it. Sign-off's own choice on its own netlist was not compared.
- runs/signoff.csv, which the release bars hold each revision's figures to, still holds release 1.0's figures. Release
  1.1's lie within its tolerances (the record check passed on all three revisions in release-2: setup 6.7 against 8.5
  ps, cell area +1.5%), and were not written to it, since `signoff run --record` is a whole run of its own for each
  revision.
- Clock skew of 74.7 ps at SS meets the limit of 80 ps but not the aim of 60 ps.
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
