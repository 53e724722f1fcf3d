// ==========================================================================
// rob_rsp_distribute.sv : translation response skid and spine registers
// ==========================================================================

module rob_rsp_distribute
  import rob_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     ready,
  input  logic                     xlt_rsp_valid,
  output logic                     xlt_rsp_ready,
  input  logic [XLT_RSP_WIDTH-1:0] xlt_rsp_data,
  output logic [SLICES-1:0]        rsp_valid,
  output logic [ENTRY_BITS-1:0]    rsp_entry [SLICES],
  output logic [SLICES-1:0]        rsp_fault,
  output logic [ADDR_WIDTH-1:0]    rsp_addr  [SLICES]
);

  // Response bits 127:75 are ignored and not stored
  localparam int KEPT = 75;

  logic            ready_q;
  logic            input_clk;
  logic            input_valid;
  logic [KEPT-1:0] input_data;
  logic [1:0]      input_slice;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [XLT_RSP_WIDTH-1:KEPT] ignored_bits;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ignored_bits = xlt_rsp_data[XLT_RSP_WIDTH-1:KEPT];

  // Input register
  // The slices take a response in every cycle and never stall this stage,
  // so the second entry of a skid buffer could never fill and one register
  // behind the registered ready is enough.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q     <= 1'b0;
      input_valid <= 1'b0;
    end else begin
      ready_q     <= ready;
      input_valid <= xlt_rsp_valid & ready_q;
    end
  end

  rob_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (xlt_rsp_valid & ready_q),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= xlt_rsp_data[KEPT-1:0];
  end

  assign xlt_rsp_ready = ready_q;

  assign input_slice = input_data[73:72];

  // Spine registers, one set per slice
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic                  load;
    logic                  slice_clk;
    logic [ENTRY_BITS-1:0] entry_q;
    logic                  fault_q;
    logic [ADDR_WIDTH-1:0] addr_q;
    logic                  valid_q;

    assign load = input_valid & (input_slice == 2'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= load;
      end
    end

    rob_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      entry_q <= input_data[71:64];
      fault_q <= input_data[74];
      addr_q  <= input_data[63:0];
    end

    assign rsp_valid[s] = valid_q;
    assign rsp_entry[s] = entry_q;
    assign rsp_fault[s] = fault_q;
    assign rsp_addr[s]  = addr_q;
  end

endmodule
