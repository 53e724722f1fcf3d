// ==========================================================================
// rob_fifo.sv : small first-in first-out queue of flip-flops
// ==========================================================================

module rob_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int FLAGS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic [FLAGS-1:0] push_flags,
  input  logic [1:0]       push_marks,
  input  logic             pop,
  input  logic [FLAGS-1:0] flag_clear,
  input  logic             mark,
  output logic             not_empty,
  output logic             several,
  output logic             full,
  output logic [WIDTH-1:0] head_data,
  output logic [WIDTH-1:0] after_head_data,
  output logic [FLAGS-1:0] head_flags,
  output logic [FLAGS-1:0] after_head_flags,
  output logic             head_marked,
  output logic [DEPTH-1:0] entry_valid,
  output logic [WIDTH-1:0] entry_data  [DEPTH],
  output logic [FLAGS-1:0] entry_flags [DEPTH]
);

  localparam int PTR_BITS = $clog2(DEPTH);

  // A push never meets a full queue and pop is only asserted while
  // not_empty is high.
  logic [PTR_BITS-1:0] write_ptr_q;
  logic [PTR_BITS-1:0] read_ptr_q;
  logic [PTR_BITS:0]   count_q;
  logic [PTR_BITS:0]   count_next;
  logic                not_empty_q;
  logic                several_q;
  logic                full_q;
  logic [PTR_BITS-1:0] after_head_ptr;
  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [DEPTH-1:0][FLAGS-1:0] flags_q;
  logic [DEPTH-1:0]    valid_q;
  logic [DEPTH-1:0]    first_mark_q;
  logic [DEPTH-1:0]    second_mark_q;

  // Pointers and count
  assign count_next = count_q + {{PTR_BITS{1'b0}}, push} - {{PTR_BITS{1'b0}}, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
      not_empty_q <= 1'b0;
      several_q   <= 1'b0;
      full_q      <= 1'b0;
    end else begin
      if (push) begin
        write_ptr_q <= (write_ptr_q == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= after_head_ptr;
      end
      count_q     <= count_next;
      not_empty_q <= (count_next != '0);
      several_q   <= (count_next > (PTR_BITS+1)'(1));
      full_q      <= (count_next == (PTR_BITS+1)'(DEPTH));
    end
  end

  // Valid bits, flags and marks
  // A flag is cleared in every entry at once. Each entry counts the mark
  // pulses while it waits, up to two, going on from the marks it brings.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q       <= '0;
      flags_q       <= '0;
      first_mark_q  <= '0;
      second_mark_q <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && (write_ptr_q == PTR_BITS'(i))) begin
          valid_q[i]       <= 1'b1;
          flags_q[i]       <= push_flags;
          first_mark_q[i]  <= push_marks[0] | mark;
          second_mark_q[i] <= push_marks[1] | (push_marks[0] & mark);
        end else begin
          if (pop && (read_ptr_q == PTR_BITS'(i))) begin
            valid_q[i] <= 1'b0;
          end
          flags_q[i]       <= flags_q[i] & ~flag_clear;
          first_mark_q[i]  <= first_mark_q[i] | mark;
          second_mark_q[i] <= second_mark_q[i] | (first_mark_q[i] & mark);
        end
      end
    end
  end

  // Storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    rob_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_ptr_q == PTR_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q[i] <= push_data;
    end
  end

  // Head and the entry behind it
  assign after_head_ptr = (read_ptr_q == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr_q + 1'b1;

  always_comb begin
    head_data        = '0;
    after_head_data  = '0;
    head_flags       = '0;
    after_head_flags = '0;
    head_marked      = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_ptr_q == PTR_BITS'(i)) begin
        head_data   = entry_q[i];
        head_flags  = flags_q[i];
        head_marked = second_mark_q[i];
      end
      if (after_head_ptr == PTR_BITS'(i)) begin
        after_head_data  = entry_q[i];
        after_head_flags = flags_q[i];
      end
    end
  end

  assign entry_valid = valid_q;

  // Every entry, for the order checks
  for (genvar i = 0; i < DEPTH; i++) begin : g_visible
    assign entry_data[i]  = entry_q[i];
    assign entry_flags[i] = flags_q[i];
  end

  assign not_empty = not_empty_q;
  assign several   = several_q;
  assign full      = full_q;

endmodule
