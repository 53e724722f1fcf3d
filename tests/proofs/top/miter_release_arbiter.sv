// ==========================================================================
// miter_release_arbiter.sv : release arbiter of revision B0 against A1
// ==========================================================================

module miter_release_arbiter
  import rob_pkg::*;
(
  input logic                 rst_n_in,
  input logic                 scan_en_in,
  input logic [AGE_BITS-1:0]  now_age_in,
  input logic [SLICES-1:0]    head_valid_in,
  input logic [25:0]          head_key_in [SLICES],
  input logic [SLICES-1:0]    head_marked_in,
  input logic [SLICES-1:0]    head_held_in,
  input logic [137:0]         head_data_in [SLICES],
  input logic [ERR_CREDITS-1:0]         error_valid_in [SLICES],
  input logic [ERR_CREDITS-1:0][25:0]   error_key_in [SLICES],
  input logic [ERR_CREDITS-1:0]         error_marked_in [SLICES],
  input logic [ERR_CREDITS-1:0]         error_held_in [SLICES],
  input logic [ERR_CREDITS-1:0][137:0]  error_data_in [SLICES],
  input logic                 dma_ready_in,
  input logic                 err_ready_in
);

  localparam int WIDTH     = 138;
  localparam int KEY_WIDTH = 26;

  logic                 clk;
  logic                 first_q = 1'b1;
  logic                 rst_n;
  logic                 scan_en;
  logic [AGE_BITS-1:0]  now_age;
  logic [SLICES-1:0]    head_valid;
  logic [KEY_WIDTH-1:0] head_key [SLICES];
  logic [SLICES-1:0]    head_marked;
  logic [SLICES-1:0]    head_held;
  logic [WIDTH-1:0]     head_data [SLICES];
  logic [ERR_CREDITS-1:0]                error_valid [SLICES];
  logic [ERR_CREDITS-1:0][KEY_WIDTH-1:0] error_key [SLICES];
  logic [ERR_CREDITS-1:0]                error_marked [SLICES];
  logic [ERR_CREDITS-1:0]                error_held [SLICES];
  logic [ERR_CREDITS-1:0][WIDTH-1:0]     error_data [SLICES];
  logic                 dma_ready;
  logic                 err_ready;

  logic [SLICES-1:0]    gold_grant;
  logic [ERR_CREDITS-1:0] gold_error_grant [SLICES];
  logic [SLICES-1:0]    gold_err_credit;
  logic [SLICES-1:0]    gold_rel_sent;
  logic                 gold_dma_valid;
  logic [DMA_WIDTH-1:0] gold_dma_data;
  logic                 gold_err_valid;
  logic [ERR_WIDTH-1:0] gold_err_data;
  logic [SLICES-1:0]    gate_grant;
  logic [ERR_CREDITS-1:0] gate_error_grant [SLICES];
  logic [SLICES-1:0]    gate_err_credit;
  logic [SLICES-1:0]    gate_rel_sent;
  logic                 gate_dma_valid;
  logic [DMA_WIDTH-1:0] gate_dma_data;
  logic                 gate_err_valid;
  logic [ERR_WIDTH-1:0] gate_err_data;

  formal_clock u_clock (
    .clk (clk)
  );

  // Inputs
  // Both designs see the same inputs, which change only at a rising edge
  always_ff @(posedge clk) begin
    first_q    <= 1'b0;
    rst_n      <= rst_n_in;
    scan_en    <= scan_en_in;
    now_age    <= now_age_in;
    head_valid <= head_valid_in;
    head_key   <= head_key_in;
    head_marked <= head_marked_in;
    head_held  <= head_held_in;
    head_data  <= head_data_in;
    error_valid  <= error_valid_in;
    error_key    <= error_key_in;
    error_marked <= error_marked_in;
    error_held   <= error_held_in;
    error_data   <= error_data_in;
    dma_ready  <= dma_ready_in;
    err_ready  <= err_ready_in;
  end

  // Designs
  a1_rob_release_arbiter #(
    .WIDTH     (WIDTH),
    .KEY_WIDTH (KEY_WIDTH)
  ) gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .now_age    (now_age),
    .head_valid (head_valid),
    .head_key   (head_key),
    .head_marked (head_marked),
    .head_held  (head_held),
    .head_data  (head_data),
    .dma_grant  (gold_grant),
    .error_valid  (error_valid),
    .error_key    (error_key),
    .error_marked (error_marked),
    .error_held   (error_held),
    .error_data   (error_data),
    .error_grant  (gold_error_grant),
    .err_credit (gold_err_credit),
    .rel_sent   (gold_rel_sent),
    .dma_valid  (gold_dma_valid),
    .dma_ready  (dma_ready),
    .dma_data   (gold_dma_data),
    .err_valid  (gold_err_valid),
    .err_ready  (err_ready),
    .err_data   (gold_err_data)
  );

  rob_release_arbiter #(
    .WIDTH     (WIDTH),
    .KEY_WIDTH (KEY_WIDTH)
  ) gate (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .now_age    (now_age),
    .head_valid (head_valid),
    .head_key   (head_key),
    .head_marked (head_marked),
    .head_held  (head_held),
    .head_data  (head_data),
    .dma_grant  (gate_grant),
    .error_valid  (error_valid),
    .error_key    (error_key),
    .error_marked (error_marked),
    .error_held   (error_held),
    .error_data   (error_data),
    .error_grant  (gate_error_grant),
    .err_credit (gate_err_credit),
    .rel_sent   (gate_rel_sent),
    .dma_valid  (gate_dma_valid),
    .dma_ready  (dma_ready),
    .dma_data   (gate_dma_data),
    .err_valid  (gate_err_valid),
    .err_ready  (err_ready),
    .err_data   (gate_err_data)
  );

  // Registers of both designs, compared at the start and as lemmas
  logic [31:0] same;

  always_comb begin
    same[0]  = gold.changed_q == gate.changed_q;
    same[1]  = gold.changed_delay_q == gate.changed_delay_q;
    same[2]  = gold.err_credit_q == gate.err_credit_q;
    same[3]  = gold.u_dma_buffer.head_valid_q == gate.u_dma_buffer.head_valid_q;
    same[4]  = gold.u_dma_buffer.tail_valid_q == gate.u_dma_buffer.tail_valid_q;
    same[5]  = gold.u_dma_buffer.head_data_q == gate.u_dma_buffer.head_data_q;
    same[6]  = gold.u_dma_buffer.tail_data_q == gate.u_dma_buffer.tail_data_q;
    same[7]  = gold.u_dma_buffer.head_field_q == gate.u_dma_buffer.head_field_q;
    same[8]  = gold.u_dma_buffer.tail_field_q == gate.u_dma_buffer.tail_field_q;
    same[9]  = gold.u_err_buffer.head_valid_q == gate.u_err_buffer.head_valid_q;
    same[10] = gold.u_err_buffer.tail_valid_q == gate.u_err_buffer.tail_valid_q;
    same[11] = gold.u_err_buffer.head_data_q == gate.u_err_buffer.head_data_q;
    same[12] = gold.u_err_buffer.tail_data_q == gate.u_err_buffer.tail_data_q;
    same[13] = gold.u_err_buffer.head_field_q == gate.u_err_buffer.head_field_q;
    same[14] = gold.u_err_buffer.tail_field_q == gate.u_err_buffer.tail_field_q;
    same[15] = gold.u_err_queue.write_ptr_q == gate.u_err_queue.write_ptr_q;
    same[16] = gold.u_err_queue.read_ptr_q == gate.u_err_queue.read_ptr_q;
    same[17] = gold.u_err_queue.valid_q == gate.u_err_queue.valid_q;
    same[18] = gold.u_err_queue.entry_q == gate.u_err_queue.entry_q;
    same[19] = gold.u_err_queue.qp_q == gate.u_err_queue.qp_q;
    same[20] = 1'b1;
    for (int c = 0; c < SLICES * (1 + ERR_CREDITS); c++) begin
      if (gold.age_key_q[c] != gate.age_key_q[c]) begin
        same[20] = 1'b0;
      end
    end
    same[21] = gold.order_q == gate.order_q;
    same[22] = gold.rel_sent_q == gate.rel_sent_q;
    same[31:23] = '1;
  end

  // Start
  // One reset in the first cycle, from an equal state
  always_comb begin
    if (first_q) begin
      assume (!rst_n);
      assume (&same);
    end
  end

`ifdef SHIFT
  // Shift: every gate of revision B0 is open
  always_comb begin
    assume (scan_en);
    assert (gate.credit_clk == clk);
    assert (gate.u_err_queue.pointer_clk == clk);
  end

  for (genvar i = 0; i < SLICES * ERR_CREDITS; i++) begin : g_shift
    always_comb begin
      assert (gate.u_err_queue.g_entry[i].entry_clk == clk);
      assert (gate.u_err_queue.g_entry[i].qp_clk == clk);
    end
  end
`else
  // Function: outputs equal in every cycle, registers equal as lemmas
  always_comb begin
    assume (!scan_en);
    assert (gold_grant == gate_grant);
    assert (gold_error_grant == gate_error_grant);
    assert (gold_err_credit == gate_err_credit);
    assert (gold_rel_sent == gate_rel_sent);
    assert (gold_dma_valid == gate_dma_valid);
    assert (gold_dma_data == gate_dma_data);
    assert (gold_err_valid == gate_err_valid);
    assert (gold_err_data == gate_err_data);
    for (int i = 0; i < 23; i++) begin
      assert (same[i]);
    end
  end
`endif

endmodule
