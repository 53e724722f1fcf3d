// ==========================================================================
// rob_core_link.sv : core side of the ring crossing
// ==========================================================================

module rob_core_link
  import rob_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 ring_req,
  input  logic                 ring_clear_valid,
  input  logic [9:0]           ring_clear_qp,
  output logic                 core_ack,
  input  logic [31:0]          rsp_dropped_count,
  input  logic [31:0]          clear_ignored_count,
  input  logic [31:0]          faults_count,
  output logic [95:0]          counter_copy,
  output logic [SLICES-1:0]    clear_valid,
  output logic [FLOW_BITS-1:0] clear_flow
);

  logic                 req_sync;
  logic                 capture;
  logic [5:0]           settle_q;
  logic                 ack_q;
  logic                 copy_enable;
  logic                 copy_clk;
  logic [95:0]          copy_q;
  logic [SLICES-1:0]    clear_valid_q;
  logic [FLOW_BITS-1:0] clear_flow_q;

  rob_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ring_req),
    .sync_out (req_sync)
  );

  // Four-phase handshake
  // The ring side holds the clear command stable from before req rises
  // until it sees ack, so it is sampled here without a synchronizer.
  assign capture = req_sync & ~ack_q & ~(|settle_q);

  // A clear's outcome reaches the counters six cycles after capture (the
  // slice's clear register and ignore flag, then the counters' pulse, low
  // and delayed low registers), so the copy and ack wait for it. A core
  // reset holds ack high and then waits as after a capture, so a request
  // raised before or during the reset is acknowledged without its clear,
  // and the ring side's handshake starts from a known state at power-up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= '1;
      ack_q    <= 1'b1;
    end else begin
      settle_q <= {settle_q[4:0], capture};
      ack_q    <= settle_q[5] | (ack_q & req_sync);
    end
  end

  // Counter copy, stable while ack is high
  assign copy_enable = settle_q[5] & ~ack_q;

  rob_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (copy_enable),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_q <= {faults_count, clear_ignored_count, rsp_dropped_count};
  end

  // Clear to the owning slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid_q <= '0;
      clear_flow_q  <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        clear_valid_q[s] <= capture & ring_clear_valid & (ring_clear_qp[1:0] == 2'(s));
      end
      if (capture) begin
        clear_flow_q <= ring_clear_qp[9:2];
      end
    end
  end

  assign core_ack     = ack_q;
  assign counter_copy = copy_q;
  assign clear_valid  = clear_valid_q;
  assign clear_flow   = clear_flow_q;

endmodule
