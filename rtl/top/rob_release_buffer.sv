// ==========================================================================
// rob_release_buffer.sv : release queue and error store of one slice
// ==========================================================================

module rob_release_buffer
  import rob_pkg::*;
#(
  parameter int WIDTH     = 138,
  parameter int KEY_LSB   = 112,
  parameter int KEY_WIDTH = 26
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  age_cross,
  input  logic                                  rel_valid,
  input  logic [WIDTH-1:0]                      rel_data,
  output logic                                  head_valid,
  output logic [KEY_WIDTH-1:0]                  head_key,
  output logic                                  head_marked,
  output logic                                  head_held,
  output logic [WIDTH-1:0]                      head_data,
  input  logic                                  dma_grant,
  output logic [ERR_CREDITS-1:0]                error_valid,
  output logic [ERR_CREDITS-1:0][KEY_WIDTH-1:0] error_key,
  output logic [ERR_CREDITS-1:0]                error_marked,
  output logic [ERR_CREDITS-1:0]                error_held,
  output logic [ERR_CREDITS-1:0][WIDTH-1:0]     error_data,
  input  logic [ERR_CREDITS-1:0]                error_grant,
  output logic                                  rel_credit
);

  localparam int ERROR_BIT   = KEY_WIDTH - 1;
  localparam int FIELDS_BITS = KEY_LSB - ADDR_WIDTH;
  localparam int QUEUE_DEPTH = REL_CREDITS - 1;

  // Order flags: bit e of a DMA release is set while store entry e holds
  // an earlier error release, and bit f of store entry e while store entry
  // f holds an earlier one. They are set from the valid bits when a release
  // arrives and cleared when a store entry is written.
  logic                   rel_dma;
  logic                   rel_error;

  logic                   spine_valid_q;
  logic [WIDTH-1:0]       spine_data_q;
  logic [ERR_CREDITS-1:0] spine_flags_q;
  logic                   spine_first_mark_q;
  logic                   spine_second_mark_q;
  logic                   spine_clk;
  logic                   spine_leaves;

  logic                   queue_push;
  logic                   queue_pop;
  logic                   queue_left;
  logic                   queue_not_empty;
  logic                   queue_several;
  logic                   queue_full;
  logic                   queue_room;
  logic [WIDTH-1:0]       queue_head;
  logic [ERR_CREDITS-1:0] queue_head_flags;
  logic [ERR_CREDITS-1:0] queue_after_head_flags;
  logic                   queue_head_marked;
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [ERR_CREDITS-1:0] queue_flags [QUEUE_DEPTH];

  // Only the key of the entry behind the head and the QPs of all are read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0]       queue_after_head;
  logic [WIDTH-1:0]       queue_entry [QUEUE_DEPTH];
  /* verilator lint_on UNUSEDSIGNAL */

  logic                   head_valid_q;
  logic [KEY_WIDTH-1:0]   head_key_q;
  logic [KEY_WIDTH-1:0]   head_key_next;
  logic [ERR_CREDITS-1:0] head_flags_q;
  logic [ERR_CREDITS-1:0] head_flags_next;
  logic                   credit_q;

  logic [ERR_CREDITS-1:0]                  store_valid_q;
  logic [ERR_CREDITS-1:0][KEY_WIDTH-2:0]   store_key_q;
  logic [ERR_CREDITS-1:0][FIELDS_BITS-1:0] store_fields_q;
  logic [ERR_CREDITS-1:0]                  store_address_q;
  logic [ERR_CREDITS-1:0][ERR_CREDITS-1:0] store_before_q;
  logic [ERR_CREDITS-1:0]                  store_first_mark_q;
  logic [ERR_CREDITS-1:0]                  store_second_mark_q;
  logic [ERR_CREDITS-1:0]                  store_held_q;
  logic [ERR_CREDITS-1:0]                  store_write;
  logic [ERR_CREDITS-1:0]                  dma_before;
  logic [ERR_CREDITS-1:0]                  error_before;

  assign rel_dma   = rel_valid & ~rel_data[KEY_LSB + ERROR_BIT];
  assign rel_error = rel_valid & rel_data[KEY_LSB + ERROR_BIT];

  // ------------------------------------------------------------------------
  // DMA releases
  // ------------------------------------------------------------------------

  // Spine register
  // The spine register is the last of the REL_CREDITS slots. It waits only
  // while the queue is full, and then the slice has no credit left to send
  // another DMA release, so a new one always finds it free.
  assign spine_leaves = queue_push | (dma_grant & ~queue_not_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid_q       <= 1'b0;
      spine_flags_q       <= '0;
      spine_first_mark_q  <= 1'b0;
      spine_second_mark_q <= 1'b0;
    end else begin
      spine_valid_q <= rel_dma | (spine_valid_q & ~spine_leaves);
      if (rel_dma) begin
        spine_flags_q       <= store_valid_q;
        spine_first_mark_q  <= 1'b0;
        spine_second_mark_q <= 1'b0;
      end else begin
        spine_flags_q       <= spine_flags_q & ~store_write;
        spine_first_mark_q  <= spine_first_mark_q | age_cross;
        spine_second_mark_q <= spine_second_mark_q | (spine_first_mark_q & age_cross);
      end
    end
  end

  rob_clock_gate u_spine_gate (
    .clk       (clk),
    .enable    (rel_dma),
    .scan_en   (scan_en),
    .gated_clk (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    spine_data_q <= rel_data;
  end

  // Queue with fall-through from the spine register
  // An empty queue offers the spine register to the arbiter directly, to
  // keep one cycle off the response-to-release latency.
  assign head_data   = queue_not_empty ? queue_head : spine_data_q;
  assign head_marked = queue_not_empty ? queue_head_marked : spine_second_mark_q;
  assign queue_pop   = dma_grant & queue_not_empty;
  assign queue_room  = ~queue_full | queue_pop;
  assign queue_push  = spine_valid_q & ~(dma_grant & ~queue_not_empty) & queue_room;

  rob_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (QUEUE_DEPTH),
    .FLAGS (ERR_CREDITS)
  ) u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (queue_push),
    .push_data        (spine_data_q),
    .push_flags       (spine_flags_q & ~store_write),
    .push_marks       ({spine_second_mark_q, spine_first_mark_q}),
    .pop              (queue_pop),
    .flag_clear       (store_write),
    .mark             (age_cross),
    .not_empty        (queue_not_empty),
    .several          (queue_several),
    .full             (queue_full),
    .head_data        (queue_head),
    .after_head_data  (queue_after_head),
    .head_flags       (queue_head_flags),
    .after_head_flags (queue_after_head_flags),
    .head_marked      (queue_head_marked),
    .entry_valid      (queue_valid),
    .entry_data       (queue_entry),
    .entry_flags      (queue_flags)
  );

  // Arbitration key and order flags of the next head, registered
  // The arbiter compares ages and QPs straight from flip-flops, because the
  // head select above would otherwise sit in front of its age compare.
  assign queue_left = queue_pop ? queue_several : queue_not_empty;

  always_comb begin
    if (queue_left) begin
      head_key_next   = queue_pop ? queue_after_head[KEY_LSB +: KEY_WIDTH] : queue_head[KEY_LSB +: KEY_WIDTH];
      head_flags_next = (queue_pop ? queue_after_head_flags : queue_head_flags) & ~store_write;
    end else if (queue_push) begin
      head_key_next   = spine_data_q[KEY_LSB +: KEY_WIDTH];
      head_flags_next = spine_flags_q & ~store_write;
    end else begin
      head_key_next   = rel_data[KEY_LSB +: KEY_WIDTH];
      head_flags_next = store_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_key_q   <= '0;
      head_flags_q <= '0;
    end else begin
      head_valid_q <= queue_left | queue_push | rel_dma;
      head_key_q   <= head_key_next;
      head_flags_q <= head_flags_next;
    end
  end

  assign head_valid = head_valid_q;
  assign head_key   = head_key_q;

  // The head waits for an earlier error release of its QP in the store
  always_comb begin
    head_held = 1'b0;
    for (int e = 0; e < ERR_CREDITS; e++) begin
      if (store_valid_q[e] && head_flags_q[e] && (store_key_q[e][FLOW_BITS-1:0] == head_key_q[FLOW_BITS-1:0])) begin
        head_held = 1'b1;
      end
    end
  end

  // Slot returned to the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= dma_grant;
    end
  end

  assign rel_credit = credit_q;

  // ------------------------------------------------------------------------
  // Error releases
  // ------------------------------------------------------------------------

  // The error credits keep a free entry for every error release, and any
  // entry can be granted, so an error release never waits behind a release
  // of another QP. It goes to the lowest free entry.
  always_comb begin
    for (int e = 0; e < ERR_CREDITS; e++) begin
      store_write[e] = rel_error & ~store_valid_q[e];
      for (int f = 0; f < e; f++) begin
        if (!store_valid_q[f]) begin
          store_write[e] = 1'b0;
        end
      end
    end
  end

  // Earlier releases of the entry's QP in the DMA slots and in the store
  always_comb begin
    for (int e = 0; e < ERR_CREDITS; e++) begin
      dma_before[e]   = spine_valid_q && !spine_flags_q[e] && (spine_data_q[KEY_LSB +: FLOW_BITS] == store_key_q[e][FLOW_BITS-1:0]);
      error_before[e] = 1'b0;
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (queue_valid[k] && !queue_flags[k][e] && (queue_entry[k][KEY_LSB +: FLOW_BITS] == store_key_q[e][FLOW_BITS-1:0])) begin
          dma_before[e] = 1'b1;
        end
      end
      for (int f = 0; f < ERR_CREDITS; f++) begin
        if (store_valid_q[f] && store_before_q[e][f] && (store_key_q[f][FLOW_BITS-1:0] == store_key_q[e][FLOW_BITS-1:0])) begin
          error_before[e] = 1'b1;
        end
      end
    end
  end

  // Store entries
  // The hold is registered to keep the compares out of the grant. An
  // earlier release never arrives later, so a hold can only end, and then
  // the entry waits one cycle more than it must. A new entry is held in its
  // first cycle, before its own compare is ready.
  for (genvar e = 0; e < ERR_CREDITS; e++) begin : g_store
    logic entry_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        store_valid_q[e]       <= 1'b0;
        store_before_q[e]      <= '0;
        store_held_q[e]        <= 1'b0;
        store_first_mark_q[e]  <= 1'b0;
        store_second_mark_q[e] <= 1'b0;
      end else begin
        store_valid_q[e] <= store_write[e] | (store_valid_q[e] & ~error_grant[e]);
        store_held_q[e]  <= store_write[e] | dma_before[e] | error_before[e];
        if (store_write[e]) begin
          store_before_q[e]      <= store_valid_q;
          store_first_mark_q[e]  <= 1'b0;
          store_second_mark_q[e] <= 1'b0;
        end else begin
          store_before_q[e]      <= store_before_q[e] & ~store_write;
          store_first_mark_q[e]  <= store_first_mark_q[e] | age_cross;
          store_second_mark_q[e] <= store_second_mark_q[e] | (store_first_mark_q[e] & age_cross);
        end
      end
    end

    rob_clock_gate u_gate (
      .clk       (clk),
      .enable    (store_write[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      store_key_q[e]     <= rel_data[KEY_LSB +: KEY_WIDTH-1];
      store_fields_q[e]  <= rel_data[ADDR_WIDTH +: FIELDS_BITS];
      store_address_q[e] <= rel_data[0];
    end

    assign error_key[e]  = {1'b1, store_key_q[e]};
    assign error_data[e] = {1'b1, store_key_q[e], store_fields_q[e], {(ADDR_WIDTH-1){1'b0}}, store_address_q[e]};
  end

  assign error_valid  = store_valid_q;
  assign error_marked = store_second_mark_q;
  assign error_held   = store_held_q;

endmodule
