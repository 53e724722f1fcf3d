// ==========================================================================
// rob_slice_flow_state.sv : per-flow busy and error bits
// ==========================================================================

module rob_slice_flow_state
  import rob_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 append_valid,
  input  logic [FLOW_BITS-1:0] append_flow,
  input  logic                 empty_valid,
  input  logic [FLOW_BITS-1:0] empty_flow,
  input  logic                 error_valid,
  input  logic [FLOW_BITS-1:0] error_flow,
  input  logic                 clear_valid,
  input  logic [FLOW_BITS-1:0] clear_flow,
  output logic [FLOWS-1:0]     busy,
  output logic [FLOWS-1:0]     in_error
);

  logic [FLOWS-1:0] append_select;
  logic [FLOWS-1:0] empty_select;
  logic [FLOWS-1:0] error_select;
  logic [FLOWS-1:0] clear_select;

  assign append_select = {FLOWS{append_valid}} & (FLOWS'(1) << append_flow);
  assign empty_select  = {FLOWS{empty_valid}} & (FLOWS'(1) << empty_flow);
  assign error_select  = {FLOWS{error_valid}} & (FLOWS'(1) << error_flow);

  // A clear applies only to a flow that is not busy, tested bit by bit so
  // that no lookup of the busy bit stands in front of the decoder
  assign clear_select = {FLOWS{clear_valid}} & (FLOWS'(1) << clear_flow) & ~busy;

  // An append in the cycle of the empty mark keeps the flow busy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy     <= '0;
      in_error <= '0;
    end else begin
      busy     <= (busy & ~empty_select) | append_select;
      in_error <= (in_error & ~clear_select) | error_select;
    end
  end

endmodule
