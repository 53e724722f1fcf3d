// ==========================================================================
// rob_sequencer.sv : per-QP sequence numbers in two register files, revision B0
// ==========================================================================

module rob_sequencer
  import rob_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  output logic                 init_done,
  input  logic                 accept,
  input  logic [9:0]           accept_qp,
  input  logic [31:0]          accept_length,
  input  logic [AGE_BITS-1:0]  accept_age,
  output logic                 seq_valid,
  output logic [9:0]           seq_qp,
  output logic [31:0]          seq_length,
  output logic [AGE_BITS-1:0]  seq_age,
  output logic [SEQ_BITS-1:0]  seq_number
);

  logic [6:0]          init_row_q;
  logic                init_q;
  logic                done_q;

  logic                read_valid_q;
  logic [9:0]          read_qp_q;
  logic [31:0]         read_length_q;
  logic [AGE_BITS-1:0] read_age_q;
  logic                read_clk;

  logic                out_valid_q;
  logic [9:0]          out_qp_q;
  logic [31:0]         out_length_q;
  logic [AGE_BITS-1:0] out_age_q;
  logic [SEQ_BITS-1:0] out_seq_q;
  logic [SEQ_BITS-1:0] out_next_q;
  logic                out_clk;

  logic [63:0]         macro_rd_data [2];
  logic [1:0]          macro_rd_en;
  logic [1:0]          macro_wr_en;
  logic [6:0]          macro_wr_addr;
  logic [63:0]         macro_wr_data;
  logic [63:0]         macro_wr_mask;

  logic [63:0]         row_data;
  logic [SEQ_BITS-1:0] stored_seq;
  logic                bypass;
  logic [SEQ_BITS-1:0] current_seq;
  logic [SEQ_BITS-1:0] next_seq;

  // Initialization sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row_q <= '0;
      init_q     <= 1'b1;
      done_q     <= 1'b0;
    end else if (init_q) begin
      init_row_q <= init_row_q + 1'b1;
      if (init_row_q == 7'd127) begin
        init_q <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  assign init_done = done_q;

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= accept;
    end
  end

  rob_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // The QP picks the macro and its write mask, so it is reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_qp_q <= '0;
    end else if (accept) begin
      read_qp_q <= accept_qp;
    end
  end

  always_ff @(posedge read_clk) begin
    read_length_q <= accept_length;
    read_age_q    <= accept_age;
  end

  // Increment and write back
  // The macro returns the old row when the previous request to the same QP
  // writes it in the cycle of this read, so that number comes from the
  // output register instead.
  assign row_data    = read_qp_q[9] ? macro_rd_data[1] : macro_rd_data[0];
  assign stored_seq  = row_data[16*read_qp_q[1:0] +: SEQ_BITS];
  assign bypass      = out_valid_q & (out_qp_q == read_qp_q);
  assign current_seq = bypass ? out_next_q : stored_seq;
  assign next_seq    = current_seq + 1'b1;

  always_comb begin
    if (init_q) begin
      macro_wr_en   = 2'b11;
      macro_wr_addr = init_row_q;
      macro_wr_data = '0;
      macro_wr_mask = '1;
    end else begin
      macro_wr_en   = {read_valid_q & read_qp_q[9], read_valid_q & ~read_qp_q[9]};
      macro_wr_addr = read_qp_q[8:2];
      macro_wr_data = {4{next_seq}};
      macro_wr_mask = {{SEQ_BITS{read_qp_q[1:0] == 2'd3}},
                       {SEQ_BITS{read_qp_q[1:0] == 2'd2}},
                       {SEQ_BITS{read_qp_q[1:0] == 2'd1}},
                       {SEQ_BITS{read_qp_q[1:0] == 2'd0}}};
    end
  end

  assign macro_rd_en = {accept & accept_qp[9], accept & ~accept_qp[9]};

  // Sequence macros
  for (genvar m = 0; m < 2; m++) begin : g_macro
    rob_rf_128x64 u_seq_rf (
      .clk     (clk),
      .scan_en (scan_en),
      .rd_en   (macro_rd_en[m]),
      .rd_addr (accept_qp[8:2]),
      .rd_data (macro_rd_data[m]),
      .wr_en   (macro_wr_en[m]),
      .wr_addr (macro_wr_addr),
      .wr_data (macro_wr_data),
      .wr_mask (macro_wr_mask)
    );
  end

  // Output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= read_valid_q;
    end
  end

  rob_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (read_valid_q),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_qp_q     <= read_qp_q;
    out_length_q <= read_length_q;
    out_age_q    <= read_age_q;
    out_seq_q    <= current_seq;
    out_next_q   <= next_seq;
  end

  assign seq_valid  = out_valid_q;
  assign seq_qp     = out_qp_q;
  assign seq_length = out_length_q;
  assign seq_age    = out_age_q;
  assign seq_number = out_seq_q;

endmodule
