// ==========================================================================
// scan_shift_slice_tb.sv : scan shift through every slice chain
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_slice_tb;

  import rob_pkg::*;

  localparam int   CHAINS = SLICE_SCAN_CHAINS;
  localparam realtime PERIOD = 10.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // ------------------------------------------------------------------------
  // Slice with every functional input held low
  // ------------------------------------------------------------------------

  rob_slice u_dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .alloc_valid   (1'b0),
    .alloc_flow    ('0),
    .alloc_fields  ('0),
    .tag_valid     (),
    .tag_entry     (),
    .entry_freed   (),
    .now_age       ('0),
    .rsp_valid     (1'b0),
    .rsp_entry     ('0),
    .rsp_fault     (1'b0),
    .rsp_addr      ('0),
    .rel_valid     (),
    .rel_error     (),
    .rel_faulted   (),
    .rel_flow      (),
    .rel_age       (),
    .rel_addr      (),
    .rel_fields    (),
    .rel_credit    (1'b0),
    .err_credit    (1'b0),
    .rel_sent      (1'b0),
    .clear_valid   (1'b0),
    .clear_flow    ('0),
    .rsp_dropped   (),
    .clear_ignored (),
    .fault_seen    (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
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
