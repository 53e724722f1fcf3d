// ==========================================================================
// rob_event_counters.sv : dropped, ignored and fault event counters, revision B0
// ==========================================================================

module rob_event_counters
  import rob_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [SLICES-1:0] rsp_dropped,
  input  logic [SLICES-1:0] clear_ignored,
  input  logic [SLICES-1:0] fault_seen,
  output logic [31:0]       rsp_dropped_count,
  output logic [31:0]       clear_ignored_count,
  output logic [31:0]       faults_count
);

  logic [SLICES-1:0] dropped_q;
  logic [SLICES-1:0] ignored_q;
  logic [SLICES-1:0] fault_q;
  logic [95:0]       counts;

  // Pulses from the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_q <= '0;
      ignored_q <= '0;
      fault_q   <= '0;
    end else begin
      dropped_q <= rsp_dropped;
      ignored_q <= clear_ignored;
      fault_q   <= fault_seen;
    end
  end

  // Counters
  // Several slices can report in one cycle, so each counter adds the
  // number of pulses.
  for (genvar c = 0; c < 3; c++) begin : g_counter
    logic [SLICES-1:0] pulses;
    logic [16:0]       low_sum;
    logic [15:0]       low_q;
    logic [15:0]       low_delay_q;
    logic              carry_q;
    logic [15:0]       high_q;
    logic              low_moved_q;
    logic              counter_enable;
    logic              counter_clk;

    assign pulses  = (c == 0) ? dropped_q : ((c == 1) ? ignored_q : fault_q);
    assign low_sum = {1'b0, low_q} + 17'($countones(pulses));

    // The gate opens in a cycle with a pulse and in the cycle after it, in
    // which the delayed low half and the high half take the change.
    assign counter_enable = ~rst_n | (|pulses) | low_moved_q;

    rob_clock_gate u_gate (
      .clk       (clk),
      .enable    (counter_enable),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    // The carry into the high half is registered, so the low half is
    // delayed by one cycle to keep the copy a count that was true.
    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        low_q       <= '0;
        low_delay_q <= '0;
        carry_q     <= 1'b0;
        high_q      <= '0;
        low_moved_q <= 1'b0;
      end else begin
        low_q       <= low_sum[15:0];
        low_delay_q <= low_q;
        carry_q     <= low_sum[16];
        high_q      <= high_q + {15'd0, carry_q};
        low_moved_q <= |pulses;
      end
    end

    assign counts[32*c +: 32] = {high_q, low_delay_q};
  end

  assign rsp_dropped_count   = counts[31:0];
  assign clear_ignored_count = counts[63:32];
  assign faults_count        = counts[95:64];

endmodule
