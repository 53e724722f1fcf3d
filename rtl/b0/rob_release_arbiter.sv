// ==========================================================================
// rob_release_arbiter.sv : oldest-first release, revision B0
// ==========================================================================

module rob_release_arbiter
  import rob_pkg::*;
#(
  parameter int WIDTH     = 138,
  parameter int KEY_WIDTH = 26
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [AGE_BITS-1:0] now_age,
  input  logic [SLICES-1:0]   head_valid,
  input  logic [KEY_WIDTH-1:0] head_key [SLICES],
  input  logic [WIDTH-1:0]    head_data [SLICES],
  output logic [SLICES-1:0]   grant,
  output logic [SLICES-1:0]   err_credit,
  output logic                dma_valid,
  input  logic                dma_ready,
  output logic [DMA_WIDTH-1:0] dma_data,
  output logic                err_valid,
  input  logic                err_ready,
  output logic [ERR_WIDTH-1:0] err_data
);

  // Release record and key fields
  localparam int ADDR_LSB    = 0;
  localparam int LENGTH_LSB  = 64;
  localparam int SEQ_LSB     = 96;
  localparam int FLOW_LSB    = 0;
  localparam int AGE_LSB     = 8;
  localparam int FAULTED_BIT = 24;
  localparam int ERROR_BIT   = 25;

  localparam int ERR_SLOTS   = SLICES * ERR_CREDITS;
  localparam int KEY_BITS    = $clog2(AGE_CLAMP) + 1;

  logic [ADDR_WIDTH-1:0] head_addr    [SLICES];
  logic [31:0]           head_length  [SLICES];
  logic [SEQ_BITS-1:0]   head_seq     [SLICES];
  logic [FLOW_BITS-1:0]  head_flow    [SLICES];
  logic [AGE_BITS-1:0]   head_age     [SLICES];
  logic [SLICES-1:0]     head_faulted;
  logic [SLICES-1:0]     head_error;
  logic [AGE_BITS-1:0]   age_distance [SLICES];
  logic [KEY_BITS-1:0]   age_key      [SLICES];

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

  logic [SLICES-1:0]     order_next   [SLICES];
  logic [SLICES-1:0]     order_q      [SLICES];
  logic [KEY_BITS-1:0]   age_key_q    [SLICES];
  logic [SLICES-1:0]     changed_q;
  logic [SLICES-1:0]     changed_delay_q;
  logic [SLICES-1:0]     fresh;
  logic [SLICES-1:0]     beats        [SLICES];
  logic [SLICES-1:0]     held_by_error;
  logic [SLICES-1:0]     held_by_dma;
  logic [SLICES-1:0]     eligible;
  logic [SLICES-1:0]     winner;
  logic                  dma_push;
  logic                  err_push;
  logic [DMA_WIDTH-1:0]  dma_record;
  logic [ERR_WIDTH-1:0]  err_record;
  logic [SLICES-1:0]     err_credit_q;
  logic                  credit_clk;

  // Head fields
  for (genvar s = 0; s < SLICES; s++) begin : g_head
    assign head_addr[s]    = head_data[s][ADDR_LSB +: ADDR_WIDTH];
    assign head_length[s]  = head_data[s][LENGTH_LSB +: 32];
    assign head_seq[s]     = head_data[s][SEQ_LSB +: SEQ_BITS];
    assign head_flow[s]    = head_key[s][FLOW_LSB +: FLOW_BITS];
    assign head_age[s]     = head_key[s][AGE_LSB +: AGE_BITS];
    assign head_faulted[s] = head_key[s][FAULTED_BIT];
    assign head_error[s]   = head_key[s][ERROR_BIT];
  end

  // Age keys
  // A head can wait in the top while now_age runs on, so its distance is
  // clamped again here to keep the modular compare exact.
  for (genvar s = 0; s < SLICES; s++) begin : g_key
    assign age_distance[s] = now_age - head_age[s];
    assign age_key[s]      = (age_distance[s] > AGE_BITS'(AGE_CLAMP)) ? KEY_BITS'(AGE_CLAMP) : age_distance[s][KEY_BITS-1:0];
  end

  // Per-QP order between the outputs
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      held_by_error[s] = 1'b0;
      held_by_dma[s]   = 1'b0;
      for (int k = 0; k < ERR_SLOTS; k++) begin
        if (queue_valid[k] && (queue_qp[k] == {head_flow[s], 2'(s)})) begin
          held_by_error[s] = 1'b1;
        end
      end
      if (err_valid && (err_data[9:0] == {head_flow[s], 2'(s)})) begin
        held_by_error[s] = 1'b1;
      end
      if (err_second_valid && (err_second_data[9:0] == {head_flow[s], 2'(s)})) begin
        held_by_error[s] = 1'b1;
      end
      if (dma_valid && (dma_data[105:96] == {head_flow[s], 2'(s)})) begin
        held_by_dma[s] = 1'b1;
      end
      if (dma_second_valid && (dma_second_data[105:96] == {head_flow[s], 2'(s)})) begin
        held_by_dma[s] = 1'b1;
      end
    end
  end

  // Eligibility
  // The error queue needs no room check: the slices' error credits reserve
  // a slot for every error completion before it is picked.
  for (genvar s = 0; s < SLICES; s++) begin : g_eligible
    assign eligible[s] = head_valid[s] & (head_error[s] ? ~held_by_dma[s] : (dma_room & ~held_by_error[s]));
  end

  // Age order, registered
  // The clamped keys and then the order bits of each pair are registered,
  // so the order is two cycles old. A head that changed in those two cycles
  // (fresh) ranks behind every settled head, and fresh heads rank by slice
  // number. The grant is then a few gates deep.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int t = 0; t < SLICES; t++) begin
        if (t < s) begin
          order_next[s][t] = age_key_q[s] > age_key_q[t];
        end else begin
          order_next[s][t] = age_key_q[s] >= age_key_q[t];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      changed_q       <= '1;
      changed_delay_q <= '1;
      for (int s = 0; s < SLICES; s++) begin
        age_key_q[s] <= '0;
        order_q[s]   <= '0;
      end
    end else begin
      changed_q       <= winner | ~head_valid;
      changed_delay_q <= changed_q;
      for (int s = 0; s < SLICES; s++) begin
        age_key_q[s] <= age_key[s];
        order_q[s]   <= order_next[s];
      end
    end
  end

  assign fresh = changed_q | changed_delay_q;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int t = 0; t < SLICES; t++) begin
        if (fresh[s] != fresh[t]) begin
          beats[s][t] = fresh[t];
        end else if (fresh[s]) begin
          beats[s][t] = (s <= t);
        end else begin
          beats[s][t] = order_q[s][t];
        end
      end
    end
  end

  // Grant
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      winner[s] = eligible[s];
      for (int t = 0; t < SLICES; t++) begin
        if ((t != s) && eligible[t] && !beats[s][t]) begin
          winner[s] = 1'b0;
        end
      end
    end
  end

  assign grant    = winner;
  assign dma_push = |(winner & ~head_error);
  assign err_push = |(winner & head_error);

  // Output records
  always_comb begin
    dma_record = '0;
    err_record = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (winner[s]) begin
        dma_record[63:0]    = head_addr[s];
        dma_record[95:64]   = head_length[s];
        dma_record[105:96]  = {head_flow[s], 2'(s)};
        dma_record[121:106] = head_seq[s];
        err_record[9:0]     = {head_flow[s], 2'(s)};
        err_record[25:10]   = head_seq[s];
        err_record[27:26]   = head_faulted[s] ? STATUS_FAULT : STATUS_FLUSHED;
        err_record[ERR_LAST_BIT] = head_addr[s][REL_LAST_BIT];
        err_record[63:32]   = head_length[s];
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
  // A credit is a one-cycle pulse after a transfer at the error port, so
  // the gate opens while err_valid is high and while a credit is set.
  rob_clock_gate u_credit_gate (
    .clk       (clk),
    .enable    (!rst_n || err_valid || (|err_credit_q)),
    .scan_en   (scan_en),
    .gated_clk (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (!rst_n) begin
      err_credit_q <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        err_credit_q[s] <= err_valid & err_ready & (err_data[1:0] == 2'(s));
      end
    end
  end

  assign err_credit = err_credit_q;

endmodule
