// ==========================================================================
// rob_slice_release.sv : release output register and age clamp
// ==========================================================================

module rob_slice_release
  import rob_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    load,
  input  logic                    load_error,
  input  logic                    load_faulted,
  input  logic                    load_aged,
  input  logic [FLOW_BITS-1:0]    load_flow,
  input  logic                    load_bank,
  input  logic [ADDR_WIDTH-1:0]   low_data   [2],
  input  logic [FIELDS_WIDTH-1:0] high_data  [2],
  input  logic [AGE_BITS-1:0]     now_age,
  output logic                    rel_valid,
  output logic                    rel_error,
  output logic                    rel_faulted,
  output logic [FLOW_BITS-1:0]    rel_flow,
  output logic [AGE_BITS-1:0]     rel_age,
  output logic [ADDR_WIDTH-1:0]   rel_addr,
  output logic [FIELDS_WIDTH-1:0] rel_fields
);

  logic [ADDR_WIDTH-1:0]   address;
  logic [FIELDS_WIDTH-1:0] fields;
  logic [AGE_BITS-1:0]     age;
  logic [AGE_BITS-1:0]     elapsed;
  logic [AGE_BITS-1:0]     clamped_age;
  logic                    release_clk;

  // Bank select
  assign address = load_bank ? low_data[1] : low_data[0];
  assign fields  = load_bank ? high_data[1] : high_data[0];

  // Age clamp
  // The distance is taken modulo the count's range, so an entry marked aged
  // is clamped whatever its distance shows
  assign age         = fields[63:48];
  assign elapsed     = now_age - age;
  assign clamped_age = (load_aged | (elapsed > AGE_BITS'(AGE_CLAMP))) ? (now_age - AGE_BITS'(AGE_CLAMP)) : age;

  // Qualifiers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid   <= 1'b0;
      rel_error   <= 1'b0;
      rel_faulted <= 1'b0;
    end else begin
      rel_valid   <= load;
      rel_error   <= load & load_error;
      rel_faulted <= load & load_faulted;
    end
  end

  // Data loads only with a release
  rob_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (release_clk)
  );

  always_ff @(posedge release_clk) begin
    rel_flow   <= load_flow;
    rel_age    <= clamped_age;
    rel_addr   <= address;
    rel_fields <= fields;
  end

endmodule
