{
  "top": "rob_slice",
  "files": [
    "rtl/e192/rob_pkg.sv",
    "rtl/lib/rob_clock_gate.sv",
    "rtl/lib/rob_reset_sync.sv",
    "rtl/b0/rob_rf_128x64.sv",
    "rtl/b0/rob_rf_64x64.sv",
    "rtl/lib/rob_sync.sv",
    "rtl/e192/rob_find_first.sv",
    "rtl/e192/rob_slice.sv",
    "rtl/slice/rob_slice_credits.sv",
    "rtl/slice/rob_slice_dma_record.sv",
    "rtl/b0/rob_slice_entry_state.sv",
    "rtl/b0/rob_slice_flow_state.sv",
    "rtl/slice/rob_slice_free.sv",
    "rtl/slice/rob_slice_pick.sv",
    "rtl/a1/rob_slice_release.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rob_tb",
    "files": [
      "rtl/top/rob_alloc_broadcast.sv",
      "rtl/top/rob_core_link.sv",
      "rtl/top/rob_dispatch.sv",
      "rtl/b0/rob_error_queue.sv",
      "rtl/b0/rob_event_counters.sv",
      "rtl/top/rob_fifo.sv",
      "rtl/top/rob_output_buffer.sv",
      "rtl/b0/rob_release_arbiter.sv",
      "rtl/top/rob_release_buffer.sv",
      "rtl/b0/rob_ring_node.sv",
      "rtl/top/rob_rsp_distribute.sv",
      "rtl/b0/rob_sequencer.sv",
      "rtl/top/rob_skid_buffer.sv",
      "rtl/b0/rob_top.sv",
      "rtl/top/rob_xlt_request.sv",
      "rtl/b0/rob_revision_tie.sv",
      "tb/rob_ref_pkg.sv",
      "tb/rob_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +revision=e192",
      "+test=latency +revision=e192",
      "+test=faults +revision=e192",
      "+test=backpressure +revision=e192",
      "+test=core_reset +revision=e192",
      "+test=ring_reset +revision=e192",
      "+test=age +revision=e192",
      "+test=race +revision=e192",
      "+test=tag_range,fill +revision=e192",
      "+test=random +seed=1 +revision=e192",
      "+test=random +seed=2 +revision=e192",
      "+test=last_clear +revision=e192"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rob_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/layout.mk",
    "sdc": [
      "constraints/rob_slice.sdc"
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
