// ==========================================================================
// rob_rf_128x64.sv : wrapper of the 128x64 two-port register file, revision B0
// ==========================================================================

module rob_rf_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  logic rd_clk;
  logic wr_clk;

  // Each port is clocked only in a cycle in which it is enabled. A port
  // that is not enabled holds its read data and writes nothing, so the
  // gates keep the function; scan shift opens both.
  rob_clock_gate u_rd_gate (
    .clk       (clk),
    .enable    (rd_en),
    .scan_en   (scan_en),
    .gated_clk (rd_clk)
  );

  rob_clock_gate u_wr_gate (
    .clk       (clk),
    .enable    (wr_en),
    .scan_en   (scan_en),
    .gated_clk (wr_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (rd_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (wr_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

endmodule
