// ==========================================================================
// miter_ring_node.sv : ring node of revision B0 against A1
// ==========================================================================

module miter_ring_node
  import rob_pkg::*;
(
  input logic                  ring_rst_n_in,
  input logic                  scan_en_in,
  input logic                  ring_in_valid_in,
  input logic [RING_WIDTH-1:0] ring_in_data_in,
  input logic                  core_ready_in,
  input logic                  core_ack_in,
  input logic [95:0]           counter_copy_in
);

  logic                  ring_clk;
  logic                  first_q = 1'b1;
  logic                  ring_rst_n;
  logic                  scan_en;
  logic                  ring_in_valid;
  logic [RING_WIDTH-1:0] ring_in_data;
  logic                  core_ready;
  logic                  core_ack;
  logic [95:0]           counter_copy;

  logic                  gold_out_valid;
  logic [RING_WIDTH-1:0] gold_out_data;
  logic                  gold_req;
  logic                  gold_clear_valid;
  logic [9:0]            gold_clear_qp;
  logic                  gate_out_valid;
  logic [RING_WIDTH-1:0] gate_out_data;
  logic                  gate_req;
  logic                  gate_clear_valid;
  logic [9:0]            gate_clear_qp;

  formal_clock u_clock (
    .clk (ring_clk)
  );

  // Inputs
  // Both designs see the same inputs, which change only at a rising edge.
  // The core's two signals enter the node's own synchronizers.
  always_ff @(posedge ring_clk) begin
    first_q       <= 1'b0;
    ring_rst_n    <= ring_rst_n_in;
    scan_en       <= scan_en_in;
    ring_in_valid <= ring_in_valid_in;
    ring_in_data  <= ring_in_data_in;
    core_ready    <= core_ready_in;
    core_ack      <= core_ack_in;
    counter_copy  <= counter_copy_in;
  end

  // Designs
  a1_rob_ring_node gold (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (gold_out_valid),
    .ring_out_data    (gold_out_data),
    .core_ready       (core_ready),
    .ring_req         (gold_req),
    .ring_clear_valid (gold_clear_valid),
    .ring_clear_qp    (gold_clear_qp),
    .core_ack         (core_ack),
    .counter_copy     (counter_copy)
  );

  rob_ring_node gate (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (gate_out_valid),
    .ring_out_data    (gate_out_data),
    .core_ready       (core_ready),
    .ring_req         (gate_req),
    .ring_clear_valid (gate_clear_valid),
    .ring_clear_qp    (gate_clear_qp),
    .core_ack         (core_ack),
    .counter_copy     (counter_copy)
  );

  // Start
  // One reset in the first cycle, from an equal state
  always_comb begin
    if (first_q) begin
      assume (!ring_rst_n);
      assume (gold.in_valid_q == gate.in_valid_q);
      assume (gold.in_data_q == gate.in_data_q);
      assume (gold.out_valid_q == gate.out_valid_q);
      assume (gold.out_data_q == gate.out_data_q);
      assume (gold.req_q == gate.req_q);
      assume (gold.command_valid_q == gate.command_valid_q);
      assume (gold.command_qp_q == gate.command_qp_q);
      assume (gold.pending_q == gate.pending_q);
      assume (gold.pending_qp_q == gate.pending_qp_q);
      assume (gold.dropped_q == gate.dropped_q);
      assume (gold.ignored_q == gate.ignored_q);
      assume (gold.faults_q == gate.faults_q);
      assume (gold.u_ready_sync.meta_q == gate.u_ready_sync.meta_q);
      assume (gold.u_ready_sync.sync_q == gate.u_ready_sync.sync_q);
      assume (gold.u_ack_sync.meta_q == gate.u_ack_sync.meta_q);
      assume (gold.u_ack_sync.sync_q == gate.u_ack_sync.sync_q);
    end
  end

`ifdef SHIFT
  // Shift: every gate of revision B0 is open
  always_comb begin
    assume (scan_en);
    assert (gate.handshake_clk == ring_clk);
    assert (gate.pending_clk == ring_clk);
    assert (gate.copy_clk == ring_clk);
  end
`else
  // Function: outputs equal in every cycle, registers equal as lemmas
  always_comb begin
    assume (!scan_en);
    assert (gold_out_valid == gate_out_valid);
    assert (gold_out_data == gate_out_data);
    assert (gold_req == gate_req);
    assert (gold_clear_valid == gate_clear_valid);
    assert (gold_clear_qp == gate_clear_qp);
    assert (gate.revision == BLOCK_ID[7:0]);
    assert (gold.in_valid_q == gate.in_valid_q);
    assert (gold.in_data_q == gate.in_data_q);
    assert (gold.out_valid_q == gate.out_valid_q);
    assert (gold.out_data_q == gate.out_data_q);
    assert (gold.req_q == gate.req_q);
    assert (gold.command_valid_q == gate.command_valid_q);
    assert (gold.command_qp_q == gate.command_qp_q);
    assert (gold.pending_q == gate.pending_q);
    assert (gold.pending_qp_q == gate.pending_qp_q);
    assert (gold.dropped_q == gate.dropped_q);
    assert (gold.ignored_q == gate.ignored_q);
    assert (gold.faults_q == gate.faults_q);
    assert (gold.u_ready_sync.meta_q == gate.u_ready_sync.meta_q);
    assert (gold.u_ready_sync.sync_q == gate.u_ready_sync.sync_q);
    assert (gold.u_ack_sync.meta_q == gate.u_ack_sync.meta_q);
    assert (gold.u_ack_sync.sync_q == gate.u_ack_sync.sync_q);
  end
`endif

endmodule
