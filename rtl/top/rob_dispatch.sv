// ==========================================================================
// rob_dispatch.sv : acceptance, entry and request-queue credits
// ==========================================================================

module rob_dispatch
  import rob_pkg::*;
#(
  parameter int XLT_CREDITS = XLT_QUEUE_DEPTH
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ready,
  input  logic                head_valid,
  input  logic [1:0]          head_slice,
  output logic                accept,
  output logic [AGE_BITS-1:0] accept_age,
  output logic [AGE_BITS-1:0] now_age,
  input  logic [SLICES-1:0]   entry_freed,
  input  logic                xlt_freed
);

  localparam int ENTRY_COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int XLT_COUNT_BITS   = $clog2(XLT_CREDITS + 1);

  logic [ENTRY_COUNT_BITS-1:0] entry_credit_q [SLICES];
  logic [ENTRY_COUNT_BITS-1:0] entry_credit_next [SLICES];
  logic [SLICES-1:0]           entry_ok_q;
  logic [SLICES-1:0]           freed_q;
  logic [XLT_COUNT_BITS-1:0]   xlt_used_q;
  logic [XLT_COUNT_BITS-1:0]   xlt_used_next;
  logic                        xlt_ok_q;
  logic [AGE_BITS-1:0]         age_q;
  logic [AGE_BITS-1:0]         now_delay_q;
  logic [AGE_BITS-1:0]         now_q;

  // Accept decision
  // Both credit checks read registered flags, so the decision is a few
  // gates behind flip-flops.
  assign accept     = head_valid & ready & entry_ok_q[head_slice] & xlt_ok_q;
  assign accept_age = age_q;

  // Freed pulses from the slices
  // The request queue registers its own pulse at the north-east end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_q <= '0;
    end else begin
      freed_q <= entry_freed;
    end
  end

  // Entry credits
  for (genvar s = 0; s < SLICES; s++) begin : g_entry_credit
    logic spend;

    assign spend = accept & (head_slice == 2'(s));
    assign entry_credit_next[s] = entry_credit_q[s] - {{(ENTRY_COUNT_BITS-1){1'b0}}, spend} + {{(ENTRY_COUNT_BITS-1){1'b0}}, freed_q[s]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_credit_q[s] <= ENTRY_COUNT_BITS'(ENTRIES);
        entry_ok_q[s]     <= 1'b1;
      end else begin
        entry_credit_q[s] <= entry_credit_next[s];
        entry_ok_q[s]     <= (entry_credit_next[s] != '0);
      end
    end
  end

  // Translation request queue credit
  // Counts every request from acceptance until it leaves the queue for the
  // output buffer, so tags in flight always find a slot.
  assign xlt_used_next = xlt_used_q + {{(XLT_COUNT_BITS-1){1'b0}}, accept} - {{(XLT_COUNT_BITS-1){1'b0}}, xlt_freed};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xlt_used_q <= '0;
      xlt_ok_q   <= 1'b1;
    end else begin
      xlt_used_q <= xlt_used_next;
      xlt_ok_q   <= (xlt_used_next < XLT_COUNT_BITS'(XLT_CREDITS));
    end
  end

  // Acceptance count
  // now_age trails the count by two cycles, matching the allocation
  // pipeline, so it is never older than a stamp that a slice holds.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_q       <= '0;
      now_delay_q <= '0;
      now_q       <= '0;
    end else begin
      if (accept) begin
        age_q <= age_q + 1'b1;
      end
      now_delay_q <= age_q;
      now_q       <= now_delay_q;
    end
  end

  assign now_age = now_q;

endmodule
