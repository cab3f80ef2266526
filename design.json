{
  "top": "mmu",
  "files": [
    "rtl/mmu.v",
    "rtl/mmu_port.v",
    "rtl/mmu_req_xbar.v",
    "rtl/mmu_tlb_bank.v",
    "rtl/mmu_rsp_xbar.v",
    "rtl/mmu_walk_dispatch.v",
    "rtl/mmu_walker.v",
    "rtl/mmu_walk_cache.v",
    "rtl/mmu_ace_rd.v",
    "rtl/mmu_inv.v",
    "rtl/mmu_inv_match.v",
    "rtl/mmu_ctx.v",
    "rtl/mmu_sram_256x128.v",
    "rtl/mmu_sram_256x64.v",
    "rtl/mmu_clock_gate.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mmu_tb",
    "files": [
      "tb/mmu_model.sv",
      "tb/mmu_tables.sv",
      "tb/mmu_bench_pkg.sv",
      "tb/mmu_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [
      "tests/cases/model_table_content.txt",
      "tests/cases/model_global_asid.txt",
      "tests/cases/model_ipa_fill_block.txt",
      "tests/cases/model_sync_response.txt",
      "tests/cases/model_va_walk_cache.txt",
      "tests/cases/model_ipa_walk_cache.txt",
      "tests/cases/model_fill_timing.txt"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=hit_latency",
      "+test=walk_cache",
      "+test=invalidate",
      "+test=by_va",
      "+test=sync",
      "+test=reset",
      "+test=reset_min",
      "+test=faults +tlb_upset=2d00",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/mmu_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/mmu_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
