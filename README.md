# mmu

`mmu` is the shared two-stage MMU of one eight-core real-time cluster. It serves the cores' L1 TLB misses on eight
valid/ready ports from a 4,096-entry L2 TLB in four banks, walks stage-1 and stage-2 page tables with twelve walkers
that read descriptors by ReadOnce on an ACE5-Lite manager port, keeps a 256-entry walk cache, and removes entries on
the invalidate channel, which also carries context and control writes. It is built flat in ASAP7 at 800 MHz with
16 `fakeram_256x128` TLB ways and 2 `fakeram_256x64` walk-cache macros.

![placement](doc/images/mmu_place.png)

The picture is the placed block of run `place-3` (macros dark, registers coloured by unit: ports blue, banks green,
dispatcher orange, walkers red, walk cache brown, ACE port teal, invalidate engine yellow, other cells grey), drawn by
`make picture`.

## Status

The RTL, the testbench, the protocol models and the flow through placement are in place at full size. The block is
**not signed off**: clock tree, routing, GDS and the whole `signoff run` are not done yet, and no target that needs a
routed layout has been measured. The figures below come from commit `4e6346c` (runs `ci-1` and `place-3`, the CI
gate run from a clean clone, which took 19 minutes on 8 threads).

| target | limit | measured | run |
|---|---|---|---|
| lookups per 1,000 cycles, four conflict-free streams | at least 4,000 | 4,000 | bench `+test=workload`, ci-1 |
| hit latency without conflict or backpressure | at most 7 cycles (plan 6) | 6 | every bench run, ci-1 |
| bench runs | all pass | 12 of 12 | `signoff run --only lock,design,bench,coverage,mutants`, ci-1 |
| line and branch coverage | 90% | 99.7% and 99.5% | ci-1 |
| mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), 95% (19 of 20) | ci-1 |
| clock period | 1.25 ns | setup slack +2.5 ps at SS, ideal clocks | place-3 |
| size | about 50,000 instances (estimate) | 108,324 placed cells and 10,423 taps | place-3 |
| utilization at floorplan | 47% | 46.8% | place-3 |
| outline | 2:1 | 404.8 x 203.0 um core | place-3 |
| scan | 16 chains, at most 1,000 flops | 16 chains of up to 1,025 (pending) | place-3 |
| SLVT share | at most 32% | 0.05% at placement | place-3 |
| early sign-off (SDC, constraints, exceptions, taps) | pass | SIGNOFF PARTIAL, 5 of 5 passed | ci-1 |
| insertion and skew | 350 ps and 80 ps | about 490 ps mean insertion on the first tree | cts-1 |
| static IR drop | 2% per rail | not run | |
| hold at FF, DRC, LVS, antennas | clean | not run | |

The size is about twice the estimate. The registers alone come to 16,397 (the plan expected 12,000), and the ports'
request buffers and response queues, the 32-entry miss buffer and the banks' pipelines dominate, so the walker count
moves the total much less than the plan assumed. At twelve walkers the placed count is 108,324 cells. The projection
at eight, the bottom of the accepted range, is about 96,000: synthesis gives about 2,500 cells a walker, and with its
share of the crossbar and fill muxes and placement buffering about 3,000 placed cells a walker. The register count
also makes the 16 chains 1,025 flops long, over the target of 1,000, which stands in signoff/pending. `NUM_WALKERS` stays at 12 for now. The bench's directed cases
exercise all twelve walkers, and the choice is listed as open below.

### Open
- Clock tree, routing, fill and GDS. Scripts in flow/ exist for the later stages. The first tree (cts-1) is over the
  insertion and skew limits and misses setup by 38 ps.
- The whole `signoff run signoff/mmu.toml` and the project's own scripts for scan shift, four-state reset, insertion
  and skew, and SLVT share.
- `NUM_WALKERS`: the size rule of the plan points to 8. It is kept at 12 until routed results show what the size
  costs.
- Scan chains of 1,025 flops against the target of 1,000 (signoff/pending).
- Three mutant survivors still need better tests: a walker's S2AP[0], which reaches only the walk cache, the
  fairness of fill arbitration in a bank, and the 1 GB branch of a bank's fill compare.
- The protocol models run at a reduced size (doc/model.rst says what they leave out).

## Use

Tools: the machine's `signoff` command (sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `make model` needs the
Debian package rumur and installs it when it is missing.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, then the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check (also on a broken copy, which must fail) |
| `make bench` | the bench runs of design.json in Verilator, outside sign-off |
| `make model` | the two Murphi models |
| `make place`, `make cts`, `make route`, `make gds` | the flow by stage, into build/flow/ |
| `make picture` | the placement picture of the README |

build/ should be a link to a folder under /var/cache. Each stage of the flow is redone when the content of its inputs
changes.

## Documents

- doc/spec.rst: the specification (formats, pipeline, invalidation and sync rules, reset, floorplan, clock tree,
  power grid, sizes and margins).
- doc/interface.rst: the block as seen at its ports, with the outcome where requests meet.
- doc/design_review.rst: the review of the plan and what covers each finding.
- doc/model.rst: the protocol models.
- runs/: the runs table and records.
