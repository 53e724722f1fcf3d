// ==========================================================================
// flow_state_miter.sv : flow state of revision B0 against revision A1
// ==========================================================================

module flow_state_miter
  import rob_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 append_valid,
  input  logic [FLOW_BITS-1:0] append_flow,
  input  logic                 empty_valid,
  input  logic [FLOW_BITS-1:0] empty_flow,
  input  logic                 error_valid,
  input  logic [FLOW_BITS-1:0] error_flow,
  input  logic                 clear_valid,
  input  logic [FLOW_BITS-1:0] clear_flow
);

  logic [FLOWS-1:0] a1_busy;
  logic [FLOWS-1:0] a1_in_error;
  logic [FLOWS-1:0] b0_busy;
  logic [FLOWS-1:0] b0_in_error;

  rob_slice_flow_state_a1 u_a1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .append_valid (append_valid),
    .append_flow  (append_flow),
    .empty_valid  (empty_valid),
    .empty_flow   (empty_flow),
    .error_valid  (error_valid),
    .error_flow   (error_flow),
    .clear_valid  (clear_valid),
    .clear_flow   (clear_flow),
    .busy         (a1_busy),
    .in_error     (a1_in_error)
  );

  rob_slice_flow_state u_b0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .append_valid (append_valid),
    .append_flow  (append_flow),
    .empty_valid  (empty_valid),
    .empty_flow   (empty_flow),
    .error_valid  (error_valid),
    .error_flow   (error_flow),
    .clear_valid  (clear_valid),
    .clear_flow   (clear_flow),
    .busy         (b0_busy),
    .in_error     (b0_in_error)
  );

  // Start
  logic first_step;
  logic clocked = 1'b0;

  formal_first_step u_first (
    .first (first_step)
  );

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
  end

  // The first clock edge resets both. The clock starts low, so no edge
  // falls on the first step.
  always_comb begin
    if (first_step) begin
      assume (!clk);
    end
    if (!clocked) begin
      assume (!rst_n);
    end
  end

  // Every output
  always_comb begin
    if (clocked) begin
      assert (a1_busy == b0_busy);
      assert (a1_in_error == b0_in_error);
    end
  end

endmodule
