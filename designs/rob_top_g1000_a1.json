{
  "top": "rob_top",
  "files": [
    "rtl/a1/rob_pkg.sv",
    "rtl/lib/rob_clock_gate.sv",
    "rtl/lib/rob_reset_sync.sv",
    "rtl/lib/rob_rf_128x64.sv",
    "rtl/lib/rob_rf_64x64.sv",
    "rtl/lib/rob_sync.sv",
    "rtl/slice/rob_find_first.sv",
    "rtl/a1/rob_slice.sv",
    "rtl/slice/rob_slice_credits.sv",
    "rtl/slice/rob_slice_dma_record.sv",
    "rtl/slice/rob_slice_entry_state.sv",
    "rtl/slice/rob_slice_flow_state.sv",
    "rtl/slice/rob_slice_free.sv",
    "rtl/slice/rob_slice_pick.sv",
    "rtl/a1/rob_slice_release.sv",
    "rtl/top/rob_alloc_broadcast.sv",
    "rtl/top/rob_core_link.sv",
    "rtl/top/rob_dispatch.sv",
    "rtl/top/rob_error_queue.sv",
    "rtl/top/rob_event_counters.sv",
    "rtl/top/rob_fifo.sv",
    "rtl/top/rob_output_buffer.sv",
    "rtl/a1/rob_release_arbiter.sv",
    "rtl/top/rob_release_buffer.sv",
    "rtl/top/rob_ring_node.sv",
    "rtl/top/rob_rsp_distribute.sv",
    "rtl/top/rob_sequencer.sv",
    "rtl/top/rob_skid_buffer.sv",
    "rtl/top/rob_top.sv",
    "rtl/top/rob_xlt_request.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rob_tb",
    "files": [
      "tb/rob_ref_pkg.sv",
      "tb/rob_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +revision=a1",
      "+test=latency,age_wrap +revision=a1",
      "+test=faults +revision=a1",
      "+test=backpressure,dma_stall +revision=a1",
      "+test=core_reset +revision=a1",
      "+test=ring_reset,ring_release,clear_crossing +revision=a1",
      "+test=age +revision=a1",
      "+test=race,clear_ignored +revision=a1",
      "+test=fill +revision=a1",
      "+test=random +seed=1 +revision=a1",
      "+test=random +seed=2 +revision=a1",
      "+test=last_clear +revision=a1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rob_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "rob_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/layout.mk",
    "sdc": [
      "constraints/rob_top_g1000.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
