// ==========================================================================
// xprop_top_tb.sv : control outputs known after reset from X
// ==========================================================================

`timescale 1ns/1ps

module xprop_top_tb;

  import rob_pkg::*;

  localparam realtime CLK_PERIOD      = 10.0;
  localparam realtime RING_CLK_PERIOD = 13.0;
  localparam int      CORE_RESET      = 16;
  localparam int      RING_RESET      = 8;
  localparam int      ALLOWED         = 4;
  localparam int      CORE_OUTPUTS    = 5;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;
  int   cycles;

  wire  wr_ready;
  wire  xlt_req_valid;
  wire  xlt_rsp_ready;
  wire  dma_valid;
  wire  err_valid;
  wire  ring_out_valid;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_CLK_PERIOD / 2) ring_clk = ~ring_clk;

  // ------------------------------------------------------------------------
  // Top with idle inputs and every sink ready
  // ------------------------------------------------------------------------

  rob_top u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .wr_valid       (1'b0),
    .wr_ready       (wr_ready),
    .wr_data        ('0),
    .xlt_req_valid  (xlt_req_valid),
    .xlt_req_ready  (1'b1),
    .xlt_req_data   (),
    .xlt_rsp_valid  (1'b0),
    .xlt_rsp_ready  (xlt_rsp_ready),
    .xlt_rsp_data   ('0),
    .dma_valid      (dma_valid),
    .dma_ready      (1'b1),
    .dma_data       (),
    .err_valid      (err_valid),
    .err_ready      (1'b1),
    .err_data       (),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // ------------------------------------------------------------------------
  // Resets for their minimum lengths, both asserted from time 0
  // ------------------------------------------------------------------------

  int core_edges = 0;
  int ring_edges = 0;

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge ring_clk) ring_edges <= ring_edges + 1;

  initial begin
    repeat (CORE_RESET) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RING_RESET) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // ------------------------------------------------------------------------
  // Samples on the falling edge of each output's own clock
  // ------------------------------------------------------------------------

  string names [CORE_OUTPUTS + 1] = '{"wr_ready", "xlt_req_valid", "xlt_rsp_ready",
                                      "dma_valid", "err_valid", "ring_out_valid"};
  int    unknown [CORE_OUTPUTS + 1];
  int    first_unknown [CORE_OUTPUTS + 1];
  logic  start [CORE_OUTPUTS + 1];

  function automatic logic [CORE_OUTPUTS-1:0] core_values();
    return {err_valid, dma_valid, xlt_rsp_ready, xlt_req_valid, wr_ready};
  endfunction

  task automatic judge(input int index, input logic value, input int edges);
    if (edges < ALLOWED) begin
      return;
    end
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = edges;
      end
      unknown[index]++;
    end
  endtask

  initial begin
    foreach (first_unknown[index]) begin
      first_unknown[index] = -1;
    end
    #(CLK_PERIOD / 4);
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      start[index] = core_values()[index];
    end
    start[CORE_OUTPUTS] = ring_out_valid;
  end

  always @(negedge clk) begin
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      judge(index, core_values()[index], core_edges);
    end
  end

  always @(negedge ring_clk) begin
    judge(CORE_OUTPUTS, ring_out_valid, ring_edges);
  end

  // ------------------------------------------------------------------------
  // Idle run and verdict
  // ------------------------------------------------------------------------

  initial begin
    int failed;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400;
    end
    repeat (CORE_RESET + cycles) @(posedge clk);
    @(negedge clk);
    #1;

    failed = 0;
    foreach (names[index]) begin
      if (unknown[index] == 0) begin
        $display("xprop %s: PASS start %b, never X or Z from cycle %0d of its reset on", names[index], start[index], ALLOWED);
      end else begin
        $display("xprop %s: FAIL start %b, X or Z in %0d samples, first at cycle %0d", names[index], start[index],
                 unknown[index], first_unknown[index]);
        failed++;
      end
    end
    $display("xprop: wr_ready %b and xlt_rsp_ready %b after %0d cycles out of reset", wr_ready, xlt_rsp_ready, cycles);
    $display("xprop: %0d passed, %0d failed", CORE_OUTPUTS + 1 - failed, failed);
    if (failed != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
