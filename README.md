# mmu

`mmu` is the shared two-stage MMU of one eight-core real-time cluster. It serves the cores' L1 TLB misses on eight
valid/ready ports from a 4,096-entry L2 TLB in four banks, walks stage-1 and stage-2 page tables with twelve walkers
that read descriptors by ReadOnce on an ACE5-Lite manager port, keeps a 256-entry walk cache, and removes entries on
the invalidate channel, which also carries context and control writes. It is built flat in ASAP7 at 800 MHz with
16 `fakeram_256x128` TLB ways and 2 `fakeram_256x64` walk-cache macros.

![layout](doc/images/mmu_layout.png)

The picture is the routed block of run `route-5` as the sign-off run `signoff-1` read it: wire density of M2 to M7
(darker where more wire runs, tinted by layer) around the row of 18 macros, drawn by `make layout-picture`. The
placement picture of run `place-5c` is doc/images/mmu_place.png (`make picture`).

## Status

The RTL, the testbench, the protocol models and the flow scripts to GDS are in place at full size, and the RTL is
frozen at commit `4b8455f` (below). The block is **not signed off**. The first whole `signoff run` (signoff-1,
runs/signoff-1.rst) read route-5's routed database, filled and streamed without the ECO stage, and gave SIGNOFF FAIL:
setup, hold, slew and capacitance, clocks at the port registers, static drop, DRC and LVS miss, and every miss stands
in signoff/pending. Its LVS found VDD shorted to VSS through the M8 straps. The power grid, the fill, the repair after
the clock tree and the margin of the repair after global routing have changed since, in the commit that brings this
README. On the new grid an unrouted database passes DRC and has no short, but no routed database of the changed flow
exists yet. Figures below come from commit `854e900` for place-5c,
route-5 and signoff-1 (signoff-1 at commit `2193e31`'s finishing script), and from the earlier commits named in
runs/runs.rst for the others.

| target | limit | measured | run |
|---|---|---|---|
| lookups per 1,000 cycles, four conflict-free streams | at least 4,000 | 4,000 | bench `+test=workload`, signoff-1 |
| hit latency without conflict or backpressure | at most 7 cycles (plan 6) | 6 | every bench run, signoff-1 |
| bench runs | all pass | 15 of 15 items | signoff-1 |
| line and branch coverage | 90% | 99.7% and 99.5% (function-2), pass | signoff-1 |
| mutants caught | 85% of 30, 70% of 20 in control | pass, two survivors in the walker | signoff-1 |
| gate-level bench, equivalence, RTL match, crossings, structure | pass | all pass on the routed netlist | signoff-1 |
| scan shift through every chain | pass | SCAN PASS, 16 chains of up to 1,025, 1,153 shifts | `make scan-sim` on signoff-1's netlist |
| four-state reset simulation | no unknown control output | XSIM PASS, 20 outputs over 902 edges | `make xsim` |
| size | about 50,000 instances (estimate) | 120,448 cells after routing, 10,423 taps, 18 macros | signoff-1, `make vt-share` |
| utilization at floorplan | 47% | 46.8% | place-4 |
| outline | 2:1 | 404.8 x 203.0 um core | place-4 |
| scan | 16 chains, at most 1,000 flops | 16 chains of up to 1,025 (pending) | place-4 |
| setup at SS, extracted wires | met | -191.9 ps, 826 endpoints (pending) | signoff-1 |
| hold at FF, extracted wires | met | -35.2 ps, 242 endpoints (pending) | signoff-1 |
| slew and capacitance | Liberty's and the SDC's limits | 7,176 pins over 320 ps slew at SS, 22 over capacitance (pending) | signoff-1 |
| insertion and skew at SS | 350 ps and 80 ps | 386.7 ps and 124.5 ps (pending) | `make clock-report` on signoff-1's database |
| insertion and skew at FF | reported | 275.3 ps and 102.1 ps | `make clock-report` on signoff-1's database |
| SLVT share | at most 32% | 0.7% | `make vt-share` on signoff-1's database |
| global routing overflow | none | 4 gcells one track over | place-5c |
| detailed routing | no violation | 128 router markers, Rect Only on the H-tree's M5 via landings | route-5 |
| DRC, rules beyond a stock block's | none | 1,969 markers in 9 rules (pending) | signoff-1 |
| LVS | no short or open | VDD shorted to VSS; no open (pending) | signoff-1 |
| static IR drop | 2% on each net | 6.8% on VDD, 6.9% on VSS (pending) | signoff-1 |
| clocks at the port registers and clock slew | within 62.5 ps of the mean, 60 ps slew | 68.1 ps, 65.3 ps at TT (pending) | signoff-1 |
| constraints, exceptions, power | pass | pass | signoff-1 |

The size is about twice the estimate. The registers alone come to 16,397 (the plan expected 12,000), and the ports'
request buffers and response queues, the 32-entry miss buffer and the banks' pipelines dominate, so the walker count
moves the total much less than the plan assumed. At twelve walkers the placed count is 108,324 cells. The projection
at eight, the bottom of the accepted range, is about 96,000: synthesis gives about 2,500 cells a walker, and with its
share of the crossbar and fill muxes and placement buffering about 3,000 placed cells a walker. The register count
also makes the 16 chains 1,025 flops long, over the target of 1,000, which stands in signoff/pending. `NUM_WALKERS`
stays at 12, and the choice is listed as open below.

### RTL freeze

The RTL is frozen at commit `4b8455f`, the last commit that changed rtl/. Later RTL changes need a reason from a
report, a review finding or a failing test, and each is named in its commit. The one candidate so far is the
clock-gate enables, which miss setup on extracted wires by up to 191.9 ps (signoff-1): one gate decodes each enable and
drives the gate's clones across its registers. If buffering them after the tree and repair with margin after global
routing (both now in the flow) cannot close them, the enables are to be computed a cycle earlier, with that report as
the reason.

### Open
- A routed database of the current flow. The changes since route-5: M8 straps narrow and centred on rails of their own
  net, macro via stacks four cuts wide (doc/spec.rst, power grid), decap fill (355,606 fill instances instead of
  1,360,202), `repair_design` after the clock tree (92 slew and 13 capacitance violations then, on placement
  estimates), and 60 ps of setup margin in the repair after global routing. On a filled, unrouted database of the new
  grid, drc passes and lvs finds no short (runs/signoff-1.rst). Global routing of it has run; detailed routing,
  ECO, fill and the whole sign-off run have not.
- Timing on extracted wires: setup -191.9 ps at SS on the walkers' and banks' clock-gate enables and hold -35.2 ps
  at FF (signoff-1). The ECO stage (flow/eco.tcl) can only size and swap thresholds on a routed database in this
  OpenROAD (runs/eco-1.rst: rebuffering stops with RSZ-0074), which took setup to -42.8 ps by its own figures, and its
  detailed routing did not stay incremental: it began a whole new routing, about as long as route-5's 2.5 hours.
- Slew and capacitance: the clones' enable and test-enable nets, unbuffered in route-5 (signoff-1).
- Static drop of 6.8% against 2% (signoff-1), spread over the block. Each bump feeds the grid at one point on one M9
  strap; feeding it on every strap of its net under the pad is the first change to try, and the new grid is still to
  be judged.
- DRC on the H-tree: 45 markers of M5 to M7 width and bend rules where the double-width wires meet vias, the same
  places as route-5's 128 Rect Only router markers. The H-tree's rule or its via landings have to change.
- Clock insertion and skew over the limits (signoff/pending): 386.7 ps and 124.5 ps at SS on route-5's extracted
  wires. The plan's tree of four buffer levels measured worse (runs/cts-4.rst).
- `NUM_WALKERS`: the size rule of the plan points to 8. It stays at 12 until routed results show what the size costs.
- Scan chains of 1,025 flops against the target of 1,000 (signoff/pending).
- Placement appends its counts to reports/place_area.txt, which a rerun in the same build folder does not empty. The
  scan shift simulation reads the chain lengths there and failed on such a folder (16 of 16 chains wrong after 128
  shifts); it passed with the report of a fresh placement.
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
