// ==========================================================================
// scan_shift_top_tb.sv : scan shift through every top chain
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_top_tb;

  import rob_pkg::*;

  localparam int      CHAINS = TOP_SCAN_CHAINS;
  localparam realtime PERIOD = 10.0;

  logic              clk      = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks at the shift period. The ring clock lags by a quarter
  // period, and both rise clear of the driver's falling-edge updates.
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ------------------------------------------------------------------------
  // Top with every functional input held low
  // ------------------------------------------------------------------------

  rob_top u_dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .wr_valid       (1'b0),
    .wr_ready       (),
    .wr_data        ('0),
    .xlt_req_valid  (),
    .xlt_req_ready  (1'b0),
    .xlt_req_data   (),
    .xlt_rsp_valid  (1'b0),
    .xlt_rsp_ready  (),
    .xlt_rsp_data   ('0),
    .dma_valid      (),
    .dma_ready      (1'b0),
    .dma_data       (),
    .err_valid      (),
    .err_ready      (1'b0),
    .err_data       (),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------------

  scan_shift_driver #(
    .CHAINS (CHAINS)
  ) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
