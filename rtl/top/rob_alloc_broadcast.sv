// ==========================================================================
// rob_alloc_broadcast.sv : allocation spine registers toward the slices
// ==========================================================================

module rob_alloc_broadcast
  import rob_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    seq_valid,
  input  logic [9:0]              seq_qp,
  input  logic [31:0]             seq_length,
  input  logic [AGE_BITS-1:0]     seq_age,
  input  logic [SEQ_BITS-1:0]     seq_number,
  output logic [SLICES-1:0]       alloc_valid,
  output logic [FLOW_BITS-1:0]    alloc_flow   [SLICES],
  output logic [FIELDS_WIDTH-1:0] alloc_fields [SLICES]
);

  logic [SLICES-1:0]       valid_q;
  logic [SLICES-1:0][FLOW_BITS-1:0]    flow_q;
  logic [SLICES-1:0][FIELDS_WIDTH-1:0] fields_q;

  // One register set per slice, placed beside it
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic load;
    logic slice_clk;

    assign load = seq_valid & (seq_qp[1:0] == 2'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[s] <= 1'b0;
      end else begin
        valid_q[s] <= load;
      end
    end

    rob_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      flow_q[s]   <= seq_qp[9:2];
      fields_q[s] <= {seq_age, seq_number, seq_length};
    end

    assign alloc_flow[s]   = flow_q[s];
    assign alloc_fields[s] = fields_q[s];
  end

  assign alloc_valid = valid_q;

endmodule
