// ==========================================================================
// miter_event_counters.sv : event counters of revision B0 against A1
// ==========================================================================

module miter_event_counters
  import rob_pkg::*;
(
  input logic              rst_n_in,
  input logic              scan_en_in,
  input logic [SLICES-1:0] rsp_dropped_in,
  input logic [SLICES-1:0] clear_ignored_in,
  input logic [SLICES-1:0] fault_seen_in
);

  logic              clk;
  logic              first_q = 1'b1;
  logic              rst_n;
  logic              scan_en;
  logic [SLICES-1:0] rsp_dropped;
  logic [SLICES-1:0] clear_ignored;
  logic [SLICES-1:0] fault_seen;

  logic [31:0]       gold_dropped;
  logic [31:0]       gold_ignored;
  logic [31:0]       gold_faults;
  logic [31:0]       gate_dropped;
  logic [31:0]       gate_ignored;
  logic [31:0]       gate_faults;

  formal_clock u_clock (
    .clk (clk)
  );

  // Inputs
  // Both designs see the same inputs, which change only at a rising edge
  always_ff @(posedge clk) begin
    first_q       <= 1'b0;
    rst_n         <= rst_n_in;
    scan_en       <= scan_en_in;
    rsp_dropped   <= rsp_dropped_in;
    clear_ignored <= clear_ignored_in;
    fault_seen    <= fault_seen_in;
  end

  // Designs
  a1_rob_event_counters gold (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rsp_dropped         (rsp_dropped),
    .clear_ignored       (clear_ignored),
    .fault_seen          (fault_seen),
    .rsp_dropped_count   (gold_dropped),
    .clear_ignored_count (gold_ignored),
    .faults_count        (gold_faults)
  );

  rob_event_counters gate (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .rsp_dropped         (rsp_dropped),
    .clear_ignored       (clear_ignored),
    .fault_seen          (fault_seen),
    .rsp_dropped_count   (gate_dropped),
    .clear_ignored_count (gate_ignored),
    .faults_count        (gate_faults)
  );

  // Start
  // One reset in the first cycle, from an equal state
  always_comb begin
    if (first_q) begin
      assume (!rst_n);
      assume (gold.dropped_q == gate.dropped_q);
      assume (gold.ignored_q == gate.ignored_q);
      assume (gold.fault_q == gate.fault_q);
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_start
    always_comb begin
      if (first_q) begin
        assume (gold.g_counter[c].low_q == gate.g_counter[c].low_q);
        assume (gold.g_counter[c].low_delay_q == gate.g_counter[c].low_delay_q);
        assume (gold.g_counter[c].carry_q == gate.g_counter[c].carry_q);
        assume (gold.g_counter[c].high_q == gate.g_counter[c].high_q);
      end
    end
  end

`ifdef SHIFT
  // Shift: every gate of revision B0 is open
  always_comb begin
    assume (scan_en);
  end

  for (genvar c = 0; c < 3; c++) begin : g_shift
    always_comb begin
      assert (gate.g_counter[c].counter_clk == clk);
    end
  end
`else
  // Function: outputs equal in every cycle, registers equal as lemmas
  always_comb begin
    assume (!scan_en);
    assert (gold_dropped == gate_dropped);
    assert (gold_ignored == gate_ignored);
    assert (gold_faults == gate_faults);
    assert (gold.dropped_q == gate.dropped_q);
    assert (gold.ignored_q == gate.ignored_q);
    assert (gold.fault_q == gate.fault_q);
  end

  // Revision B0's own flag says that the delayed low half is behind
  for (genvar c = 0; c < 3; c++) begin : g_lemma
    always_comb begin
      assert (gold.g_counter[c].low_q == gate.g_counter[c].low_q);
      assert (gold.g_counter[c].low_delay_q == gate.g_counter[c].low_delay_q);
      assert (gold.g_counter[c].carry_q == gate.g_counter[c].carry_q);
      assert (gold.g_counter[c].high_q == gate.g_counter[c].high_q);
      if (!first_q) begin
        assert (gate.g_counter[c].low_moved_q == (gate.g_counter[c].low_q != gate.g_counter[c].low_delay_q));
      end
    end
  end
`endif

endmodule
