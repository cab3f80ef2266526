# mmu

`mmu` is the shared two-stage MMU of one eight-core real-time cluster. It serves the cores' L1 TLB misses on eight
valid/ready ports from a 4,096-entry L2 TLB in four banks, walks stage-1 and stage-2 page tables with eight walkers
that read descriptors by ReadOnce on an ACE5-Lite manager port, keeps a 256-entry walk cache, and removes entries on
the invalidate channel, which also carries context and control writes. It is built flat in ASAP7 at 800 MHz with
16 `fakeram_256x128` TLB ways and 2 `fakeram_256x64` walk-cache macros.

![layout](doc/images/mmu_layout.png)

The picture is the finished block of run `route-9` (the frozen RTL through the whole flow, ECO and swap stages
included): wire density of M2 to M7 (darker where more wire runs, tinted by layer) around the row of 18 macros, drawn
by `make layout-picture`'s script from the final DEF. The placement picture of place-8, coloured by unit with a
legend, is doc/images/mmu_place.png (`make picture`).

## Status

The RTL, the testbench, the protocol models, the flow scripts to GDS and the two functional ECOs are in place at full
size. The RTL is frozen at commit `531ae77`. The block is **not signed off**. The figures below come from route-9
(runs/route-9.rst), the frozen RTL through the flow of commit `33188b7`, and from signoff-4, the `make signoff` run on
it (runs/signoff-4.rst), unless a row names another run.

On route-9 the base meets timing, slew, static drop, LVS and every other check of sign-off but two: the routing
check and DRC, whose 129 and 37 markers all lie on the 162 nets that the ECO stage routed again. The ECO stage routes
only the nets that it changes and holds every other net as special wiring, and the router does not judge corner
spacing and end-of-line rules against special wiring. runs/eco-4.rst tried five ways round that, and none reaches
zero; the stage now changes as little as it can (129 markers, against 393 on route-8). These misses stand in
signoff/pending with their cause. signoff-4 ended in SIGNOFF FAIL because the pending rows for setup and slew had
nothing left under them; those rows were then removed, which leaves routing and drc open.

route-9 differs from route-8 in three ways. The power grid no longer leaves via arrays of clipped M8 straps at the
core's top and bottom edges or runs the walk cache's M8 straps on to a feed strap beside another strap's array (the
V8 and M8 markers of signoff-3, runs/signoff-3.rst). The ECO stage repairs with small margins. A swap stage follows it
and swaps cells to SLVT on the extracted wires, which keeps every wire: on route-9 eight swaps took setup at SS from
-8.4 ps to +5.1 ps.

`make ci` passed on a clean clone of `bcfca8e` in 37.3 minutes. Later commits change the swap stage, the stage-2
kill's edit generator, the order of `make signoff`'s parts, documents and run records, none of which `make ci` runs.

The functional ECOs (doc/spec.rst, "Stage-2 kill" and "Real-time priority") are patches in eco/ with their bench
cases, gate-level edits and sign-off configurations (signoff/mmu_s2kill.toml, signoff/mmu_rtprio.toml). Their function
checks pass on the patched trees (runs/eco-s2kill-function.rst, runs/eco-rtprio-function.rst). Both ran on route-9
in signoff-4; their results are in the table and in runs/signoff-4.rst.

| target | limit | measured | run |
|---|---|---|---|
| lookups per 1,000 cycles, four conflict-free streams | at least 4,000 | 4,000 | bench `+test=workload`, signoff-4 |
| hit latency without conflict or backpressure | at most 7 cycles (plan 6) | 6 | every bench run, signoff-4 |
| bench runs | all pass | BENCH PASS, 15 of 15 items | signoff-4 |
| line and branch coverage | 90% | 99.74% and 99.75% | signoff-4 |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3% and 100%; survivors 28 and 12 (below) | signoff-4 |
| gate-level bench, equivalence, RTL match, crossings, structure | pass | pass; the RTL match rests 190 of 48,810 compare points (`hit_attr` of the banks) on 20,000 random cycles | signoff-4 |
| scan shift through every chain | pass | SCAN PASS, 16 chains of up to 954, 1,082 shifts | `make scan-sim` in signoff-4 |
| four-state reset simulation | no unknown control output | XSIM PASS, 20 outputs over 902 edges | `make xsim` in signoff-4 |
| size | about 50,000 instances (estimate) | 86,668 cells at synthesis, 113,519 placed (taps and fill aside) with 18 macros | signoff-4 |
| cells | at most 100,000 at synthesis (limits file) | 86,668 | signoff-4 |
| utilization at floorplan | 47% | 46.8% | route-9 |
| outline | 2:1, at most 87,600 um2 | 393.552 x 200.880 um core, 402.192 x 209.520 um die (84,267 um2) | signoff-4 |
| scan | 16 chains, at most 1,000 flops | 16 chains of at most 954 (15,256 flops) | `make check-floorplan` in signoff-4 |
| setup at SS | met on extracted wires | met, worst +5.1 ps | signoff-4 |
| hold, every corner and mode | met on extracted wires | met, worst +6.3 ps (FF) | signoff-4 |
| insertion and skew at SS | 350 ps and 80 ps (aim 300 and 60) | 299.7 ps and 77.3 ps | `make clock-report` in signoff-4 |
| insertion and skew at FF | reported | 217.3 ps and 61.0 ps | `make clock-report` in signoff-4 |
| clocks at the port registers and clock slew | within 62.5 ps of the mean, 60 ps slew at TT | pass (clock slew 56.2 ps) | signoff-4 |
| slew, capacitance and fanout | Liberty's and the SDC's limits | pass | signoff-4 |
| global routing overflow | none | no congestion report written | route-9 |
| detailed routing | no violation | 0 from the router after 8 passes; 129 in sign-off's routing check, every one on the 162 nets that the ECO stage routed again (pending) | route-9, signoff-4 |
| DRC, rules beyond a stock block's | none | 37 in 3 rules on 173 of 861 windows, at the ECO stage's nets (pending); the grid's markers of signoff-3 are gone | signoff-4 |
| LVS | no short or open | no short, no open | signoff-4 |
| static IR drop | 2% on each net | 1.56% on VDD (10.9 mV, bank 1 way 1), 1.55% on VSS (10.8 mV, bank 1 way 2) | signoff-4 |
| power | reported | 89.3 mW, 66.8 mW of it in the macros | signoff-4 |
| SLVT share | at most 32% | 7,802 of 113,338 cells (6.9%) | `make vt-share` in signoff-4 |
| parasitics | every loaded net extracted | pass | signoff-4 |
| stage-2 kill ECO | SIGNOFF PASS, at most 300 cells added or moved | 138 cells; setup +5.1 ps, hold met; open: 2 slew pins (333.7 ps), 2 undecided registers in equivalence, 470 routing and 145 DRC markers at the nets routed again; lvs, frozen and the rest pass | signoff-4 |
| real-time priority ECO | SIGNOFF PASS, at most 300 cells added or moved | 249 cells (41 flops); open: setup -4.8 ps on the base's miss path, 2 slew pins (369.7 ps), 6 undecided registers, 510 routing and 124 DRC markers; lvs, frozen, skew (76.7 ps) and the rest pass | signoff-4 |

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
- The ECO stage's routing (runs/eco-4.rst, runs/route-9.rst). The router does not judge corner and end-of-line rules
  against the held wiring, so about one marker is left for every one or two nets that an ECO routes, and no way tried
  reaches zero. On route-9 this leaves 129 markers in sign-off's routing check and 37 in DRC, all on the ECO stage's
  162 nets. A route that sees the held nets' corners and line ends needs them as regular nets that the router leaves
  in place, which this router does not offer. Without the ECO stage's routing, route-9 would need setup and slew
  repaired by threshold swaps alone: on route-8's routed database, which route-9's equals, they reached -17.8 ps
  from -28.1 ps (runs/route-9.rst).
- The functional ECOs (runs/signoff-4.rst). Both pass lvs, frozen, the benches and the clock limits on route-9 and stay
  open in routing and DRC for the reason above. The stage-2 kill keeps two slew pins on walker 7's VMID compare
  (333.7 ps). The real-time priority misses setup by 4.8 ps on the base's miss path, which has only 5.1 ps on the base
  and loses about 10 ps beside the edit's nets and new clock loads, and two slew pins of its select clear net
  (369.7 ps). The ECO flow sizes new cells for setup only; sizing them for slew and keeping the edit's loads off the
  miss path's leaves are the next steps. Its real-time hit latency is 7 cycles, the specification's limit, because
  the class select is a register (doc/design_review.rst, P7). The ECO configurations include the ECO run's list of
  new registers, so their function checks run only after `make eco-NAME`.
- Equivalence of both ECOs has left bank registers outside the change undecided (2 on the stage-2 kill and 6 on the
  real-time priority in signoff-4), where the base's proof decided them all. Their cones hold the
  parity trees of the way compare. Synthesis maps the flattened block in one ABC run whose timing-driven steps see
  the whole netlist, so the patched RTL's synthesis can draw those trees differently from the base's, and equivalence
  of two differently drawn XOR trees is hard for the solver, which stops at its conflict limit (`&sat -C 50000` in the
  check's log). That is the likely cause, not a proven one. Mapping each module on its own before flattening would
  keep the unchanged modules alike; it changes the base's synthesis and has not been tried.
- Hand-off: the views were last made and checked on route-6 (runs/handoff-1.rst), whose clock-to-output came out up to
  33.9 ps early at SS, so the integration notes have the top time paths out of the block flat. They have not been
  made from route-9.
- Release 1.0 has not been made: it needs one `make signoff` from a clean checkout, which now runs the three
  revisions side by side once the base is finished.
- Clock skew of 77.3 ps at SS meets the limit of 80 ps but not the aim of 60 ps.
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
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, then the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check (also on a broken copy, which must fail) |
| `make signoff` | the base: every stage to GDS as its inputs require, then `signoff run signoff/mmu.toml` with the project's own checks below (`make signoff-base`) beside each functional ECO on the base's routed database (`make eco-signoff-NAME`); it ends in "signed off" only if every revision gives SIGNOFF PASS and passes its own checks |
| `make bench` | the bench runs of design.json in Verilator, outside sign-off |
| `make model` | the two Murphi models |
| `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make swap`, `make gds` | the flow by stage, into build/flow/ |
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
