// ==========================================================================
// rob_release_arbiter.sv : oldest-first release, revision A1
// ==========================================================================

module rob_release_arbiter
  import rob_pkg::*;
#(
  parameter int WIDTH     = 138,
  parameter int KEY_WIDTH = 26
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [AGE_BITS-1:0]                   now_age,
  input  logic [SLICES-1:0]                     head_valid,
  input  logic [KEY_WIDTH-1:0]                  head_key [SLICES],
  input  logic [SLICES-1:0]                     head_marked,
  input  logic [SLICES-1:0]                     head_held,
  input  logic [WIDTH-1:0]                      head_data [SLICES],
  output logic [SLICES-1:0]                     dma_grant,
  input  logic [ERR_CREDITS-1:0]                error_valid [SLICES],
  input  logic [ERR_CREDITS-1:0][KEY_WIDTH-1:0] error_key [SLICES],
  input  logic [ERR_CREDITS-1:0]                error_marked [SLICES],
  input  logic [ERR_CREDITS-1:0]                error_held [SLICES],
  input  logic [ERR_CREDITS-1:0][WIDTH-1:0]     error_data [SLICES],
  output logic [ERR_CREDITS-1:0]                error_grant [SLICES],
  output logic [SLICES-1:0]                     err_credit,
  output logic [SLICES-1:0]                     rel_sent,
  output logic                                  dma_valid,
  input  logic                                  dma_ready,
  output logic [DMA_WIDTH-1:0]                  dma_data,
  output logic                                  err_valid,
  input  logic                                  err_ready,
  output logic [ERR_WIDTH-1:0]                  err_data
);

  // Release record and key fields
  localparam int ADDR_LSB    = 0;
  localparam int LENGTH_LSB  = 64;
  localparam int SEQ_LSB     = 96;
  localparam int FLOW_LSB    = 0;
  localparam int AGE_LSB     = 8;
  localparam int FAULTED_BIT = 24;

  localparam int ERR_SLOTS   = SLICES * ERR_CREDITS;
  localparam int KEY_BITS    = $clog2(AGE_CLAMP) + 1;

  // Candidates: each slice's DMA head, then its error store entries, so
  // that equal keys go to the lower slice
  localparam int PER_SLICE   = 1 + ERR_CREDITS;
  localparam int CANDIDATES  = SLICES * PER_SLICE;
  localparam int PAIRS       = CANDIDATES * (CANDIDATES - 1) / 2;

  // Order bit of candidates c and d (c < d), set when c goes first
  function automatic int pair(input int c, input int d);
    return c * CANDIDATES - c * (c + 1) / 2 + d - c - 1;
  endfunction

  logic [CANDIDATES-1:0] cand_valid;
  logic [CANDIDATES-1:0] cand_error;
  logic [CANDIDATES-1:0] cand_marked;
  logic [CANDIDATES-1:0] cand_held;
  logic [KEY_WIDTH-1:0]  cand_key     [CANDIDATES];
  logic [WIDTH-1:0]      cand_data    [CANDIDATES];
  logic [9:0]            cand_qp      [CANDIDATES];
  logic [ADDR_WIDTH-1:0] cand_addr    [CANDIDATES];
  logic [31:0]           cand_length  [CANDIDATES];
  logic [SEQ_BITS-1:0]   cand_seq     [CANDIDATES];
  logic [AGE_BITS-1:0]   cand_age     [CANDIDATES];
  logic [CANDIDATES-1:0] cand_faulted;
  logic [AGE_BITS-1:0]   age_distance [CANDIDATES];
  logic [KEY_BITS-1:0]   age_key      [CANDIDATES];

  logic                  dma_room;
  logic                  dma_second_valid;
  logic                  err_out_room;
  logic                  err_second_valid;

  // Only the QP field of the second entries is compared
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DMA_WIDTH-1:0]  dma_second_data;
  logic [ERR_WIDTH-1:0]  err_second_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ERR_SLOTS-1:0]  queue_valid;
  logic [9:0]            queue_qp     [ERR_SLOTS];
  logic                  queue_not_empty;
  logic [ERR_WIDTH-1:0]  queue_head;
  logic                  queue_pop;

  logic [PAIRS-1:0]      order_next;
  logic [PAIRS-1:0]      order_q;
  logic [KEY_BITS-1:0]   age_key_q    [CANDIDATES];
  logic [CANDIDATES-1:0] changed_q;
  logic [CANDIDATES-1:0] changed_delay_q;
  logic [CANDIDATES-1:0] fresh;
  logic [CANDIDATES-1:0] beats        [CANDIDATES];
  logic [CANDIDATES-1:0] held_by_error;
  logic [CANDIDATES-1:0] held_by_dma;
  logic [CANDIDATES-1:0] eligible;
  logic [CANDIDATES-1:0] winner;
  logic                  dma_push;
  logic                  err_push;
  logic [DMA_WIDTH-1:0]  dma_record;
  logic [ERR_WIDTH-1:0]  err_record;
  logic [SLICES-1:0]     err_credit_q;
  logic [SLICES-1:0]     rel_sent_q;

  // Candidate fields
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    for (genvar k = 0; k < PER_SLICE; k++) begin : g_candidate
      localparam int C = s * PER_SLICE + k;

      if (k == 0) begin : g_dma
        assign cand_valid[C]  = head_valid[s];
        assign cand_error[C]  = 1'b0;
        assign cand_marked[C] = head_marked[s];
        assign cand_held[C]   = head_held[s];
        assign cand_key[C]    = head_key[s];
        assign cand_data[C]   = head_data[s];
        assign dma_grant[s]   = winner[C];
      end else begin : g_error
        assign cand_valid[C]       = error_valid[s][k-1];
        assign cand_error[C]       = 1'b1;
        assign cand_marked[C]      = error_marked[s][k-1];
        assign cand_held[C]        = error_held[s][k-1];
        assign cand_key[C]         = error_key[s][k-1];
        assign cand_data[C]        = error_data[s][k-1];
        assign error_grant[s][k-1] = winner[C];
      end

      assign cand_qp[C]      = {cand_key[C][FLOW_LSB +: FLOW_BITS], 2'(s)};
      assign cand_addr[C]    = cand_data[C][ADDR_LSB +: ADDR_WIDTH];
      assign cand_length[C]  = cand_data[C][LENGTH_LSB +: 32];
      assign cand_seq[C]     = cand_data[C][SEQ_LSB +: SEQ_BITS];
      assign cand_age[C]     = cand_key[C][AGE_LSB +: AGE_BITS];
      assign cand_faulted[C] = cand_key[C][FAULTED_BIT];
    end
  end

  // Age keys
  // A release can wait in the top while now_age runs on, so its distance
  // is clamped again here. A marked release has seen now_age enter a new
  // quarter of its range twice since it was buffered, so it is beyond the
  // clamp even where the modular distance has wrapped.
  for (genvar c = 0; c < CANDIDATES; c++) begin : g_key
    assign age_distance[c] = now_age - cand_age[c];
    assign age_key[c]      = (cand_marked[c] || (age_distance[c] > AGE_BITS'(AGE_CLAMP))) ? KEY_BITS'(AGE_CLAMP) : age_distance[c][KEY_BITS-1:0];
  end

  // Per-QP order between the outputs
  // A DMA head waits for error completions of its QP in the error queue
  // and buffer, and an error release for DMA read requests of its QP in
  // the DMA buffer. The release buffers hold each release back for the
  // earlier ones of its QP that they still hold.
  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      held_by_error[c] = 1'b0;
      held_by_dma[c]   = 1'b0;
      for (int k = 0; k < ERR_SLOTS; k++) begin
        if (queue_valid[k] && (queue_qp[k] == cand_qp[c])) begin
          held_by_error[c] = 1'b1;
        end
      end
      if (err_valid && (err_data[9:0] == cand_qp[c])) begin
        held_by_error[c] = 1'b1;
      end
      if (err_second_valid && (err_second_data[9:0] == cand_qp[c])) begin
        held_by_error[c] = 1'b1;
      end
      if (dma_valid && (dma_data[105:96] == cand_qp[c])) begin
        held_by_dma[c] = 1'b1;
      end
      if (dma_second_valid && (dma_second_data[105:96] == cand_qp[c])) begin
        held_by_dma[c] = 1'b1;
      end
    end
  end

  // Eligibility
  // The error queue needs no room check: the slices' error credits reserve
  // a slot for every error completion before it is picked.
  for (genvar c = 0; c < CANDIDATES; c++) begin : g_eligible
    assign eligible[c] = cand_valid[c] & ~cand_held[c] & (cand_error[c] ? ~held_by_dma[c] : (dma_room & ~held_by_error[c]));
  end

  // Age order, registered
  // The clamped keys and then the order bit of each pair are registered,
  // so the order is two cycles old. A candidate that changed in those two
  // cycles (fresh) ranks behind every settled one, and fresh candidates
  // rank by number. The grant is then a few gates deep.
  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      for (int d = c + 1; d < CANDIDATES; d++) begin
        order_next[pair(c, d)] = age_key_q[c] >= age_key_q[d];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      changed_q       <= '1;
      changed_delay_q <= '1;
      order_q         <= '0;
      for (int c = 0; c < CANDIDATES; c++) begin
        age_key_q[c] <= '0;
      end
    end else begin
      changed_q       <= winner | ~cand_valid;
      changed_delay_q <= changed_q;
      order_q         <= order_next;
      for (int c = 0; c < CANDIDATES; c++) begin
        age_key_q[c] <= age_key[c];
      end
    end
  end

  assign fresh = changed_q | changed_delay_q;

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      for (int d = 0; d < CANDIDATES; d++) begin
        if (fresh[c] != fresh[d]) begin
          beats[c][d] = fresh[d];
        end else if (fresh[c]) begin
          beats[c][d] = (c <= d);
        end else if (c < d) begin
          beats[c][d] = order_q[pair(c, d)];
        end else if (c > d) begin
          beats[c][d] = ~order_q[pair(d, c)];
        end else begin
          beats[c][d] = 1'b1;
        end
      end
    end
  end

  // Grant
  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      winner[c] = eligible[c];
      for (int d = 0; d < CANDIDATES; d++) begin
        if ((d != c) && eligible[d] && !beats[c][d]) begin
          winner[c] = 1'b0;
        end
      end
    end
  end

  assign dma_push = |(winner & ~cand_error);
  assign err_push = |(winner & cand_error);

  // Output records
  always_comb begin
    dma_record = '0;
    err_record = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (winner[c] && !cand_error[c]) begin
        dma_record[63:0]    = cand_addr[c];
        dma_record[95:64]   = cand_length[c];
        dma_record[105:96]  = cand_qp[c];
        dma_record[121:106] = cand_seq[c];
      end
      if (winner[c] && cand_error[c]) begin
        err_record[9:0]     = cand_qp[c];
        err_record[25:10]   = cand_seq[c];
        err_record[27:26]   = cand_faulted[c] ? STATUS_FAULT : STATUS_FLUSHED;
        err_record[ERR_LAST_BIT] = cand_addr[c][REL_LAST_BIT];
        err_record[63:32]   = cand_length[c];
      end
    end
  end

  // DMA output buffer
  rob_output_buffer #(
    .WIDTH       (DMA_WIDTH),
    .FIELD_LSB   (96),
    .FIELD_WIDTH (10)
  ) u_dma_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (dma_push),
    .push_data    (dma_record),
    .room         (dma_room),
    .out_valid    (dma_valid),
    .out_ready    (dma_ready),
    .out_data     (dma_data),
    .second_valid (dma_second_valid),
    .second_data  (dma_second_data)
  );

  // Error queue and output buffer
  rob_error_queue #(
    .WIDTH (ERR_WIDTH),
    .DEPTH (ERR_SLOTS)
  ) u_err_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (err_push),
    .push_data   (err_record),
    .pop         (queue_pop),
    .not_empty   (queue_not_empty),
    .head_data   (queue_head),
    .entry_valid (queue_valid),
    .entry_qp    (queue_qp)
  );

  assign queue_pop = queue_not_empty & err_out_room;

  rob_output_buffer #(
    .WIDTH       (ERR_WIDTH),
    .FIELD_LSB   (0),
    .FIELD_WIDTH (10)
  ) u_err_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (queue_pop),
    .push_data    (queue_head),
    .room         (err_out_room),
    .out_valid    (err_valid),
    .out_ready    (err_ready),
    .out_data     (err_data),
    .second_valid (err_second_valid),
    .second_data  (err_second_data)
  );

  // Error slot returned to its slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_credit_q <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        err_credit_q[s] <= err_valid & err_ready & (err_data[1:0] == 2'(s));
      end
    end
  end

  assign err_credit = err_credit_q;

  // DMA read request sent, told to its slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_sent_q <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        rel_sent_q[s] <= dma_valid & dma_ready & (dma_data[97:96] == 2'(s));
      end
    end
  end

  assign rel_sent = rel_sent_q;

endmodule
