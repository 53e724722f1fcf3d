// ==========================================================================
// rob_slice.sv : ordered release slice, 256 entries and 256 flows
// ==========================================================================

module rob_slice
  import rob_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         alloc_valid,
  input  logic [FLOW_BITS-1:0]         alloc_flow,
  input  logic [FIELDS_WIDTH-1:0]      alloc_fields,
  output logic                         tag_valid,
  output logic [ENTRY_BITS-1:0]        tag_entry,
  output logic                         entry_freed,
  input  logic [AGE_BITS-1:0]          now_age,
  input  logic                         rsp_valid,
  input  logic [ENTRY_BITS-1:0]        rsp_entry,
  input  logic                         rsp_fault,
  input  logic [ADDR_WIDTH-1:0]        rsp_addr,
  output logic                         rel_valid,
  output logic                         rel_error,
  output logic                         rel_faulted,
  output logic [FLOW_BITS-1:0]         rel_flow,
  output logic [AGE_BITS-1:0]          rel_age,
  output logic [ADDR_WIDTH-1:0]        rel_addr,
  output logic [FIELDS_WIDTH-1:0]      rel_fields,
  input  logic                         rel_credit,
  input  logic                         err_credit,
  input  logic                         rel_sent,
  input  logic                         clear_valid,
  input  logic [FLOW_BITS-1:0]         clear_flow,
  output logic                         rsp_dropped,
  output logic                         clear_ignored,
  output logic                         fault_seen,
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  // ------------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------------

  logic reset_n;

  // Local copy of the reset, so the wide reset tree starts inside the slice
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic                    alloc_valid_q;
  logic [FLOW_BITS-1:0]    alloc_flow_q;
  logic [FIELDS_WIDTH-1:0] alloc_fields_q;
  logic                    rsp_valid_q;
  logic [ENTRY_BITS-1:0]   rsp_entry_q;
  logic                    rsp_fault_q;
  logic [ADDR_WIDTH-1:0]   rsp_addr_q;
  logic                    rel_credit_q;
  logic                    err_credit_q;
  logic                    rel_sent_q;
  logic                    clear_valid_q;
  logic [FLOW_BITS-1:0]    clear_flow_q;
  logic [AGE_BITS-1:0]     now_age_q;

  // Input valids follow the port reset, so a transfer in the first cycle after reset is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid_q <= 1'b0;
      rsp_valid_q   <= 1'b0;
      rel_credit_q  <= 1'b0;
      err_credit_q  <= 1'b0;
      rel_sent_q    <= 1'b0;
      clear_valid_q <= 1'b0;
    end else begin
      alloc_valid_q <= alloc_valid;
      rsp_valid_q   <= rsp_valid;
      rel_credit_q  <= rel_credit;
      err_credit_q  <= err_credit;
      rel_sent_q    <= rel_sent;
      clear_valid_q <= clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_flow_q   <= alloc_flow;
    alloc_fields_q <= alloc_fields;
    rsp_entry_q    <= rsp_entry;
    rsp_fault_q    <= rsp_fault;
    rsp_addr_q     <= rsp_addr;
    clear_flow_q   <= clear_flow;
    now_age_q      <= now_age;
  end

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  logic [ENTRIES-1:0]    allocated;
  logic [ENTRIES-1:0]    responded;
  logic [ENTRIES-1:0]    faulted;
  logic [ENTRIES-1:0]    to_error;
  logic [ENTRIES-1:0]    linked;
  logic [ENTRIES-1:0]    ready;
  logic [FLOWS-1:0]      busy;
  logic [FLOWS-1:0]      in_error;

  logic [ENTRY_BITS-1:0] free_entry;

  logic                  append_valid_q;
  logic [FLOW_BITS-1:0]  append_flow_q;
  logic [ENTRY_BITS-1:0] append_entry_q;
  logic [ENTRY_BITS-1:0] tail_entry;
  logic                  append_busy;
  logic                  append_in_error;
  logic                  link_valid;
  logic                  race_last;
  logic                  race_late;
  logic                  append_head;
  logic                  append_error;
  logic                  check_valid_q;
  logic [ENTRY_BITS-1:0] check_tail_q;
  logic [ENTRY_BITS-1:0] check_entry_q;

  logic                  response_accept;
  logic                  response_waiting;

  logic [3:0]            release_available;
  logic [3:0]            error_available;
  logic [ENTRIES-1:0]    error_class;
  logic [ENTRIES-1:0]    credited;
  logic [ENTRIES-1:0]    eligible;
  logic                  pick_valid;
  logic [ENTRY_BITS-1:0] pick_entry;
  logic                  pick_error;
  logic                  picked_valid_q;
  logic [ENTRY_BITS-1:0] picked_entry_q;
  logic [ENTRIES-1:0]    picked_select_q;
  logic                  picked_error_q;
  logic                  picked_linked;
  logic                  picked_faulted;
  logic [FLOW_BITS-1:0]  picked_flow;
  logic [ENTRY_BITS-1:0] next_entry;
  logic [ENTRY_BITS-1:0] successor;
  logic                  walk_valid;
  logic                  walk_empty;
  logic                  picked_aged;

  logic                  picked_dma;
  logic                  append_new;
  logic                  append_parked;
  logic                  record_head_valid;
  logic [ENTRY_BITS-1:0] record_head_entry;
  logic                  response_head;
  logic                  restore_valid;
  logic [ENTRY_BITS-1:0] restore_entry;

  logic                  clear_busy;

  // Macro ports
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]           tail_rd_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]           tail_wr_data;
  logic [63:0]           tail_wr_mask;
  logic [63:0]           next_rd_data;
  logic [63:0]           next_wr_data;
  logic [63:0]           next_wr_mask;
  logic [ADDR_WIDTH-1:0]   low_rd_data  [2];
  logic [FIELDS_WIDTH-1:0] high_rd_data [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]           entry_rd_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]           entry_wr_data;
  logic [63:0]           entry_wr_mask;

  rob_slice_entry_state u_entry_state (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .alloc_valid    (alloc_valid_q),
    .alloc_entry    (free_entry),
    .append_valid   (append_valid_q),
    .append_entry   (append_entry_q),
    .append_head    (append_head),
    .append_error   (append_error),
    .link_valid     (link_valid),
    .link_entry     (tail_entry),
    .response_valid (response_accept),
    .response_entry (rsp_entry_q),
    .response_fault (rsp_fault_q),
    .response_head  (response_head),
    .retire_select  (picked_select_q),
    .walk_valid     (walk_valid),
    .walk_entry     (successor),
    .walk_error     (picked_error_q),
    .walk_after_dma (picked_dma),
    .restore_valid  (restore_valid),
    .restore_entry  (restore_entry),
    .quarter_parity (now_age_q[AGE_BITS-2]),
    .allocated      (allocated),
    .responded      (responded),
    .faulted        (faulted),
    .to_error       (to_error),
    .linked         (linked),
    .ready          (ready),
    .retire_aged    (picked_aged)
  );

  rob_slice_flow_state u_flow_state (
    .clk          (clk),
    .rst_n        (reset_n),
    .append_valid (append_valid_q),
    .append_flow  (append_flow_q),
    .empty_valid  (walk_empty),
    .empty_flow   (picked_flow),
    .error_valid  (picked_valid_q & picked_error_q),
    .error_flow   (picked_flow),
    .clear_valid  (clear_valid_q),
    .clear_flow   (clear_flow_q),
    .busy         (busy),
    .in_error     (in_error)
  );

  // ------------------------------------------------------------------------
  // Allocation
  // ------------------------------------------------------------------------

  // The top's entry credits guarantee an entry on offer at every allocation
  rob_slice_free u_free (
    .clk        (clk),
    .rst_n      (reset_n),
    .allocated  (allocated),
    .take       (alloc_valid_q),
    .free_entry (free_entry)
  );

  // Tail is read and rewritten in one cycle, so the next append reads the new tail
  assign tail_wr_data = {2{24'd0, free_entry}};
  assign tail_wr_mask = alloc_flow_q[0] ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};

  rob_rf_128x64 u_tail_table (
    .clk     (clk),
    .rd_en   (alloc_valid_q),
    .rd_addr (alloc_flow_q[FLOW_BITS-1:1]),
    .rd_data (tail_rd_data),
    .wr_en   (alloc_valid_q),
    .wr_addr (alloc_flow_q[FLOW_BITS-1:1]),
    .wr_data (tail_wr_data),
    .wr_mask (tail_wr_mask)
  );

  // Tag
  logic                  tag_valid_pipe [TAG_LATENCY-1];
  logic [ENTRY_BITS-1:0] tag_entry_pipe [TAG_LATENCY-1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int stage = 0; stage < TAG_LATENCY - 1; stage++) begin
        tag_valid_pipe[stage] <= 1'b0;
      end
    end else begin
      tag_valid_pipe[0] <= alloc_valid_q;
      for (int stage = 1; stage < TAG_LATENCY - 1; stage++) begin
        tag_valid_pipe[stage] <= tag_valid_pipe[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_entry_pipe[0] <= free_entry;
    for (int stage = 1; stage < TAG_LATENCY - 1; stage++) begin
      tag_entry_pipe[stage] <= tag_entry_pipe[stage-1];
    end
  end

  assign tag_valid = tag_valid_pipe[TAG_LATENCY-2];
  assign tag_entry = tag_entry_pipe[TAG_LATENCY-2];

  // ------------------------------------------------------------------------
  // Append
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      append_valid_q <= 1'b0;
    end else begin
      append_valid_q <= alloc_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    append_flow_q  <= alloc_flow_q;
    append_entry_q <= free_entry;
  end

  assign tail_entry      = append_flow_q[0] ? tail_rd_data[39:32] : tail_rd_data[7:0];
  assign append_busy     = busy[append_flow_q];
  assign append_in_error = in_error[append_flow_q];
  assign link_valid      = append_valid_q & append_busy;

  // Old tail picked in the last cycle, so its walk has already missed the link
  assign race_last = link_valid & picked_valid_q & (picked_entry_q == tail_entry);

  // A new head of a flow whose DMA read request is still in the block is
  // parked in that request's record
  assign append_head  = (~append_busy & ~append_parked) | (race_last & picked_error_q);
  assign append_error = append_in_error | (race_last & picked_error_q);

  // Old tail picked in this cycle is checked one cycle later against the walk
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_valid_q <= 1'b0;
    end else begin
      check_valid_q <= link_valid & ~race_last;
    end
  end

  always_ff @(posedge clk) begin
    check_tail_q  <= tail_entry;
    check_entry_q <= append_entry_q;
  end

  assign race_late = check_valid_q & picked_valid_q & (picked_entry_q == check_tail_q);

  // Link write
  assign next_wr_data = {4{8'd0, append_entry_q}};
  assign next_wr_mask = 64'hFFFF << {tail_entry[1:0], 4'd0};

  rob_rf_64x64 u_next_table (
    .clk     (clk),
    .rd_en   (pick_valid),
    .rd_addr (pick_entry[ENTRY_BITS-1:2]),
    .rd_data (next_rd_data),
    .wr_en   (link_valid),
    .wr_addr (tail_entry[ENTRY_BITS-1:2]),
    .wr_data (next_wr_data),
    .wr_mask (next_wr_mask)
  );

  // ------------------------------------------------------------------------
  // Response
  // ------------------------------------------------------------------------

  assign response_waiting = allocated[rsp_entry_q] & ~responded[rsp_entry_q];
  assign response_accept  = rsp_valid_q & response_waiting;

  // ------------------------------------------------------------------------
  // Descriptor banks
  // ------------------------------------------------------------------------

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    rob_rf_128x64 u_low (
      .clk     (clk),
      .rd_en   (pick_valid & (pick_entry[7] == 1'(bank))),
      .rd_addr (pick_entry[6:0]),
      .rd_data (low_rd_data[bank]),
      .wr_en   (response_accept & ~rsp_fault_q & (rsp_entry_q[7] == 1'(bank))),
      .wr_addr (rsp_entry_q[6:0]),
      .wr_data (rsp_addr_q),
      .wr_mask ({64{1'b1}})
    );

    rob_rf_128x64 u_high (
      .clk     (clk),
      .rd_en   (pick_valid & (pick_entry[7] == 1'(bank))),
      .rd_addr (pick_entry[6:0]),
      .rd_data (high_rd_data[bank]),
      .wr_en   (alloc_valid_q & (free_entry[7] == 1'(bank))),
      .wr_addr (free_entry[6:0]),
      .wr_data (alloc_fields_q),
      .wr_mask ({64{1'b1}})
    );
  end

  // ------------------------------------------------------------------------
  // Entry table
  // ------------------------------------------------------------------------

  // Flow number of each entry, two entries a row
  assign entry_wr_data = {2{24'd0, alloc_flow_q}};
  assign entry_wr_mask = free_entry[0] ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};

  // A picked entry is written again three cycles after its pick at the earliest
  // (freed, then found free), so the pick's read never returns a newer flow
  rob_rf_128x64 u_entry_table (
    .clk     (clk),
    .rd_en   (pick_valid),
    .rd_addr (pick_entry[ENTRY_BITS-1:1]),
    .rd_data (entry_rd_data),
    .wr_en   (alloc_valid_q),
    .wr_addr (free_entry[ENTRY_BITS-1:1]),
    .wr_data (entry_wr_data),
    .wr_mask (entry_wr_mask)
  );

  // ------------------------------------------------------------------------
  // Pick
  // ------------------------------------------------------------------------

  // A DMA release takes a release credit and an error release an error
  // credit, so waiting DMA releases never hold an error release back
  assign error_class = faulted | to_error;

  // Each quarter of the entries reads its own copy of the credit flags
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      credited[e] = error_class[e] ? error_available[e / (ENTRIES / 4)] : release_available[e / (ENTRIES / 4)];
    end
  end

  assign eligible = ready & credited;

  rob_slice_pick u_pick (
    .clk           (clk),
    .rst_n         (reset_n),
    .eligible      (eligible),
    .error_class   (error_class),
    .pick_valid    (pick_valid),
    .pick_entry    (pick_entry),
    .pick_error    (pick_error),
    .picked_select (picked_select_q)
  );

  rob_slice_credits u_credits (
    .clk               (clk),
    .rst_n             (reset_n),
    .release_return    (rel_credit_q),
    .error_return      (err_credit_q),
    .release_spend     (pick_valid & ~pick_error),
    .error_spend       (pick_valid & pick_error),
    .release_available (release_available),
    .error_available   (error_available)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      picked_valid_q <= 1'b0;
    end else begin
      picked_valid_q <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    picked_entry_q <= pick_entry;
    picked_error_q <= pick_error;
  end

  // ------------------------------------------------------------------------
  // Chain walk
  // ------------------------------------------------------------------------

  // The pointer read raced its own write, so the appended entry is taken from the check stage
  assign next_entry     = next_rd_data[{picked_entry_q[1:0], 4'd0} +: ENTRY_BITS];
  assign successor      = race_late ? check_entry_q : next_entry;
  assign picked_flow    = picked_entry_q[0] ? entry_rd_data[39:32] : entry_rd_data[7:0];
  assign picked_linked  = linked[picked_entry_q];
  assign picked_faulted = faulted[picked_entry_q];
  assign walk_valid     = picked_valid_q & picked_linked;
  assign walk_empty     = picked_valid_q & ~picked_linked;

  // ------------------------------------------------------------------------
  // DMA records
  // ------------------------------------------------------------------------

  // The flow's next entry is recorded with the DMA pick: the successor, or
  // the entry appended to the picked tail in this cycle
  assign picked_dma        = picked_valid_q & ~picked_error_q;
  assign append_new        = append_valid_q & ~append_busy;
  assign record_head_valid = walk_valid | race_last;
  assign record_head_entry = race_last ? append_entry_q : successor;

  rob_slice_dma_record u_dma_record (
    .clk             (clk),
    .rst_n           (reset_n),
    .push            (picked_dma),
    .push_flow       (picked_flow),
    .push_entry      (picked_entry_q),
    .push_head_valid (record_head_valid),
    .push_head_entry (record_head_entry),
    .append_valid    (append_new),
    .append_flow     (append_flow_q),
    .append_entry    (append_entry_q),
    .append_parked   (append_parked),
    .response_entry  (rsp_entry_q),
    .response_head   (response_head),
    .sent            (rel_sent_q),
    .restore_valid   (restore_valid),
    .restore_entry   (restore_entry)
  );

  // ------------------------------------------------------------------------
  // Release
  // ------------------------------------------------------------------------

  rob_slice_release u_release (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .load         (picked_valid_q),
    .load_error   (picked_error_q),
    .load_faulted (picked_faulted),
    .load_aged    (picked_aged),
    .load_flow    (picked_flow),
    .load_bank    (picked_entry_q[7]),
    .low_data     (low_rd_data),
    .high_data    (high_rd_data),
    .now_age      (now_age_q),
    .rel_valid    (rel_valid),
    .rel_error    (rel_error),
    .rel_faulted  (rel_faulted),
    .rel_flow     (rel_flow),
    .rel_age      (rel_age),
    .rel_addr     (rel_addr),
    .rel_fields   (rel_fields)
  );

  // ------------------------------------------------------------------------
  // Error clear
  // ------------------------------------------------------------------------

  // The flow state applies the clear itself, bit by bit against busy
  assign clear_busy = busy[clear_flow_q];

  // ------------------------------------------------------------------------
  // Event pulses
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_freed   <= 1'b0;
      rsp_dropped   <= 1'b0;
      fault_seen    <= 1'b0;
      clear_ignored <= 1'b0;
    end else begin
      entry_freed   <= picked_valid_q;
      rsp_dropped   <= rsp_valid_q & ~response_waiting;
      fault_seen    <= response_accept & rsp_fault_q;
      clear_ignored <= clear_valid_q & clear_busy;
    end
  end

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
