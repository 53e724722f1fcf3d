{
  "top": "rob_top",
  "files": ["rtl/rob_pkg.sv", "rtl/lib/*.sv", "rtl/slice/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rob_tb",
    "files": ["tb/rob_ref_pkg.sv", "tb/rob_tb.sv"],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=latency,age_wrap",
      "+test=faults",
      "+test=backpressure,dma_stall",
      "+test=core_reset",
      "+test=ring_reset,ring_release,clear_crossing",
      "+test=age",
      "+test=race,clear_ignored",
      "+test=fill",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rob_ref_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "rob_slice"],
  "platform": "asap7",
  "flow": {"config": "tools/layout.mk", "sdc": ["constraints/rob_top_g1000.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
