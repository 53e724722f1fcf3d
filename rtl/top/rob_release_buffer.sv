// ==========================================================================
// rob_release_buffer.sv : spine register and release buffer of one slice
// ==========================================================================

module rob_release_buffer
  import rob_pkg::*;
#(
  parameter int WIDTH     = 138,
  parameter int KEY_LSB   = 112,
  parameter int KEY_WIDTH = 26
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 rel_valid,
  input  logic [WIDTH-1:0]     rel_data,
  output logic                 head_valid,
  output logic [KEY_WIDTH-1:0] head_key,
  output logic [WIDTH-1:0]     head_data,
  input  logic                 grant,
  output logic                 rel_credit
);

  logic                 spine_valid_q;
  logic [WIDTH-1:0]     spine_data_q;
  logic                 spine_clk;
  logic                 spine_leaves;
  logic                 queue_not_empty;
  logic                 queue_several;
  logic                 queue_full;
  logic                 queue_room;
  logic [WIDTH-1:0]     queue_head;

  // Only the key of the entry behind the head is read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0]     queue_after_head;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                 queue_push;
  logic                 queue_pop;
  logic                 queue_left;
  logic                 head_valid_q;
  logic [KEY_WIDTH-1:0] head_key_q;
  logic [KEY_WIDTH-1:0] head_key_next;
  logic                 credit_q;

  // Spine register
  // The spine register is the last of the REL_CREDITS slots. It waits only
  // while the queue is full, and then the slice has no credit left to send
  // another release, so a new release always finds it free.
  assign spine_leaves = queue_push | (grant & ~queue_not_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid_q <= 1'b0;
    end else begin
      spine_valid_q <= rel_valid | (spine_valid_q & ~spine_leaves);
    end
  end

  rob_clock_gate u_spine_gate (
    .clk       (clk),
    .enable    (rel_valid),
    .scan_en   (scan_en),
    .gated_clk (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    spine_data_q <= rel_data;
  end

  // Buffer with fall-through from the spine register
  // An empty buffer offers the spine register to the arbiter directly, to
  // keep one cycle off the response-to-release latency.
  assign head_data  = queue_not_empty ? queue_head : spine_data_q;
  assign queue_pop  = grant & queue_not_empty;
  assign queue_room = ~queue_full | queue_pop;
  assign queue_push = spine_valid_q & ~(grant & ~queue_not_empty) & queue_room;

  rob_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (REL_CREDITS - 1)
  ) u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (queue_push),
    .push_data       (spine_data_q),
    .pop             (queue_pop),
    .not_empty       (queue_not_empty),
    .several         (queue_several),
    .full            (queue_full),
    .head_data       (queue_head),
    .after_head_data (queue_after_head)
  );

  // Arbitration key of the next head, registered
  // The arbiter compares ages and QPs straight from flip-flops, because the
  // head select above would otherwise sit in front of its age compare.
  assign queue_left = queue_pop ? queue_several : queue_not_empty;

  always_comb begin
    if (queue_left) begin
      head_key_next = queue_pop ? queue_after_head[KEY_LSB +: KEY_WIDTH] : queue_head[KEY_LSB +: KEY_WIDTH];
    end else if (queue_push) begin
      head_key_next = spine_data_q[KEY_LSB +: KEY_WIDTH];
    end else begin
      head_key_next = rel_data[KEY_LSB +: KEY_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_key_q   <= '0;
    end else begin
      head_valid_q <= queue_left | queue_push | rel_valid;
      head_key_q   <= head_key_next;
    end
  end

  assign head_valid = head_valid_q;
  assign head_key   = head_key_q;

  // Slot returned to the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= grant;
    end
  end

  assign rel_credit = credit_q;

endmodule
