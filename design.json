{
  "top": "hiz_cache",
  "files": ["rtl/hiz_pkg.sv", "rtl/bank/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "fabric_clk", "period_ns": 1.818, "target_ns": 1.818}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hiz_cache_tb",
    "files": ["tb/hiz_ref_pkg.sv", "tb/hiz_axi_memory.sv", "tb/hiz_cache_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency,tracker_full", "+test=core_reset", "+test=fabric_reset,ahb_crossing", "+test=same_set", "+test=axi_order", "+test=merge", "+test=ports", "+test=commands", "+test=models", "+test=second_read", "+test=fabric_abandon"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/hiz_ref_pkg.sv",
  "macros": ["hiz_bank", "fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/hiz_cache/config.mk", "sdc": ["constraints/hiz_cache_func.sdc"]},
  "goal": {"figure": "bench_quad_tests_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
