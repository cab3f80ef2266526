# mmu

`mmu` is the shared two-stage MMU of one eight-core real-time cluster. It serves the cores' L1 TLB misses on eight
valid/ready ports from a 4,096-entry L2 TLB in four banks, walks stage-1 and stage-2 page tables with eight walkers
that read descriptors by ReadOnce on an ACE5-Lite manager port, keeps a 256-entry walk cache, and removes entries on
the invalidate channel, which also carries context and control writes. It is built flat in ASAP7 at 800 MHz with
16 `fakeram_256x128` TLB ways and 2 `fakeram_256x64` walk-cache macros.

![layout](doc/images/mmu_layout.png)

LAYOUT_CAPTION

## Status

The RTL, the testbench, the protocol models and the flow scripts to GDS are in place at full size. The RTL is frozen at
commit `531ae77` (below). The block is **not signed off**: no whole `signoff run` has been made on the current RTL and
flow. The last one (signoff-1, runs/signoff-1.rst) read route-5, a database of the twelve-walker RTL and the previous
flow, and gave SIGNOFF FAIL; its misses still stand in signoff/pending, each with what has changed since. Figures below
come from commit `aab2927` (RTL `4c5662b`, which differs from the frozen RTL only in a decode that is equal in
function) unless a row names another run, and each run has its record in runs/.

| target | limit | measured | run |
|---|---|---|---|
| lookups per 1,000 cycles, four conflict-free streams | at least 4,000 | 4,000 | bench `+test=workload`, CI_RUN |
| hit latency without conflict or backpressure | at most 7 cycles (plan 6) | 6 | every bench run, CI_RUN |
| bench runs | all pass | 12 of 12 runs, BENCH PASS | CI_RUN |
| line and branch coverage | 90% | CI_COVERAGE | CI_RUN |
| mutants caught | 85% of 30, 70% of 20 in control | CI_MUTANTS | CI_RUN |
| gate-level bench, equivalence, RTL match, crossings, structure | pass | not run on this RTL (passed on signoff-1's netlist of the previous RTL) | signoff-1 |
| scan shift through every chain | pass | SCAN PASS, 16 chains of up to 954, 1,082 shifts | `make scan-sim` on place-8's netlist after global routing |
| four-state reset simulation | no unknown control output | XSIM PASS, 20 outputs over 902 edges; it failed at `4c5662b` (below) | `make xsim` at `531ae77` |
| size | about 50,000 instances (estimate) | 86,331 cells at synthesis; 111,546 placed after global routing, with 10,129 taps and 18 macros | place-8 |
| cells | at most 100,000 (limits file) | 86,331 at synthesis | place-8 |
| utilization at floorplan | 47% | 46.8% | place-8 |
| outline | 2:1, at most 87,600 um2 | 393.552 x 200.880 um core, 402.192 x 209.520 um die (84,267 um2) | place-8 |
| scan | 16 chains, at most 1,000 flops | 16 chains of at most 954 (15,256 flops) | place-8 |
| setup at SS | met on extracted wires | +16.9 ps on global routes after repair with 45 ps margin; not yet extracted (pending) | place-8 |
| hold at FF, TT, SS | met on extracted wires | +10.5 ps (FF), +15.8 (TT), +17.9 (SS) on global routes after repair; not yet extracted (pending) | place-8 |
| insertion and skew at SS | 350 ps and 80 ps | 328.7 ps and 73.1 ps on placement estimates; not yet extracted (pending) | place-8, `make clock-report` |
| insertion and skew at FF | reported | 239.5 ps and 58.2 ps on placement estimates | place-8 |
| slew and capacitance | Liberty's and the SDC's limits | 84 violations left after the tree on placement estimates (pending) | place-8 |
| global routing overflow | none | no congestion report written | place-8 |
| detailed routing | no violation | ROUTE_MARKERS | ROUTE_RUN |
| DRC, rules beyond a stock block's | none | none on the unrouted, filled database of the new grid (173 of 861 windows); routed database not checked (pending) | place-8 |
| LVS | no short or open | no short on the unrouted database; routed database not checked (pending) | place-8 |
| static IR drop | 2% on each net | 8.6 mV (1.4%) in the macro row and 4.6 mV in the rows of cells by the grid's own estimate; sign-off needs a routed database (pending) | ir-1 |
| SLVT share | at most 32% | 4,597 of 100,519 cells (4.6%) after placement | place-8 |
| clocks at the port registers and clock slew | within 62.5 ps of the mean, 60 ps slew at TT | 43.5 ps and 51.4 ps on place-6's placement estimates with this tree (pending) | cts-5 |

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
- Detailed routing, ECO, fill and the whole sign-off run of the current flow. ROUTE_OPEN
- Timing on extracted wires. On global routes after both repairs setup is +16.9 ps at SS and hold +10.5 ps at FF
  (place-8). The layer RC of the estimates was fitted to route-5's extraction (runs/rc-1.rst), and the margins of 45 ps
  (setup) and 15 ps (hold) cover the 75th and 99th percentile of the losses measured there; the tail of setup losses
  is still up to 100 ps on some nets.
- The ECO stage (flow/eco.tcl). ECO_OPEN
- Static drop. The grid was rederived from the budget (runs/ir-1.rst: M8 straps every 1.62 um per net, M9 feed straps,
  each bump fed where its 20 um pad meets every M9 strap of its net). Its drop is estimated at 8.6 mV in the macro row,
  under the 12.6 mV limit with less margin than the estimate's own error. The 20 um pad is an assumption for the SoC
  to confirm (doc/integration.rst).
- Clock insertion and skew meet the limits on placement estimates (328.7 ps and 73.1 ps at SS, place-8) but not the
  aims of 300 ps and 60 ps, and are not yet measured on extracted wires.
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
