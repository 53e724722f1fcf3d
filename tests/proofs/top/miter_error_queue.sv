// ==========================================================================
// miter_error_queue.sv : error queue of revision B0 against A1
// ==========================================================================

module miter_error_queue (
  input logic        rst_n_in,
  input logic        scan_en_in,
  input logic        push_in,
  input logic [63:0] push_data_in,
  input logic        pop_in
);

  localparam int WIDTH = 64;
  localparam int DEPTH = 8;

  logic             clk;
  logic             first_q = 1'b1;
  logic             rst_n;
  logic             scan_en;
  logic             push;
  logic [WIDTH-1:0] push_data;
  logic             pop;

  logic             gold_not_empty;
  logic [WIDTH-1:0] gold_head_data;
  logic [DEPTH-1:0] gold_entry_valid;
  logic [9:0]       gold_entry_qp [DEPTH];
  logic             gate_not_empty;
  logic [WIDTH-1:0] gate_head_data;
  logic [DEPTH-1:0] gate_entry_valid;
  logic [9:0]       gate_entry_qp [DEPTH];

  formal_clock u_clock (
    .clk (clk)
  );

  // Inputs
  // Both designs see the same inputs, which change only at a rising edge
  always_ff @(posedge clk) begin
    first_q   <= 1'b0;
    rst_n     <= rst_n_in;
    scan_en   <= scan_en_in;
    push      <= push_in;
    push_data <= push_data_in;
    pop       <= pop_in;
  end

  // Designs
  a1_rob_error_queue #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) gold (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (push),
    .push_data   (push_data),
    .pop         (pop),
    .not_empty   (gold_not_empty),
    .head_data   (gold_head_data),
    .entry_valid (gold_entry_valid),
    .entry_qp    (gold_entry_qp)
  );

  rob_error_queue #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (push),
    .push_data   (push_data),
    .pop         (pop),
    .not_empty   (gate_not_empty),
    .head_data   (gate_head_data),
    .entry_valid (gate_entry_valid),
    .entry_qp    (gate_entry_qp)
  );

  // Start
  // One reset in the first cycle, from an equal state
  always_comb begin
    if (first_q) begin
      assume (!rst_n);
      assume (gold.write_ptr_q == gate.write_ptr_q);
      assume (gold.read_ptr_q == gate.read_ptr_q);
      assume (gold.valid_q == gate.valid_q);
      assume (gold.entry_q == gate.entry_q);
      assume (gold.qp_q == gate.qp_q);
    end
  end

`ifdef SHIFT
  // Shift: every gate of revision B0 is open
  always_comb begin
    assume (scan_en);
    assert (gate.pointer_clk == clk);
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_shift
    always_comb begin
      assert (gate.g_entry[i].entry_clk == clk);
      assert (gate.g_entry[i].qp_clk == clk);
    end
  end
`else
  // Function: outputs equal in every cycle, registers equal as lemmas
  always_comb begin
    assume (!scan_en);
    assert (gold_not_empty == gate_not_empty);
    assert (gold_head_data == gate_head_data);
    assert (gold_entry_valid == gate_entry_valid);
    for (int i = 0; i < DEPTH; i++) begin
      assert (gold_entry_qp[i] == gate_entry_qp[i]);
    end
    assert (gold.write_ptr_q == gate.write_ptr_q);
    assert (gold.read_ptr_q == gate.read_ptr_q);
    assert (gold.valid_q == gate.valid_q);
    assert (gold.entry_q == gate.entry_q);
    assert (gold.qp_q == gate.qp_q);
  end
`endif

endmodule
