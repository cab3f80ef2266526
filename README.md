# mmu

`mmu` is the shared two-stage MMU of one eight-core real-time cluster. It serves the cores' L1 TLB misses on eight
valid/ready ports from a 4,096-entry L2 TLB in four banks, walks stage-1 and stage-2 page tables with eight walkers
that read descriptors by ReadOnce on an ACE5-Lite manager port, keeps a 256-entry walk cache, and removes entries on
the invalidate channel, which also carries context and control writes. It is built flat in ASAP7 at 800 MHz with
16 `fakeram_256x128` TLB ways and 2 `fakeram_256x64` walk-cache macros.

![layout](doc/images/mmu_layout.png)

The picture is the base of release 1.2 (run record release-4, commit `8b3a399`): wire density of M2 to M7 (darker
where more wire runs, tinted by layer) around the row of 18 macros on the 2:1 die, drawn by `make layout-picture`'s
script from the final DEF. The placement picture of the same base, coloured by unit with a legend and with the 89
spare groups on top, is doc/images/mmu_place.png (`make picture`).

## Status

Release 1.2 mends three faults of release 1.1 in one new layout of the base, on which both functional ECOs are made
again (commits `46315c2` to `481112b`), and closes the base's slew and clock skew in its ECO and swap stages
(`7d502af`, `b0dcdf9`):

- Reset handshakes. `rst_n` itself clears the ready outputs (`miss<i>_req_ready`, `inv_ready`, `ace_rready`) and
  `ace_arvalid`, so they are low from the edge after the first at which `rst_n` is sampled low, and no port takes a
  transfer during reset. Before, a request or a sync raised after L1 was taken at L2 and lost, and a read address kept
  `ace_arvalid` high at L0 to L2 (doc/interface.rst, Reset).
- Real-time priority. Each bank's class select is made in the grant cycle from its real-time candidates, so a
  real-time hit with no other real-time candidate, invalidate access or fill in its bank takes exactly 6 cycles under
  any best-effort load, and a bank with a candidate grants one in every cycle (doc/spec.rst, Real-time priority).
- Outline. The die is 414.720 x 207.360 um, exactly 2:1, with the core 4.32 um inside it (406.080 x 198.720 um), and
  `make check-floorplan` measures the die (doc/spec.rst, Floorplan).

Each fault has a bench case or check that fails before its mend and passes after it (doc/design_review.rst, rows F1
to F3). The base was laid out anew from synthesis, since the outline changed (route-13). Its first sign-off (release-3)
failed on the slew of one scan-enable net and the project's clock skew check (87.9 ps). The ECO stage now puts a
repeater on each long net that `repair_design` leaves near the slew limit, and the swap stage slows whole early
branches of the clock tree by flavor, which took the skew to 68.9 ps (run record release-4).

The real-time priority's edit then took its setup at SS from -94.8 ps (release-4) to +5.6 ps over three run records
on the same base: each real-time bit crosses to the banks from a BUFx12f beside its register to an INVx4 among its
loads, the select drives its cuts and pointer muxes through gates of their own (eco-7), the late requests of ports 5
and 7 are read as their parts (eco-8), and two base gates of the last slow path are sized to x2 in place, at their
origins (eco-9). Since `4b1987d` the ECO stages, like the base's, are redone only when their inputs' content changes.

Release 1.2 is made at commit `a7de6de`. Its release run release-5 (`make signoff SIGNOFF_FLAGS=--release` on a clean
clone, the base's stages and both ECO layouts taken over by their content stamps) gave:

- Base: `SIGNOFF PASS mmu: 28 passed`, and every own check passes (clock skew 68.9 ps, SLVT 4.4%, floorplan 28 of 28,
  scan and four-state simulations), each broken case failing; its figures equal release-4's. **The base is signed
  off.** The lock item was not applicable in the clone, which lay outside the folder that holds the locked limits,
  and passed on each configuration in the development checkout at the same commit.
- Stage-2 kill (140 cells): `SIGNOFF FAIL mmu-s2kill (not signed off): 28 passed; failed: equiv`. The equivalence
  check leaves 174 of 15,425 registers undecided at its conflict limit (the banks' `hit_attr` and others outside the
  change), a fault of the command's proof and not of the design (pending row `mmu-s2kill:equiv:registers`, "tool:");
  ABC's `iprove` proves the miter that the check wrote unsatisfiable, with every output ORed into one, in 611 s
  (`make eco-equiv-miter-s2kill`, which stands in). Every other item and every own check passes (setup +9.6 ps,
  clock skew 68.9 ps, SLVT 4.3%).
- Real-time priority (297 cells): `SIGNOFF FAIL mmu-rtprio (not signed off): 28 passed; failed: equiv`. Setup +5.6 ps
  at SS, hold +4.5 ps at FF, slew, frozen, DRC, LVS, IR and record pass; the equivalence check leaves 19 of 15,462
  registers undecided (the `hit_attr` of bank 3, outside the change; "tool:" row), and `iprove` proves its miter in
  214 s. Every own check passes (count 297, scan, clock skew 66.8 ps at SS, SLVT 4.6%, xsim).

**Neither ECO revision is signed off**: each passes every item of the command and every own check but the
equivalence proof, which the command cannot finish and ABC's `iprove` stands in for (see Open). The base is signed
off.

| figure (base) | release 1.1 (release-2) | release 1.2 (release-4, release-5) |
|---|---|---|
| die, core | 402.192 x 209.520 um (1.920:1), 393.552 x 200.880 um | 414.720 x 207.360 um (2.000:1), 406.080 x 198.720 um |
| cells at synthesis | 86,668 | 86,403 |
| spare groups, spares and ties | 86, 1,806 | 89, 1,869 |
| cell area | 17,411 um2 | 17,695 um2 |
| utilization at floorplan, placed | 46.8%, 51.07% | 45.9%, 50.23% |
| static IR drop, worst net | 1.556% | 1.880% |
| setup at SS, hold at FF | +6.7 ps, +5.1 ps | +10.0 ps, +4.5 ps |
| clock insertion and skew at SS (`make clock-report`) | 292.4 ps, 74.7 ps | 310.8 ps, 68.9 ps |
| SLVT share (`make vt-share`) | 6.8% | 4.4% |
| power on the workload | 89.49 mW | 90.41 mW |
| wire length | 1,555,799 um | 1,578,700 um |

Earlier releases, each with its run record: release 1.1 (commit `369642b`, release-2) put spare cells into the base
and closed it again; its base and the stage-2 kill were signed off, and the real-time priority was open on
equivalence alone. Release 1.0.1 (commit `56f3c6f`) changed the hand-off alone (handoff-3). Release 1.0 (commit
`3daa6b8`, release-1) signed off the base. Their layouts have the 1.920:1 die and the reset and real-time faults above.

The base's RTL changed at commit `46315c2` for the reset mend, the first change since the freeze at `531ae77`. The
functional ECOs (doc/spec.rst, "Stage-2 kill" and "Real-time priority") are patches in eco/ with their bench cases,
gate-level edits and sign-off configurations (signoff/mmu_s2kill.toml, signoff/mmu_rtprio.toml). Both run on the base's
routed database with in-place routing, and the ECO flow drives each new net longer than 120 um through a BUFx12f next
to its driver (runs/eco-5.rst) and a new buffer's net longer than 180 um through a second one halfway (runs/eco-7.rst).
An edit may also size a base cell in place, which keeps its origin and has its nets routed again (runs/eco-9.rst).

`make ci` is the test command and runs on a clean clone at every landing; it took 2,552 s at the landing of
`fdf7edd`. This release's changes lie outside it (the ECO edit and stages, signoff/pending, runs/signoff.csv).

| target | limit | measured | run |
|---|---|---|---|
| lookups per 1,000 cycles, four conflict-free streams | at least 4,000 | 4,000 | bench `+test=workload`, release-5 |
| hit latency without conflict or backpressure | at most 7 cycles (plan 6) | 6 | every bench run, release-5 |
| real-time hit latency (real-time priority) | 6 cycles under any best-effort load | 6 on every real-time hit of `+test=rtprio` | bench of the patched tree, make bench on commit `8dc511f` |
| bench runs | all pass | BENCH PASS, 15 of 15 items | release-5 |
| line and branch coverage | 90% | 99.74% and 99.75% | release-5 |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 100%; survivors 28 and 12 (below) | release-5 |
| gate-level bench, equivalence, RTL match, crossings, structure | pass | pass; the RTL match rests 191 of 48,979 compare points (`hit_attr` of the banks) on 20,000 random cycles | release-5 |
| scan shift through every chain | pass | SCAN PASS, 16 chains of up to 971, 1,099 shifts | `make scan-sim` in release-5 |
| four-state reset simulation | no unknown control output | XSIM PASS, 20 outputs over 902 edges | `make xsim` in release-5 |
| size | about 50,000 instances (estimate) | 86,403 cells at synthesis, 117,142 placed (taps and fill aside, 1,869 spares and ties among them) with 18 macros | release-5 |
| cells | at most 100,000 at synthesis (limits file) | 86,403 | release-5 |
| utilization at floorplan | 47% | 45.9% (50.23% placed, with the spares) | release-5 |
| outline | 2:1 (1.99 to 2.01), at most 87,600 um2 | 414.720 x 207.360 um die (2.000:1, 85,996 um2), 406.080 x 198.720 um core | `make check-floorplan` and sign-off's goal `die_aspect_ratio` (2.0), release-5 |
| scan | 16 chains, at most 1,000 flops | 16 chains of at most 971 (15,256 flops and 267 spare flops) | `make check-floorplan` in release-5 |
| setup at SS | met on extracted wires | met, worst +10.0 ps | release-5 |
| hold, every corner and mode | met on extracted wires | met, worst +4.5 ps (FF) | release-5 |
| insertion and skew at SS | 350 ps and 80 ps (aim 300 and 60) | 310.8 ps and 68.9 ps (229.1 ps and 65.8 ps at FF) | `make clock-report` in release-5 |
| clocks at the port registers and clock slew | within 62.5 ps of the mean, 60 ps slew at TT | pass (37.6 ps from the mean, clock slew 52.5 ps) | release-5 |
| slew, capacitance and fanout | Liberty's and the SDC's limits | pass in both modes at SS, TT and FF | release-5 |
| global routing overflow | none | 0 on every layer in both steps of the stage | `make global-route-overflow` on route-13, release-4 |
| detailed routing | no violation | 0 from the router; sign-off's routing check passes | release-5 |
| DRC, rules beyond a stock block's | none | none on 177 of 882 windows | release-5 |
| LVS | no short or open | no short, no open | release-5 |
| static IR drop | 2% on each net | 1.88% (13.2 mV), worst net | release-5 |
| power | reported | 90.4 mW (clock 10.2 mW, leakage 2.60 mW) | release-5 |
| SLVT share | at most 32% | 5,088 of 116,872 cells (4.4%) | `make vt-share` in release-5 |
| parasitics | every loaded net extracted | pass | release-5 |
| hand-off views and SDC | within 5 ps and 1 ps of flat timing and `constraints/` | base: views within -1.7 to 0.0 ps, hand-off SDC within 0.564 ps (release-4); s2kill and rtprio: views within -1.7 to 0.0 ps, hand-off SDC within 0.420 and 0.657 ps; both modes at SS and FF; the ECO manifests incomplete on equivalence alone | `make handoff-check REVISION=NAME`, release-4 (base) and release-5 (ECOs) |
| stage-2 kill ECO | SIGNOFF PASS, at most 300 cells added or moved | 140 cells; **SIGNOFF FAIL on equivalence alone** (174 registers undecided by the command, "tool:" row; `iprove` proves the miter); setup +9.6 ps, hold +4.5 ps, skew 68.9 ps, every own check passes | release-5 |
| real-time priority ECO | SIGNOFF PASS, at most 300 cells added or moved | 297 cells, 2 base gates sized in place; **SIGNOFF FAIL on equivalence alone** (19 registers undecided by the command, "tool:" row; `iprove` proves the miter); setup +5.6 ps, hold +4.5 ps, skew 66.8 ps, SLVT 4.6%, every own check passes | release-5 |

The size is well over the estimate of 50,000, and the walker count does not explain it. `make unit-size` measures the
units (doc/spec.rst, Sizes and margins): the eight miss ports with their request buffers and response queues, the
dispatcher with its 32-entry miss buffer and the four banks' pipelines hold most of the cells, and each walker adds
about 2,100. `NUM_WALKERS` is 8, the bottom of the accepted range of 8 to 16 and the value nearest the estimate, which
leaves 13,597 cells under the limit of 100,000 for the two ECOs.

### RTL freeze

The RTL was frozen at commit `531ae77`. The only change since is the reset mend of `46315c2` (doc/design_review.rst,
row F1). Commit `4c5662b` closed one batch of changes before the freeze,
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
- Neither ECO revision of release 1.2 is signed off: each fails sign-off's equivalence item alone (below); the base
  is signed off (runs/release-5.rst).
- The real-time priority's setup margin is +5.6 ps at SS, the base's own (+4.5 to +7.4 ps on its slowest endpoints).
  The class select in the grant cycle adds three gate levels to the crossbar's request-to-grant path; the routings of
  eco-7 to eco-9 and two base gates sized in place took it from -94.8 ps (release-4) to that margin. A select from registers that know
  a cycle ahead which real-time ports will be candidates would leave room, at an estimated 80 to 120 more cells than
  the 3 left under the ECO's limit.
- Equivalence of the stage-2 kill (pending row `mmu-s2kill:equiv:registers`, "tool:"). Sign-off's check leaves 174 of
  15,425 registers undecided at its conflict limit on release 1.2 (release-4 and release-5), where it passed on
  release 1.1. The outputs, clocks, resets and macro inputs are proved, and ABC's `iprove` proves the miter that the
  check wrote, with every output ORed into one, in 611 s (`make eco-equiv-miter-s2kill`; its broken case fails a
  satisfiable miter).
- Equivalence of the real-time priority (pending row `mmu-rtprio:equiv:registers`, "tool:"): sign-off's check leaves 19
  of 15,462 registers undecided in release-5 (9 of 15,445 on release 1.1), and ABC's `iprove` proves the miter that it
  wrote in 214 s (`make eco-equiv-miter-rtprio`).
- Hand-off of release 1.2: the ECO revisions' manifests stay incomplete, on sign-off's equivalence item alone, so
  their views are for trial integration (runs/release-5.rst). `make handoff-check-all` as one command was not run;
  `make handoff-check handoff-check-broken` ran on each revision (the base's in release-4), and `make handoff-pins`
  passed. Those of release 1.1 are of the 1.920:1 die and the faulty reset.
- The bench's real-time check infers each grant from the first cycle of its response, 5 cycles later, which holds for
  hits with the responses taken at once, and its wait rule leaves credits and the allowance aside; its loads never
  come near either limit.
- The swap stage's list of swaps loses the escapes of a name with brackets (such as a new register's), so a swapped
  cell under such a name stops the stage; the real-time priority's edit and the ECO flow's buffers carry names without
  brackets (eco-7). The ECO routing leaves 2 to 4 router-checker markers on routed nets in each ECO, and the
  stage-2 kill's routing needs a second try on this base (DRT-1231 on a pin of a net that the change leaves alone).
- The spares have not been used yet, and the flow has no stage for a change on the metal layers alone.
- `make ci` took 28 to 38 minutes on clean clones, against the aim of 20 (runs/ci-1.rst, runs/ci-2.rst); placement
  alone takes 21 to 24 minutes at the flow's fixed 8 threads.
- Sign-off times no path from `scan_en`, which both modes hold by case analysis; the hand-off's shift views hold its
  arcs to flat timing through `make handoff-check` alone (doc/integration.rst, Not checked). The hand-off shift SDC
  holds the clock gates' test-enable pins as don't care, which no sign-off run has read.
- The hand-off SDC agreed with `constraints/` within 0.820 ps of the 1 ps limit on release 1.1, because one reference
  register serves every corner.
- The static drop rose from 1.56% on release 1.1's die to 1.88% on release 1.2's, whose pads fall on other straps.
  Read from the source points of release-5's IR check (not tested by a run with other straps): the worst VDD point,
  at bank[3].way[2]'s macro (296.2, 104.5 um), lies 12 um west of the one VDD bump column whose pads each cover a
  single M9 strap (0.8 um wide, at x = 308 um, 23 points), where every other VDD column covers two or three straps
  (40 to 64 points).
- Mutant survivors: two of the drawn 50, both shown to change no output of the block. Survivor 28 (walker, state bit 3
  stuck at 0 in the S1_RESULT compare) is reached only where the walk-cache result pulse cannot arrive; survivor 12 (a
  clock gate's test pin stuck at 1) only lets that gate's clock run, and every register behind it loads only on its
  own write. Both are equivalent by reasoning, not proved by a tool.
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
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement, then `signoff run --early` on the placed database beside the floorplan, scan and spare check (also on a copy with a macro turned, one with a spare group removed and one with a 1.92:1 die, which must fail) |
| `make signoff` | the base: every stage to GDS as its inputs require, then `signoff run signoff/mmu.toml` with the project's own checks below (`make signoff-base`) beside each functional ECO on the base's routed database (`make eco-signoff-NAME`); it ends in "signed off" only if every revision gives SIGNOFF PASS and passes its own checks; `SIGNOFF_FLAGS=--release` runs each revision's sign-off with the command's release bars |
| `make bench` | the bench runs of design.json in Verilator, outside sign-off |
| `make model` | the two Murphi models |
| `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make swap`, `make gds` | the flow by stage, into build/flow/ |
| `make scan-sim`, `make scan-sim-broken` | shift simulation through the 16 chains of the final netlist (`SCAN_NETLIST=` names another), and the same on a copy with one chain broken, which must fail |
| `make xsim`, `make xsim-broken` | four-state reset simulation of the RTL in Icarus, and the same with one reset removed, which must fail |
| `make clock-report`, `make clock-report-broken` | insertion and skew at SS (held to the limits) and FF, and the same on a database without a tree, which must fail |
| `make vt-share`, `make vt-share-broken` | share of SLVT cells (at most 32%), and the same on a copy with every cell swapped to SLVT, which must fail |
| `make check-floorplan`, `make check-floorplan-spares-broken`, `make check-floorplan-die-broken` | utilization, the die's 2:1 outline, keep-outs, pin sides, macro orientation, chains, routing layers and spare cells (count by kind, ties, chains, reach) of the placed design, and the same on a copy with a spare group removed and on one with a 1.92:1 die, which must fail |
| `make power-sources` | the bump feed points of signoff/mmu_power.toml, which every sign-off configuration includes, from the built power grid |
| `make handoff REVISION=base\|s2kill\|rtprio`, `make handoff-all` | the hand-off views (GDS, LEF, SS and FF Liberty of modes `func` and `shift` with an early view of each, SPEF, netlists, plain SDC of each mode, the list of spare cells) with the revision's sign-off results and a manifest, into build/handoff/REVISION |
| `make handoff-check`, `make handoff-check-broken`, `make handoff-check-all` | every port of both modes at SS and FF: the Liberty views against flat timing (5 ps) and the plain SDC against `constraints/` in OpenSTA on the hand-off netlist (1 ps); the broken cases must fail; `-all` runs both on every revision |
| `make global-route-overflow` | the global-route stage rerun on the built clock tree in build/overflow with the router verbose, for its overflow table, held to the flow's slacks at every step |
| `make eco-tree-NAME`, `make eco-NAME` | a functional ECO (s2kill, rtprio): the patched copy of the frozen tree, its synthesis, and the ECO on the base's routed database into build/eco/NAME, with the count of cells added and moved |
| `make eco-equiv-miter-NAME`, `make eco-equiv-miter-broken-NAME` | the stand-in for the ECO's equivalence item: ABC's iprove on the miter that the ECO's sign-off wrote, with every output ORed into one, and the same on a satisfiable miter, which must fail; part of `make eco-signoff-NAME` |
| `make picture` | the placement picture of the README |
| `make layout-picture` | the layout picture of the README (wire density of M2 to M7 and the macros) from the final DEF |

build/ should be a link to a folder under /var/cache. Each stage of the flow, and of each functional ECO (its tree,
synthesis, edit and layout), is redone when the content of its inputs changes, not their dates, so a new checkout
that shares build/ takes over what it holds.

## Documents

- doc/spec.rst: the specification (formats, pipeline, invalidation and sync rules, reset, floorplan, clock tree,
  power grid, sizes and margins).
- doc/interface.rst: the block as seen at its ports, with the outcome where requests meet.
- doc/design_review.rst: the review of the plan and what covers each finding.
- doc/model.rst: the protocol models.
- doc/integration.rst: the hand-off views and the rules for the SoC that instantiates the block.
- runs/: the runs table and records.
