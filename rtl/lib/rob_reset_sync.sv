// ==========================================================================
// rob_reset_sync.sv : reset synchronizer of plain flip-flops
// ==========================================================================

module rob_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // No asynchronous reset: the kit's scan flip-flops have none, so both
  // edges of the reset need this clock running.
  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= async_rst_n;
    sync_q <= meta_q;
  end

  assign sync_rst_n = sync_q;

endmodule
