// ==========================================================================
// next_table_miter.sv : next table against a copy with one mask bit inverted
// ==========================================================================

module next_table_miter #(
  parameter int MUTANT_BIT = 41
) (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  logic [63:0] design_data;
  logic [63:0] mutant_data;

  rob_rf_64x64 u_design (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (design_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_mask (wr_mask)
  );

  rob_rf_64x64_mutant u_mutant (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (mutant_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_mask (wr_mask)
  );

  // Read data bits other than the mutated one
  always @* begin
    assert (((design_data ^ mutant_data) & ~(64'd1 << MUTANT_BIT)) == 64'd0);
  end

endmodule
