// ==========================================================================
// miter_sequencer.sv : sequencer of revision B0 against A1
// ==========================================================================

module miter_sequencer
  import rob_pkg::*;
(
  input logic                rst_n_in,
  input logic                scan_en_in,
  input logic                accept_in,
  input logic [9:0]          accept_qp_in,
  input logic [31:0]         accept_length_in,
  input logic [AGE_BITS-1:0] accept_age_in
);

  logic                clk;
  logic                first_q = 1'b1;
  logic                rst_n;
  logic                scan_en;
  logic                accept;
  logic [9:0]          accept_qp;
  logic [31:0]         accept_length;
  logic [AGE_BITS-1:0] accept_age;

  logic                gold_init_done;
  logic                gold_seq_valid;
  logic [9:0]          gold_seq_qp;
  logic [31:0]         gold_seq_length;
  logic [AGE_BITS-1:0] gold_seq_age;
  logic [SEQ_BITS-1:0] gold_seq_number;
  logic                gate_init_done;
  logic                gate_seq_valid;
  logic [9:0]          gate_seq_qp;
  logic [31:0]         gate_seq_length;
  logic [AGE_BITS-1:0] gate_seq_age;
  logic [SEQ_BITS-1:0] gate_seq_number;

  // The watched row: macro and row, any value, held from the start
  logic       watch_macro;
  logic [6:0] watch_row;

  formal_clock u_clock (
    .clk (clk)
  );

  // Inputs
  // Both designs see the same inputs, which change only at a rising edge
  always_ff @(posedge clk) begin
    first_q       <= 1'b0;
    rst_n         <= rst_n_in;
    scan_en       <= scan_en_in;
    accept        <= accept_in;
    accept_qp     <= accept_qp_in;
    accept_length <= accept_length_in;
    accept_age    <= accept_age_in;
    watch_macro   <= watch_macro;
    watch_row     <= watch_row;
  end

  // Designs
  a1_rob_sequencer gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .init_done     (gold_init_done),
    .accept        (accept),
    .accept_qp     (accept_qp),
    .accept_length (accept_length),
    .accept_age    (accept_age),
    .seq_valid     (gold_seq_valid),
    .seq_qp        (gold_seq_qp),
    .seq_length    (gold_seq_length),
    .seq_age       (gold_seq_age),
    .seq_number    (gold_seq_number)
  );

  rob_sequencer gate (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .init_done     (gate_init_done),
    .accept        (accept),
    .accept_qp     (accept_qp),
    .accept_length (accept_length),
    .accept_age    (accept_age),
    .seq_valid     (gate_seq_valid),
    .seq_qp        (gate_seq_qp),
    .seq_length    (gate_seq_length),
    .seq_age       (gate_seq_age),
    .seq_number    (gate_seq_number)
  );

  // Watched row in both designs
  logic [63:0] gold_row;
  logic [63:0] gate_row;
  logic [63:0] gold_read;
  logic [63:0] gate_read;
  logic        read_watched;
  logic        out_watched;

  assign gold_row     = watch_macro ? gold.g_macro[1].u_seq_rf.u_macro.mem[watch_row] : gold.g_macro[0].u_seq_rf.u_macro.mem[watch_row];
  assign gate_row     = watch_macro ? gate.g_macro[1].u_seq_rf.u_macro.mem[watch_row] : gate.g_macro[0].u_seq_rf.u_macro.mem[watch_row];
  assign gold_read    = gold.macro_rd_data[watch_macro];
  assign gate_read    = gate.macro_rd_data[watch_macro];
  assign read_watched = gold.read_valid_q && (gold.read_qp_q[9:2] == {watch_macro, watch_row});
  assign out_watched  = gold_seq_qp[9:2] == {watch_macro, watch_row};

  // Registers of both designs but the watched row
  logic [10:0] same;

  always_comb begin
    same[0]  = gold.init_row_q == gate.init_row_q;
    same[1]  = gold.init_q == gate.init_q;
    same[2]  = gold.done_q == gate.done_q;
    same[3]  = gold.read_valid_q == gate.read_valid_q;
    same[4]  = gold.read_qp_q == gate.read_qp_q;
    same[5]  = gold.read_length_q == gate.read_length_q;
    same[6]  = gold.read_age_q == gate.read_age_q;
    same[7]  = gold.out_valid_q == gate.out_valid_q;
    same[8]  = gold.out_qp_q == gate.out_qp_q;
    same[9]  = gold.out_length_q == gate.out_length_q;
    same[10] = gold.out_age_q == gate.out_age_q;
  end

  // Start
  // One reset in the first cycle, from an equal state
  always_comb begin
    if (first_q) begin
      assume (!rst_n);
      assume (&same);
      assume (gold.out_seq_q == gate.out_seq_q);
      assume (gold.out_next_q == gate.out_next_q);
      assume (gold_row == gate_row);
      assume (gold.macro_rd_data[0] == gate.macro_rd_data[0]);
      assume (gold.macro_rd_data[1] == gate.macro_rd_data[1]);
    end
  end

`ifdef SHIFT
  // Shift: every gate of revision B0 is open
  always_comb begin
    assume (scan_en);
    assert (gate.g_macro[0].u_seq_rf.rd_clk == clk);
    assert (gate.g_macro[0].u_seq_rf.wr_clk == clk);
    assert (gate.g_macro[1].u_seq_rf.rd_clk == clk);
    assert (gate.g_macro[1].u_seq_rf.wr_clk == clk);
  end
`else
  // Function: outputs equal in every cycle; the sequence number, which
  // comes from the register files, is compared whenever its QP lies in the
  // watched row, and that row is compared in every cycle. The row is any
  // row, so this holds for every QP.
  always_comb begin
    assume (!scan_en);
    assert (gold_init_done == gate_init_done);
    assert (gold_seq_valid == gate_seq_valid);
    assert (gold_seq_qp == gate_seq_qp);
    assert (gold_seq_length == gate_seq_length);
    assert (gold_seq_age == gate_seq_age);
    if (out_watched) begin
      assert (gold_seq_number == gate_seq_number);
      assert (gold.out_next_q == gate.out_next_q);
    end
    assert (gold_row == gate_row);
    if (read_watched) begin
      assert (gold_read == gate_read);
    end
    for (int i = 0; i < 11; i++) begin
      assert (same[i]);
    end
  end
`endif

endmodule
