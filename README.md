# mmu

`mmu` is the shared two-stage MMU of one eight-core real-time cluster. It serves the cores' L1 TLB misses on eight
valid/ready ports from a 4,096-entry L2 TLB in four banks, walks stage-1 and stage-2 page tables with eight walkers
that read descriptors by ReadOnce on an ACE5-Lite manager port, keeps a 256-entry walk cache, and removes entries on
the invalidate channel, which also carries context and control writes. It is built flat in ASAP7 at 800 MHz with
16 `fakeram_256x128` TLB ways and 2 `fakeram_256x64` walk-cache macros.

![layout](doc/images/mmu_layout.png)

The picture is the finished block of run `route-8` (the frozen RTL through the whole flow, ECO stage included): wire
density of M2 to M7 (darker where more wire runs, tinted by layer) around the row of 18 macros, drawn by
`make layout-picture`'s script from the final DEF. The placement picture of place-8, coloured by unit with a legend, is
doc/images/mmu_place.png (`make picture`).

## Status

The RTL, the testbench, the protocol models, the flow scripts to GDS and the two functional ECOs are in place at full
size. The RTL is frozen at commit `531ae77`. The block is **not signed off**. The last whole sign-off run, signoff-2
(runs/signoff-2.rst), judged route-7, the frozen RTL through the flow of `ea1017e` and the ECO stage of `ce388b7`, and
failed in setup by 5.9 ps, in slew on 27 pins, in static drop, and in routing and DRC markers that the ECO stage's own
routing left. Each miss stands in signoff/pending with its figure and cause. The figures below come from signoff-2 and
route-7 unless a row names another run.

route-8 (runs/route-8.rst) takes the frozen RTL through the flow with the changes that landed after route-7: the power
grid with M8 straps across the macros (runs/ir-2.rst), the walk-cache macros stacked apart, the ECO stage's repair
with `repair_design` and sizing, and the router's checker after the ECO stage's routing. Its first two attempts
stopped in detailed routing at the walk cache, whose upper macro a one-row gap had put off the M4 tracks; the
macros are now two M4 pitches apart. route-8 then routed with no marker in eight passes and passed sign-off's ir
on its routed database (1.57% on VDD, 1.55% on VSS, against 5.09% and 2.62% on route-7), but its ECO stage ended at
-21.4 ps of setup at SS. `signoff run --only slack,electrical` on its final database confirms the setup miss
(12 endpoints), passes hold at every corner and mode (+10.4 ps), and finds one pin 0.5% over the slew limit; no whole
sign-off run has judged it.

The ECO stage routes only the nets that it changes and holds every other net as special wiring, and the router does
not judge corner spacing and end-of-line rules against special wiring. runs/eco-4.rst measured this on a copy of
route-7 (253 markers in sign-off's routing check, one for every two nets routed) and tried five ways round it; none
reaches zero. Routing the nets at the markers again helped on route-7's copy and made things worse on route-8, so the
flow now only counts these markers with the router's checker.

`make ci` passed on a clean clone of `64f3625` in 40.1 minutes, with the machine shared with route-8. Later commits
change the ECO scripts and the real-time priority edit's generator, which `make ci` does not run, besides documents,
run records and signoff/pending; on the last commit `make -n ci` was only parsed, not run.

The functional ECOs (doc/spec.rst, "Stage-2 kill" and "Real-time priority") are patches in eco/ with their bench
cases, gate-level edits and sign-off configurations (signoff/mmu_s2kill.toml, signoff/mmu_rtprio.toml). Their function
checks pass on the patched trees (runs/eco-s2kill-function.rst, runs/eco-rtprio-function.rst). Both ECOs were laid
out on route-7 by `make eco-NAME` and judged by `signoff run --only` (runs/eco-3.rst), and neither is signed off. The
stage-2 kill adds 129 cells and moves none, and passes frozen, structure, the gate-level bench and the netlist's match
to its RTL; its equivalence finds no register that differs but leaves 21 bank registers outside the change undecided,
and it keeps the base's setup miss and the ECO routing's markers. The real-time priority edit adds 245 cells with 41
flops in the scan chains and passes frozen, but misses setup by 324 ps in its new logic and skew by 4 ps.

| target | limit | measured | run |
|---|---|---|---|
| lookups per 1,000 cycles, four conflict-free streams | at least 4,000 | 4,000 | bench `+test=workload`, signoff-2 |
| hit latency without conflict or backpressure | at most 7 cycles (plan 6) | 6 | every bench run, signoff-2 |
| bench runs | all pass | BENCH PASS, 15 of 15 items | signoff-2 |
| line and branch coverage | 90% | 99.74% and 99.75% | signoff-2 |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 100%; survivors 28 and 12 (below) | signoff-2 |
| gate-level bench, equivalence, RTL match, crossings, structure | pass | pass; the RTL match rests 189 of 48,810 compare points (`hit_attr` of the banks) on 20,000 random cycles; structure after two constant outputs were listed with their reasons | signoff-2, `--only structure` after it |
| scan shift through every chain | pass | SCAN PASS, 16 chains of up to 954, 1,082 shifts | `make scan-sim` on route-7 |
| four-state reset simulation | no unknown control output | XSIM PASS, 20 outputs over 902 edges | `make xsim`, route-7's run |
| size | about 50,000 instances (estimate) | 86,668 cells at synthesis, 113,277 placed (taps and fill aside) with 18 macros | signoff-2 |
| cells | at most 100,000 at synthesis (limits file) | 86,668 | signoff-2 |
| utilization at floorplan | 47% | 46.8% | route-7 |
| outline | 2:1, at most 87,600 um2 | 393.552 x 200.880 um core, 402.192 x 209.520 um die (84,267 um2) | signoff-2 |
| scan | 16 chains, at most 1,000 flops | 16 chains of at most 954 (15,256 flops) | route-7 |
| setup at SS | met on extracted wires | route-8: -21.4 ps, 12 of 33,486 endpoints (pending); route-7: -5.9 ps | `signoff run --only slack` on route-8, signoff-2 |
| hold, every corner and mode | met on extracted wires | route-8: met, worst +10.4 ps; route-7: +4.4 ps (FF) | `signoff run --only slack` on route-8, signoff-2 |
| insertion and skew at SS | 350 ps and 80 ps (aim 300 and 60) | 286.3 ps and 72.1 ps | `make clock-report` on route-7 |
| insertion and skew at FF | reported | 205.7 ps and 53.6 ps | `make clock-report` on route-7 |
| clocks at the port registers and clock slew | within 62.5 ps of the mean, 60 ps slew at TT | pass (port skew 42.1 ps, clock slew 53.7 ps) | signoff-2 |
| slew, capacitance and fanout | Liberty's and the SDC's limits | route-8: 1 pin over the slew limit (321.7 ps at SS); route-7: 27 pins; capacitance, fanout and port buffers pass (pending) | `signoff run --only electrical` on route-8, signoff-2 |
| global routing overflow | none | no congestion report written | route-7 |
| detailed routing | no violation | route-8: 0 after 8 passes, then 397 markers of the router's checker on the 722 nets that the ECO stage routed again; route-7: 169 in sign-off's routing check, 168 of them on the ECO stage's nets (pending) | route-8, signoff-2 |
| DRC, rules beyond a stock block's | none | 52 in 3 rules on 173 of 861 windows, at the ECO stage's nets (pending) | signoff-2 |
| LVS | no short or open | no short, no open | signoff-2 |
| static IR drop | 2% on each net | 1.57% on VDD (11.0 mV, beside the walk cache), 1.55% on VSS (10.8 mV, bank 1 way 2), on route-8's routed database before its ECO stage; route-7: 5.09% and 2.62% | `signoff run --only ir` on route-8, signoff-2 |
| power | reported | 89.0 mW, 66.8 mW of it in the macros | signoff-2 |
| SLVT share | at most 32% | 7,616 of 113,096 cells (6.7%) | `make vt-share` on route-7 |
| parasitics | every loaded net extracted | pass | signoff-2 |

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
- A whole `make signoff` of the three revisions on route-8.
- route-8's ECO stage reached +15.8 ps of setup on its estimate and -21.4 ps on extracted wires, on the path from bank
  0's `hit_port` to the dispatcher's miss buffer through one 161 ps wire (runs/route-8.rst): the estimate for the nets
  that it routes again was 37 ps too good there. Sign-off's slack check agrees on setup (12 endpoints) and passes
  hold.
- The ECO stage's routing (runs/eco-4.rst). The router does not judge corner and end-of-line rules against the held
  wiring, so about one marker is left for every two nets that an ECO routes, and no way tried reaches zero. A route
  that sees the held nets' corners and line ends needs them as regular nets that the router leaves in place, which
  this router does not offer.
- Setup on route-7: -5.9 ps at SS on the miss path from bank 3 to the dispatcher's miss buffer, all SLVT already, with
  the capture clock 44 ps early (signoff-2).
- Slew: one pin over the limit on route-8 (321.7 ps at SS, `clone64204/A`), against 27 on route-7.
- Static drop: the grid of runs/ir-2.rst passed sign-off's ir on route-8's routed database (1.57% and 1.55%) but has
  not been through a whole sign-off run. Sign-off adds the assumed macro power of the limits to the macros' Liberty
  power, so the macros draw 66.8 of 89.0 mW (signoff-2). The 20 um pad is an assumption for the SoC to confirm
  (doc/integration.rst).
- The functional ECOs (runs/eco-3.rst, runs/eco-rtprio-edit.rst). The real-time priority edit of eco-3 cut into the
  ports' credit test and missed setup by 324 ps on route-7. It now cuts each port's request where it fans out to the
  banks, drives the real-time bits and class selects from strong flops and inverters, and the flow puts each new
  register on a clock leaf with room and near its buffer. On route-7 that brought skew back to 72.1 ps and clock
  slew at TT to 56.1 ps, but setup still misses by 14.8 ps at port 7's head decode and two of its nets exceed the
  slew limit (333 and 324 ps). Neither ECO has run on route-8. eco-3's real-time figures were measured without
  parasitics on the new registers, whose names the flow had made unescaped.
  Its real-time hit latency is 7 cycles, the specification's limit, because the class select is a register
  (doc/design_review.rst, P7). The ECO configurations include the ECO run's list of new registers, so their function
  checks run only after `make eco-NAME`.
- Equivalence of both ECOs leaves bank registers outside the change undecided (21 on the stage-2 kill, 8 on the
  real-time priority), where the base's proof decided them all. Their cones hold the parity trees of the way compare.
  Synthesis maps the flattened block in one ABC run whose timing-driven steps see the whole netlist, so the patched
  RTL's synthesis can draw those trees differently from the base's, and equivalence of two differently drawn XOR
  trees is hard for the solver, which stops at its conflict limit (`&sat -C 50000` in the check's log). That is the
  likely cause, not a proven one. Mapping each module on its own before flattening would keep the unchanged modules
  alike; it changes the base's synthesis and has not been tried.
- Hand-off: `make handoff-check` compares the views with flat timing of their database, and on route-6 the views'
  clock-to-output came out up to 33.9 ps early at SS (runs/handoff-1.rst), so the integration notes have the top time paths out of the block flat.
- Clock skew of 72.1 ps at SS meets the limit of 80 ps but not the aim of 60 ps.
- Mutant survivors: two of the drawn 50, both shown to change no output of the block. Survivor 28 (walker, state bit 3
  stuck at 0 in the S1_RESULT compare) is reached only where the walk-cache result pulse cannot arrive; survivor 12 (a
  clock gate's test pin stuck at 1) only lets that gate's clock run, and every register behind it loads only on its
  own write. Both are equivalent by reasoning, not proved by a tool. Bit 1 of the stage-2 level, a survivor of an
  earlier draw, is equivalent for the same kind of reason (the level is set to 1 before it is read).
- Placement holds no unit in a region. A trial that held the walkers and the east units in the strip east of the macro
  row made them compact but pulled the response crossbar after them, and setup got worse (runs/place-7.rst).
- The protocol models run at a reduced size (doc/model.rst says what they leave out).

## Use

Tools: the machine's `signoff` command (sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `make model` needs the
Debian package rumur and installs it when it is missing. The scan shift and four-state simulations use Icarus Verilog
and take cell models from the kit's Liberty through Yosys.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, then the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check (also on a broken copy, which must fail) |
| `make signoff` | the base: every stage to GDS as its inputs require, `signoff run signoff/mmu.toml` and the project's own checks below; then each functional ECO on the base's routed database (`make eco-signoff-NAME`); it ends in "signed off" only if every revision gives SIGNOFF PASS and passes its own checks |
| `make bench` | the bench runs of design.json in Verilator, outside sign-off |
| `make model` | the two Murphi models |
| `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make gds` | the flow by stage, into build/flow/ |
| `make scan-sim`, `make scan-sim-broken` | shift simulation through the 16 chains of the final netlist (`SCAN_NETLIST=` names another), and the same on a copy with one chain broken, which must fail |
| `make xsim`, `make xsim-broken` | four-state reset simulation of the RTL in Icarus, and the same with one reset removed, which must fail |
| `make clock-report`, `make clock-report-broken` | insertion and skew at SS (held to the limits) and FF, and the same on a database without a tree, which must fail |
| `make vt-share`, `make vt-share-broken` | share of SLVT cells (at most 32%), and the same on a copy with every cell swapped to SLVT, which must fail |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains and routing layers of the placed design |
| `make power-sources` | the bump feed points of signoff/mmu_power.toml, which every sign-off configuration includes, from the built power grid |
| `make handoff REVISION=base\|s2kill\|rtprio`, `make handoff-all` | the hand-off views (GDS, LEF, SS and FF Liberty, SPEF, netlists, SDC) with the revision's sign-off results and a manifest, into build/handoff/REVISION; `make handoff-check` compares the Liberty views with flat timing |
| `make eco-tree-NAME`, `make eco-NAME` | a functional ECO (s2kill, rtprio): the patched copy of the frozen tree, its synthesis, and the ECO on the base's routed database into build/eco/NAME, with the count of cells added and moved |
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
