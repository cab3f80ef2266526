# mmu

`mmu` is the shared two-stage MMU of one eight-core real-time cluster. It serves the cores' L1 TLB misses on eight
valid/ready ports from a 4,096-entry L2 TLB in four banks, walks stage-1 and stage-2 page tables with twelve walkers
that read descriptors by ReadOnce on an ACE5-Lite manager port, keeps a 256-entry walk cache, and removes entries on
the invalidate channel, which also carries context and control writes. It is built flat in ASAP7 at 800 MHz with
16 `fakeram_256x128` TLB ways and 2 `fakeram_256x64` walk-cache macros.

![placement](doc/images/mmu_place.png)

The picture is the placed block of run `place-5c` (macros dark, registers coloured by unit: ports blue, banks green,
dispatcher orange, walkers red, walk cache brown, ACE port teal, invalidate engine yellow, other cells grey), drawn by
`make picture`.

## Status

The RTL, the testbench, the protocol models and the flow scripts to GDS are in place at full size, the flow has run
through detailed routing, and the RTL is frozen at commit `4b8455f` (below). The block is **not signed off**: the
routed database (route-5) still has 128 router markers and misses setup and hold on extracted wires, and the ECO
stage, fill, GDS and the whole `signoff run` have not yet run on it. The figures below come from commit `854e900` for
place-5c and route-5, and from the earlier commits named in runs/runs.rst for the others.

| target | limit | measured | run |
|---|---|---|---|
| lookups per 1,000 cycles, four conflict-free streams | at least 4,000 | 4,000 | bench `+test=workload`, function-2 |
| hit latency without conflict or backpressure | at most 7 cycles (plan 6) | 6 | every bench run, function-2 |
| bench runs | all pass | 12 of 12 | function-2 |
| line and branch coverage | 90% | 99.7% and 99.5% | function-2 |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20) | function-2 |
| gate-level bench, equivalence, RTL match, crossings, structure | pass | all pass on the clock-tree netlist | pre-1 |
| scan shift through every chain | pass | SCAN PASS, 16 chains | `make scan-sim` on the placed netlist |
| four-state reset simulation | no unknown control output | XSIM PASS, 20 outputs over 902 edges | `make xsim` |
| size | about 50,000 instances (estimate) | 112,582 placed cells and 10,423 taps | place-5b |
| utilization at floorplan | 47% | 46.8% | place-4 |
| outline | 2:1 | 404.8 x 203.0 um core | place-4 |
| scan | 16 chains, at most 1,000 flops | 16 chains of up to 1,025 (pending) | place-4 |
| clock period 1.25 ns after the tree | setup and hold met | setup +0.7 ps at SS, hold +0.3 ps at FF, placement estimates | cts-4 |
| clock period on global routes | setup met | -12.9 ps at SS on 6 clock-gate clone enables after repair | place-5c |
| clock period on extracted wires | setup met | -191.9 ps at SS on walker 9's clock-gate enable, before any repair after routing | route-5 |
| hold on extracted wires | met at FF | -22.6 ps before repair (miss-port request inputs) | route-5 |
| insertion and skew at SS | 350 ps and 80 ps | 423 ps and 105 ps on placement estimates (pending) | cts-4, `make clock-report` |
| insertion and skew at FF | reported | 300 ps and 88 ps | cts-4 |
| SLVT share | at most 32% | 0.05% at placement | place-4, `make vt-share` |
| global routing overflow | none | 4 gcells one track over | place-5c |
| detailed routing | no violation | 128 markers after 65 passes, 123 of them Rect Only on M5 at the H-tree's double-width via landings | route-5 |
| static IR drop, DRC, LVS, power, sign-off timing | as the limits | not run: no ECO, fill or GDS yet on the routed database | |

The size is about twice the estimate. The registers alone come to 16,397 (the plan expected 12,000), and the ports'
request buffers and response queues, the 32-entry miss buffer and the banks' pipelines dominate, so the walker count
moves the total much less than the plan assumed. At twelve walkers the placed count is 108,324 cells. The projection
at eight, the bottom of the accepted range, is about 96,000: synthesis gives about 2,500 cells a walker, and with its
share of the crossbar and fill muxes and placement buffering about 3,000 placed cells a walker. The register count
also makes the 16 chains 1,025 flops long, over the target of 1,000, which stands in signoff/pending. `NUM_WALKERS`
stays at 12, and the choice is listed as open below.

### RTL freeze

The RTL is frozen at commit `4b8455f`, the last commit that changed rtl/. The runs of the flow up to routing called
for no RTL change: timing met at placement and after the clock tree, the gate-level bench, equivalence and the RTL
match passed on the clock-tree netlist, and the four-state reset simulation found no unknown control output. Later RTL
changes need a reason from a report, a review finding or a failing test, and each is named in its commit. The one
candidate so far is the clock-gate enables that miss setup on global routes (route-3): if repair after routing cannot
close them, the enables are to be computed a cycle earlier, with that report as the reason.

### Open
- Routing (runs/route-5.rst): 128 router markers remain, 123 of them Rect Only on M5 where the H-tree's double-width
  rule meets via landings. Earlier attempts are recorded in runs/route-3.rst and runs/route-4.rst; spreading the cells
  (runs/place-5.rst) and two-cut supply stacks (runs/route-4.rst) took the router from a stall at thousands of markers
  to this.
- Timing on extracted wires: setup -191.9 ps at SS on the clock-gate enables of walker 9 and hold -22.6 ps at FF,
  both before the ECO stage (flow/eco.tcl), which has not run on a routed database yet. If repair cannot close the
  enables, the RTL change held as a candidate (enables a cycle earlier) has route-5's report as its reason.
- The whole `signoff run signoff/mmu.toml` on a routed database and GDS, with the project's own checks (`make
  signoff`). Only the logic and gate-level checks have run, on the clock-tree netlist (runs/pre-1.rst), and all
  passed. The ECO stage that repairs hold on extracted wires (flow/eco.tcl) and the GDS stream of a routed database
  have not run yet; the stream was tried on the clock-tree database only.
- Clock insertion and skew over the limits (signoff/pending): 441.5 ps and 133.5 ps at SS on place-5b's global routes
  (runs/place-5.rst). The plan's tree of four buffer levels measured worse (runs/cts-4.rst).
- `NUM_WALKERS`: the size rule of the plan points to 8. It stays at 12 until routed results show what the size costs.
- Scan chains of 1,025 flops against the target of 1,000 (signoff/pending).
- Two mutant survivors, both in the walker: S2AP[0], which is stored in the walk cache and read by nothing that
  reaches the ports, and bit 1 of the stage-2 level, which is overwritten before every use (equivalent by reasoning,
  not proved by the tool).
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
| `make layout-picture` | a picture of the final layout (wires of M2 to M7 and the macros) from the final DEF; not yet run on a routed database |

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
