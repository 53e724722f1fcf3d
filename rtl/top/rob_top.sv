// ==========================================================================
// rob_top.sv : Rodingite-ROB block top with four slices
// ==========================================================================

module rob_top
  import rob_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,

  input  logic                       wr_valid,
  output logic                       wr_ready,
  input  logic [WR_WIDTH-1:0]        wr_data,

  output logic                       xlt_req_valid,
  input  logic                       xlt_req_ready,
  output logic [XLT_REQ_WIDTH-1:0]   xlt_req_data,

  input  logic                       xlt_rsp_valid,
  output logic                       xlt_rsp_ready,
  input  logic [XLT_RSP_WIDTH-1:0]   xlt_rsp_data,

  output logic                       dma_valid,
  input  logic                       dma_ready,
  output logic [DMA_WIDTH-1:0]       dma_data,

  output logic                       err_valid,
  input  logic                       err_ready,
  output logic [ERR_WIDTH-1:0]       err_data,

  input  logic                       ring_in_valid,
  input  logic [RING_WIDTH-1:0]      ring_in_data,
  output logic                       ring_out_valid,
  output logic [RING_WIDTH-1:0]      ring_out_data,

  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int QP_BITS         = $clog2(QPS);
  localparam int RELEASE_WIDTH   = 138;
  localparam int RELEASE_KEY     = 26;
  localparam int SLICE_SCAN_BITS = SLICES * SLICE_SCAN_CHAINS;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic              core_rst_n;
  logic              ring_sync_rst_n;
  logic [SLICES-1:0] slice_rst_n_q;

  rob_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  rob_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_sync_rst_n)
  );

  // One flip-flop per slice, placed at its reset pin
  always_ff @(posedge clk) begin
    slice_rst_n_q <= {SLICES{core_rst_n}};
  end

  // ==========================================================================
  // Work request input and dispatch
  // ==========================================================================

  logic                init_done;
  logic                head_valid;
  logic [WR_WIDTH-1:0] head_data;
  logic                accept;
  logic [AGE_BITS-1:0] accept_age;
  logic [AGE_BITS-1:0] now_age;
  logic [SLICES-1:0]   entry_freed;
  logic [SLICES-1:0]   entry_freed_q;
  logic                xlt_freed;

  rob_skid_buffer #(
    .WIDTH (WR_WIDTH)
  ) u_wr_skid (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .enable    (init_done),
    .in_valid  (wr_valid),
    .in_ready  (wr_ready),
    .in_data   (wr_data),
    .out_valid (head_valid),
    .out_ready (accept),
    .out_data  (head_data)
  );

  rob_dispatch #(
    .XLT_CREDITS (XLT_QUEUE_DEPTH)
  ) u_dispatch (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ready       (init_done),
    .head_valid  (head_valid),
    .head_slice  (head_data[97:96]),
    .accept      (accept),
    .accept_age  (accept_age),
    .now_age     (now_age),
    .entry_freed (entry_freed_q),
    .xlt_freed   (xlt_freed)
  );

  // ==========================================================================
  // Sequencer and allocation broadcast
  // ==========================================================================

  logic                    seq_valid;
  logic [QP_BITS-1:0]      seq_qp;
  logic [31:0]             seq_length;
  logic [AGE_BITS-1:0]     seq_age;
  logic [SEQ_BITS-1:0]     seq_number;
  logic [SLICES-1:0]       alloc_valid;
  logic [FLOW_BITS-1:0]    alloc_flow   [SLICES];
  logic [FIELDS_WIDTH-1:0] alloc_fields [SLICES];

  rob_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .init_done     (init_done),
    .accept        (accept),
    .accept_qp     (head_data[105:96]),
    .accept_length (head_data[95:64]),
    .accept_age    (accept_age),
    .seq_valid     (seq_valid),
    .seq_qp        (seq_qp),
    .seq_length    (seq_length),
    .seq_age       (seq_age),
    .seq_number    (seq_number)
  );

  rob_alloc_broadcast u_alloc_broadcast (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .seq_valid    (seq_valid),
    .seq_qp       (seq_qp),
    .seq_length   (seq_length),
    .seq_age      (seq_age),
    .seq_number   (seq_number),
    .alloc_valid  (alloc_valid),
    .alloc_flow   (alloc_flow),
    .alloc_fields (alloc_fields)
  );

  // ==========================================================================
  // Translation requests and responses
  // ==========================================================================

  logic [SLICES-1:0]     tag_valid;
  logic [ENTRY_BITS-1:0] tag_entry [SLICES];
  logic [SLICES-1:0]     rsp_valid;
  logic [ENTRY_BITS-1:0] rsp_entry [SLICES];
  logic [SLICES-1:0]     rsp_fault;
  logic [ADDR_WIDTH-1:0] rsp_addr  [SLICES];

  rob_xlt_request #(
    .DEPTH (XLT_QUEUE_DEPTH)
  ) u_xlt_request (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .accept        (accept),
    .accept_va     (head_data[63:0]),
    .accept_key    (head_data[127:106]),
    .tag_valid     (tag_valid),
    .tag_entry     (tag_entry),
    .xlt_freed     (xlt_freed),
    .xlt_req_valid (xlt_req_valid),
    .xlt_req_ready (xlt_req_ready),
    .xlt_req_data  (xlt_req_data)
  );

  rob_rsp_distribute u_rsp_distribute (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ready         (init_done),
    .xlt_rsp_valid (xlt_rsp_valid),
    .xlt_rsp_ready (xlt_rsp_ready),
    .xlt_rsp_data  (xlt_rsp_data),
    .rsp_valid     (rsp_valid),
    .rsp_entry     (rsp_entry),
    .rsp_fault     (rsp_fault),
    .rsp_addr      (rsp_addr)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  logic [SLICES-1:0]       rel_valid;
  logic [SLICES-1:0]       rel_error;
  logic [SLICES-1:0]       rel_faulted;
  logic [FLOW_BITS-1:0]    rel_flow   [SLICES];
  logic [AGE_BITS-1:0]     rel_age    [SLICES];
  logic [ADDR_WIDTH-1:0]   rel_addr   [SLICES];
  logic [FIELDS_WIDTH-1:0] rel_fields [SLICES];
  logic [SLICES-1:0]       rel_credit;
  logic [SLICES-1:0]       err_credit;
  logic [SLICES-1:0]       rel_sent;
  logic [SLICES-1:0]       clear_valid;
  logic [FLOW_BITS-1:0]    clear_flow;
  logic [SLICES-1:0]       rsp_dropped;
  logic [SLICES-1:0]       clear_ignored;
  logic [SLICES-1:0]       fault_seen;

  rob_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n_q[0]),
    .alloc_valid   (alloc_valid[0]),
    .alloc_flow    (alloc_flow[0]),
    .alloc_fields  (alloc_fields[0]),
    .tag_valid     (tag_valid[0]),
    .tag_entry     (tag_entry[0]),
    .entry_freed   (entry_freed[0]),
    .now_age       (now_age),
    .rsp_valid     (rsp_valid[0]),
    .rsp_entry     (rsp_entry[0]),
    .rsp_fault     (rsp_fault[0]),
    .rsp_addr      (rsp_addr[0]),
    .rel_valid     (rel_valid[0]),
    .rel_error     (rel_error[0]),
    .rel_faulted   (rel_faulted[0]),
    .rel_flow      (rel_flow[0]),
    .rel_age       (rel_age[0]),
    .rel_addr      (rel_addr[0]),
    .rel_fields    (rel_fields[0]),
    .rel_credit    (rel_credit[0]),
    .err_credit    (err_credit[0]),
    .rel_sent      (rel_sent[0]),
    .clear_valid   (clear_valid[0]),
    .clear_flow    (clear_flow),
    .rsp_dropped   (rsp_dropped[0]),
    .clear_ignored (clear_ignored[0]),
    .fault_seen    (fault_seen[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0 +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[0 +: SLICE_SCAN_CHAINS])
  );

  rob_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n_q[1]),
    .alloc_valid   (alloc_valid[1]),
    .alloc_flow    (alloc_flow[1]),
    .alloc_fields  (alloc_fields[1]),
    .tag_valid     (tag_valid[1]),
    .tag_entry     (tag_entry[1]),
    .entry_freed   (entry_freed[1]),
    .now_age       (now_age),
    .rsp_valid     (rsp_valid[1]),
    .rsp_entry     (rsp_entry[1]),
    .rsp_fault     (rsp_fault[1]),
    .rsp_addr      (rsp_addr[1]),
    .rel_valid     (rel_valid[1]),
    .rel_error     (rel_error[1]),
    .rel_faulted   (rel_faulted[1]),
    .rel_flow      (rel_flow[1]),
    .rel_age       (rel_age[1]),
    .rel_addr      (rel_addr[1]),
    .rel_fields    (rel_fields[1]),
    .rel_credit    (rel_credit[1]),
    .err_credit    (err_credit[1]),
    .rel_sent      (rel_sent[1]),
    .clear_valid   (clear_valid[1]),
    .clear_flow    (clear_flow),
    .rsp_dropped   (rsp_dropped[1]),
    .clear_ignored (clear_ignored[1]),
    .fault_seen    (fault_seen[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  rob_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n_q[2]),
    .alloc_valid   (alloc_valid[2]),
    .alloc_flow    (alloc_flow[2]),
    .alloc_fields  (alloc_fields[2]),
    .tag_valid     (tag_valid[2]),
    .tag_entry     (tag_entry[2]),
    .entry_freed   (entry_freed[2]),
    .now_age       (now_age),
    .rsp_valid     (rsp_valid[2]),
    .rsp_entry     (rsp_entry[2]),
    .rsp_fault     (rsp_fault[2]),
    .rsp_addr      (rsp_addr[2]),
    .rel_valid     (rel_valid[2]),
    .rel_error     (rel_error[2]),
    .rel_faulted   (rel_faulted[2]),
    .rel_flow      (rel_flow[2]),
    .rel_age       (rel_age[2]),
    .rel_addr      (rel_addr[2]),
    .rel_fields    (rel_fields[2]),
    .rel_credit    (rel_credit[2]),
    .err_credit    (err_credit[2]),
    .rel_sent      (rel_sent[2]),
    .clear_valid   (clear_valid[2]),
    .clear_flow    (clear_flow),
    .rsp_dropped   (rsp_dropped[2]),
    .clear_ignored (clear_ignored[2]),
    .fault_seen    (fault_seen[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  rob_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n_q[3]),
    .alloc_valid   (alloc_valid[3]),
    .alloc_flow    (alloc_flow[3]),
    .alloc_fields  (alloc_fields[3]),
    .tag_valid     (tag_valid[3]),
    .tag_entry     (tag_entry[3]),
    .entry_freed   (entry_freed[3]),
    .now_age       (now_age),
    .rsp_valid     (rsp_valid[3]),
    .rsp_entry     (rsp_entry[3]),
    .rsp_fault     (rsp_fault[3]),
    .rsp_addr      (rsp_addr[3]),
    .rel_valid     (rel_valid[3]),
    .rel_error     (rel_error[3]),
    .rel_faulted   (rel_faulted[3]),
    .rel_flow      (rel_flow[3]),
    .rel_age       (rel_age[3]),
    .rel_addr      (rel_addr[3]),
    .rel_fields    (rel_fields[3]),
    .rel_credit    (rel_credit[3]),
    .err_credit    (err_credit[3]),
    .rel_sent      (rel_sent[3]),
    .clear_valid   (clear_valid[3]),
    .clear_flow    (clear_flow),
    .rsp_dropped   (rsp_dropped[3]),
    .clear_ignored (clear_ignored[3]),
    .fault_seen    (fault_seen[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // Freed pulses, one flip-flop per slice at its pin
  // The slices' outputs arrive late, and the far slice is a whole spine
  // away from the dispatch credits, so the pulse is registered twice.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_freed_q <= '0;
    end else begin
      entry_freed_q <= entry_freed;
    end
  end

  // ==========================================================================
  // Release
  // ==========================================================================

  logic [RELEASE_WIDTH-1:0] release_record [SLICES];
  logic [SLICES-1:0]        release_head_valid;
  logic [RELEASE_KEY-1:0]   release_key  [SLICES];
  logic [SLICES-1:0]        release_head_marked;
  logic [SLICES-1:0]        release_head_held;
  logic [RELEASE_WIDTH-1:0] release_head [SLICES];
  logic [SLICES-1:0]        release_dma_grant;
  logic [AGE_BITS-1:0]      release_now_q;
  logic                     release_cross_q;

  logic [ERR_CREDITS-1:0]                    release_error_valid  [SLICES];
  logic [ERR_CREDITS-1:0][RELEASE_KEY-1:0]   release_error_key    [SLICES];
  logic [ERR_CREDITS-1:0]                    release_error_marked [SLICES];
  logic [ERR_CREDITS-1:0]                    release_error_held   [SLICES];
  logic [ERR_CREDITS-1:0][RELEASE_WIDTH-1:0] release_error_data   [SLICES];
  logic [ERR_CREDITS-1:0]                    release_error_grant  [SLICES];

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]              allocated_age [SLICES];
  /* verilator lint_on UNUSEDSIGNAL */

  // Age the arbiter compares against, and a pulse when it enters another
  // quarter of its range
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      release_now_q   <= '0;
      release_cross_q <= 1'b0;
    end else begin
      release_now_q   <= now_age;
      release_cross_q <= (now_age[AGE_BITS-1 -: 2] != release_now_q[AGE_BITS-1 -: 2]);
    end
  end

  // The clamped age arrives on rel_age, so the stamp inside the fields
  // is not carried.
  for (genvar s = 0; s < SLICES; s++) begin : g_release
    assign allocated_age[s]  = rel_fields[s][63:48];
    assign release_record[s] = {rel_error[s], rel_faulted[s], rel_age[s], rel_flow[s], rel_fields[s][47:0], rel_addr[s]};

    rob_release_buffer #(
      .WIDTH     (RELEASE_WIDTH),
      .KEY_LSB   (RELEASE_WIDTH - RELEASE_KEY),
      .KEY_WIDTH (RELEASE_KEY)
    ) u_release_buffer (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .age_cross    (release_cross_q),
      .rel_valid    (rel_valid[s]),
      .rel_data     (release_record[s]),
      .head_valid   (release_head_valid[s]),
      .head_key     (release_key[s]),
      .head_marked  (release_head_marked[s]),
      .head_held    (release_head_held[s]),
      .head_data    (release_head[s]),
      .dma_grant    (release_dma_grant[s]),
      .error_valid  (release_error_valid[s]),
      .error_key    (release_error_key[s]),
      .error_marked (release_error_marked[s]),
      .error_held   (release_error_held[s]),
      .error_data   (release_error_data[s]),
      .error_grant  (release_error_grant[s]),
      .rel_credit   (rel_credit[s])
    );
  end

  rob_release_arbiter #(
    .WIDTH     (RELEASE_WIDTH),
    .KEY_WIDTH (RELEASE_KEY)
  ) u_release_arbiter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .now_age      (release_now_q),
    .head_valid   (release_head_valid),
    .head_key     (release_key),
    .head_marked  (release_head_marked),
    .head_held    (release_head_held),
    .head_data    (release_head),
    .dma_grant    (release_dma_grant),
    .error_valid  (release_error_valid),
    .error_key    (release_error_key),
    .error_marked (release_error_marked),
    .error_held   (release_error_held),
    .error_data   (release_error_data),
    .error_grant  (release_error_grant),
    .err_credit   (err_credit),
    .rel_sent     (rel_sent),
    .dma_valid    (dma_valid),
    .dma_ready    (dma_ready),
    .dma_data     (dma_data),
    .err_valid    (err_valid),
    .err_ready    (err_ready),
    .err_data     (err_data)
  );

  // ==========================================================================
  // Counters and register ring
  // ==========================================================================

  logic [31:0]          rsp_dropped_count;
  logic [31:0]          clear_ignored_count;
  logic [31:0]          faults_count;
  logic [95:0]          counter_copy;
  logic                 ring_req;
  logic                 ring_clear_valid;
  logic [QP_BITS-1:0]   ring_clear_qp;
  logic                 core_ack;

  rob_event_counters u_event_counters (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .rsp_dropped         (rsp_dropped),
    .clear_ignored       (clear_ignored),
    .fault_seen          (fault_seen),
    .rsp_dropped_count   (rsp_dropped_count),
    .clear_ignored_count (clear_ignored_count),
    .faults_count        (faults_count)
  );

  rob_core_link u_core_link (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .ring_req            (ring_req),
    .ring_clear_valid    (ring_clear_valid),
    .ring_clear_qp       (ring_clear_qp),
    .core_ack            (core_ack),
    .rsp_dropped_count   (rsp_dropped_count),
    .clear_ignored_count (clear_ignored_count),
    .faults_count        (faults_count),
    .counter_copy        (counter_copy),
    .clear_valid         (clear_valid),
    .clear_flow          (clear_flow)
  );

  rob_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_sync_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .core_ready       (init_done),
    .ring_req         (ring_req),
    .ring_clear_valid (ring_clear_valid),
    .ring_clear_qp    (ring_clear_qp),
    .core_ack         (core_ack),
    .counter_copy     (counter_copy)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top's own chains are stitched at scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_SCAN_CHAINS-1:SLICE_SCAN_BITS] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[TOP_SCAN_CHAINS-1:SLICE_SCAN_BITS];
  assign scan_out[TOP_SCAN_CHAINS-1:SLICE_SCAN_BITS] = '0;

endmodule
