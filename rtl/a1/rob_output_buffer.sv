// ==========================================================================
// rob_output_buffer.sv : two-entry output buffer, revision A1
// ==========================================================================

module rob_output_buffer #(
  parameter int WIDTH       = 8,
  parameter int FIELD_LSB   = 0,
  parameter int FIELD_WIDTH = 1,
  parameter int LAST_BIT    = -1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             second_valid,
  output logic [WIDTH-1:0] second_data
);

  // The ready input only pops. A push is allowed whenever the second
  // register is free, so the source never looks at out_ready.
  logic             head_valid_q;
  logic             tail_valid_q;
  logic [WIDTH-1:0] head_data_q;
  logic [WIDTH-1:0] tail_data_q;
  logic             pop;
  logic             head_load;
  logic             tail_load;
  logic [WIDTH-1:0] head_data_next;
  logic             head_clk;
  logic             tail_clk;
  logic [FIELD_WIDTH-1:0] head_field_q;
  logic [FIELD_WIDTH-1:0] tail_field_q;
  logic [FIELD_WIDTH-1:0] field_if_pop;
  logic [FIELD_WIDTH-1:0] field_no_pop;
  logic             head_last_q;
  logic             tail_last_q;

  localparam int LAST_INDEX = (LAST_BIT >= 0) ? LAST_BIT : 0;

  assign pop = head_valid_q & out_ready;

  // Load control
  assign head_load      = (pop & tail_valid_q) | (push & (~head_valid_q | (pop & ~tail_valid_q)));
  assign tail_load      = push & head_valid_q & ~pop;
  assign head_data_next = tail_valid_q ? tail_data_q : push_data;

  // Valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_load | (head_valid_q & ~pop);
      tail_valid_q <= tail_load | (tail_valid_q & ~pop);
    end
  end

  // Data registers
  rob_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data_q <= head_data_next;
  end

  rob_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_data_q <= push_data;
  end

  // Reset field
  // The field that the order check compares (the QP) is reset, so an
  // unknown from power-up cannot reach a grant through the compare.
  // The ready input picks between two prepared values, so it meets only
  // the last multiplexer in front of the field.
  assign field_if_pop = tail_valid_q ? tail_field_q : (push ? push_data[FIELD_LSB +: FIELD_WIDTH] : head_field_q);
  assign field_no_pop = (push & ~head_valid_q) ? push_data[FIELD_LSB +: FIELD_WIDTH] : head_field_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_field_q <= '0;
      tail_field_q <= '0;
    end else begin
      head_field_q <= pop ? field_if_pop : field_no_pop;
      if (tail_load) begin
        tail_field_q <= push_data[FIELD_LSB +: FIELD_WIDTH];
      end
    end
  end

  // Last bit on the ungated clock, held by a multiplexer, because the
  // revision adds no clock gate or gated register
  if (LAST_BIT >= 0) begin : g_last
    always_ff @(posedge clk) begin
      if (head_load) begin
        head_last_q <= head_data_next[LAST_INDEX];
      end
      if (tail_load) begin
        tail_last_q <= push_data[LAST_INDEX];
      end
    end
  end else begin : g_no_last
    assign head_last_q = 1'b0;
    assign tail_last_q = 1'b0;
  end

  always_comb begin
    out_data    = head_data_q;
    second_data = tail_data_q;
    out_data[FIELD_LSB +: FIELD_WIDTH]    = head_field_q;
    second_data[FIELD_LSB +: FIELD_WIDTH] = tail_field_q;
    if (LAST_BIT >= 0) begin
      out_data[LAST_INDEX]    = head_last_q;
      second_data[LAST_INDEX] = tail_last_q;
    end
  end

  assign room         = ~tail_valid_q;
  assign out_valid    = head_valid_q;
  assign second_valid = tail_valid_q;

endmodule
