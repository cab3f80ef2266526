# mmu

`mmu` is the shared two-stage MMU of one eight-core real-time cluster. It serves the cores' L1 TLB misses on eight
valid/ready ports from a 4,096-entry L2 TLB in four banks, walks stage-1 and stage-2 page tables with eight walkers
that read descriptors by ReadOnce on an ACE5-Lite manager port, keeps a 256-entry walk cache, and removes entries on
the invalidate channel, which also carries context and control writes. It is built flat in ASAP7 at 800 MHz with
16 `fakeram_256x128` TLB ways and 2 `fakeram_256x64` walk-cache macros.

![layout](doc/images/mmu_layout.png)

The picture is the routed block of run `route-6` (the eight-walker netlist), filled and streamed by the finishing
script: wire density of M2 to M7 (darker where more wire runs, tinted by layer) around the row of 18 macros, drawn by
`make layout-picture`'s script from the final DEF. The placement picture of place-8, coloured by unit with a legend, is
doc/images/mmu_place.png (`make picture`).

## Status

The RTL, the testbench, the protocol models and the flow scripts to GDS are in place at full size. The RTL is frozen at
commit `531ae77` (below). The block is **not signed off**: no whole `signoff run` has been made on the current RTL and
flow. The last one (signoff-1, runs/signoff-1.rst) read route-5, a database of the twelve-walker RTL and the previous
flow. Since then route-6, the eight-walker netlist routed by the current flow, has passed drc, lvs, hold, clocks and
corners in sign-off; setup, slew, static drop, one router marker and a naming clash of the scan enable buffers remain,
each in signoff/pending with its figure. Figures below
come from commit `aab2927` (RTL `4c5662b`, which differs from the frozen RTL only in a decode that is equal in
function) unless a row names another run. Rows marked sign-off are from `signoff run --only` on route-6's database,
filled and streamed without the ECO stage (runs/route-6.rst), not from a whole run, and each run has its record in runs/.
`make ci` passed on a clean clone of `8e11de9` in 30.7 minutes, with other jobs running on the machine.

| target | limit | measured | run |
|---|---|---|---|
| lookups per 1,000 cycles, four conflict-free streams | at least 4,000 | 4,000 | bench `+test=workload`, `make ci` at `8e11de9` |
| hit latency without conflict or backpressure | at most 7 cycles (plan 6) | 6 | every bench run, `make ci` at `8e11de9` |
| bench runs | all pass | 12 of 12 runs, BENCH PASS | `make ci` at `8e11de9` |
| line and branch coverage | 90% | 99.74% and 99.75%, pass | `make ci` at `8e11de9` |
| mutants caught | 85% of 30, 70% of 20 in control | 93.3% of 30 and 100% of 20 in control, pass; survivors 28 and 12 (below) | `make ci` at `8e11de9` |
| gate-level bench, equivalence, RTL match, crossings, structure | pass | not run on this RTL (passed on signoff-1's netlist of the previous RTL) | signoff-1 |
| scan shift through every chain | pass | SCAN PASS, 16 chains of up to 954, 1,082 shifts | `make scan-sim` on place-8's netlist after global routing |
| four-state reset simulation | no unknown control output | XSIM PASS, 20 outputs over 902 edges; it failed at `4c5662b` (below) | `make xsim` at `531ae77` |
| size | about 50,000 instances (estimate) | 86,331 cells at synthesis; 111,546 placed after global routing, with 10,129 taps and 18 macros | place-8 |
| cells | at most 100,000 (limits file) | 86,331 at synthesis | place-8 |
| utilization at floorplan | 47% | 46.8% | place-8 |
| outline | 2:1, at most 87,600 um2 | 393.552 x 200.880 um core, 402.192 x 209.520 um die (84,267 um2) | place-8 |
| scan | 16 chains, at most 1,000 flops | 16 chains of at most 954 (15,256 flops) | place-8 |
| setup at SS | met on extracted wires | -41.7 ps, 94 of 33,498 endpoints, before any ECO (+16.9 ps on global routes after repair) (pending) | route-6, sign-off |
| hold, every corner and mode | met on extracted wires | met, worst +2.6 ps, before any ECO | route-6, sign-off |
| insertion and skew at SS | 350 ps and 80 ps (aim 300 and 60) | 284.3 ps and 66.7 ps on extracted wires | route-6, `make clock-report`'s script |
| insertion and skew at FF | reported | 205.1 ps and 52.5 ps on extracted wires | route-6 |
| slew, capacitance and fanout | Liberty's and the SDC's limits | 1,922 pins over the slew limit at SS; capacitance and fanout pass; 35 ports without a buffer (pending) | route-6, sign-off |
| global routing overflow | none | no congestion report written | place-8 |
| detailed routing | no violation | 1 after 47 passes: Metal Spacing on M4 at a pin of the upper walk-cache macro (route-5 had 128) (pending) | route-6 |
| DRC, rules beyond a stock block's | none | none (173 of 861 windows) | route-6, sign-off |
| LVS | no short or open | no short, no open | route-6, sign-off |
| static IR drop | 2% on each net | 5.10% on VDD (at the upper walk-cache macro), 2.62% on VSS (pending) | route-6 with the scan enable buffers renamed, sign-off |
| power | reported | 88.9 mW | route-6 with the scan enable buffers renamed, sign-off |
| SLVT share | at most 32% | 4,597 of 100,519 cells (4.6%) after placement | place-8 |
| clocks at the port registers and clock slew | within 62.5 ps of the mean, 60 ps slew at TT | pass | route-6, sign-off |
| parasitics | every loaded net extracted | 326 scan enable nets without parasitics (a naming clash, fixed in the floorplan, not yet rerun) (pending) | route-6, sign-off |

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
- A whole `make signoff` of the frozen RTL with the flow as it now stands. Since route-6 the flow buffers every port,
  gives every tie load its own tie cell, repairs slew on global routes and names the scan enable buffers apart from
  their nets (runs/route-6.rst); none of these has run through routing.
- Setup: -41.7 ps at SS on route-6, on the miss path from a bank's hit register to the dispatcher's miss buffer. The ECO
  stage is meant to close it.
- Static drop: 5.10% on VDD and 2.62% on VSS on route-6, worst at the macros, where the grid's own estimate was far
  lower. The drop of this run is still to be split by grid part (scripts/ir_split.py).
- The router's one marker, at a pin of the upper walk-cache macro on M4, in the same place on route-5 and route-6.
- The layer RC of the estimates was fitted to route-5's extraction (runs/rc-1.rst), and the margins of 45 ps (setup)
  and 15 ps (hold) cover the 75th and 99th percentile of the losses measured there. Hold held on route-6; setup lost
  about 60 ps on its worst path, in the tail that the margin does not cover.
- The ECO stage (flow/eco.tcl). OpenROAD's detailed router has no incremental mode, so the stage now holds every net
  it did not touch as fixed special wiring while the router runs: a trial of 15 cells routed 52 nets in 4.7 minutes
  with no marker and left 123,427 nets exactly as they were (runs/eco-2.rst). The repair of route-5 (820 cells resized,
  14 hold buffers) still left the router 3,790 nets, because the incremental global routing drops wires during the
  repair, and went over 20 GB; it has not run to the end, and not on route-6.
- The power grid was rederived from the budget (runs/ir-1.rst: M8 straps every 1.62 um per net, M9 feed straps, each
  bump fed where its 20 um pad meets every M9 strap of its net). The 20 um pad is an assumption for the SoC to confirm
  (doc/integration.rst).
- Clock skew of 66.7 ps at SS on route-6 meets the limit of 80 ps but not the aim of 60 ps.
- Mutant survivors: two of the drawn 50, both shown to change no output of the block. Survivor 28 (walker, state bit 3
  stuck at 0 in the S1_RESULT compare) is reached only where the walk-cache result pulse cannot arrive; survivor 12 (a
  clock gate's test pin stuck at 1) only lets that gate's clock run, and every register behind it loads only on its
  own write. Both are equivalent by reasoning, not proved by a tool. Bit 1 of the stage-2 level, a survivor of an
  earlier draw, is equivalent for the same kind of reason (the level is set to 1 before it is read).
- Placement holds no unit in a region. A trial that held the walkers and the east units in the strip east of the macro
  row made them compact but pulled the response crossbar after them, and setup got worse (runs/place-7.rst). place-8's
  picture (doc/images/mmu_place.png, coloured by unit) has the walkers above banks 2 and 3 and the dispatcher in the
  south band.
- The gate-level bench and equivalence have not been run on this RTL's netlist. The routed database of route-6 comes
  from the netlist of `4c5662b`; the next synthesis takes the frozen RTL.
- The protocol models run at a reduced size (doc/model.rst says what they leave out).

## Use

Tools: the machine's `signoff` command (sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `make model` needs the
Debian package rumur and installs it when it is missing. The scan shift and four-state simulations use Icarus Verilog
and take cell models from the kit's Liberty through Yosys.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, then the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check (also on a broken copy, which must fail) |
| `make signoff` | every stage to GDS as its inputs require, `signoff run signoff/mmu.toml`, then the project's own checks below; it ends in "signed off" only if the verdict is SIGNOFF PASS and every own check passes |
| `make bench` | the bench runs of design.json in Verilator, outside sign-off |
| `make model` | the two Murphi models |
| `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make gds` | the flow by stage, into build/flow/ |
| `make scan-sim`, `make scan-sim-broken` | shift simulation through the 16 chains of the final netlist (`SCAN_NETLIST=` names another), and the same on a copy with one chain broken, which must fail |
| `make xsim`, `make xsim-broken` | four-state reset simulation of the RTL in Icarus, and the same with one reset removed, which must fail |
| `make clock-report`, `make clock-report-broken` | insertion and skew at SS (held to the limits) and FF, and the same on a database without a tree, which must fail |
| `make vt-share`, `make vt-share-broken` | share of SLVT cells (at most 32%), and the same on a copy with every cell swapped to SLVT, which must fail |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains and routing layers of the placed design |
| `make power-sources` | the bump feed points for the `[power]` table of signoff/mmu.toml, from this outline |
| `make handoff` | the hand-off views (GDS, LEF, SS and FF Liberty, SPEF, netlists, SDC) into build/handoff |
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
