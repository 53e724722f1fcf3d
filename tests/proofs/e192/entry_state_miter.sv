// ==========================================================================
// entry_state_miter.sv : entry state of E192 against B0 at entries 0-191
// ==========================================================================

module entry_state_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         alloc_valid,
  input logic [7:0]   alloc_entry,
  input logic         append_valid,
  input logic [7:0]   append_entry,
  input logic         append_head,
  input logic         append_error,
  input logic         link_valid,
  input logic [7:0]   link_entry,
  input logic         response_valid,
  input logic [7:0]   response_entry,
  input logic         response_fault,
  input logic         response_head,
  input logic [191:0] retire_select,
  input logic         walk_valid,
  input logic [7:0]   walk_entry,
  input logic         walk_error,
  input logic         walk_after_dma,
  input logic         restore_valid,
  input logic [7:0]   restore_entry,
  input logic         quarter_parity
);

  localparam int ENTRIES = 192;

  logic [191:0] e192_allocated;
  logic [191:0] e192_responded;
  logic [191:0] e192_faulted;
  logic [191:0] e192_to_error;
  logic [191:0] e192_linked;
  logic [191:0] e192_ready;
  logic         e192_retire_aged;
  logic [255:0] b0_allocated;
  logic [255:0] b0_responded;
  logic [255:0] b0_faulted;
  logic [255:0] b0_to_error;
  logic [255:0] b0_linked;
  logic [255:0] b0_ready;
  logic         b0_retire_aged;

  rob_slice_entry_state u_e192 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .alloc_valid    (alloc_valid),
    .alloc_entry    (alloc_entry),
    .append_valid   (append_valid),
    .append_entry   (append_entry),
    .append_head    (append_head),
    .append_error   (append_error),
    .link_valid     (link_valid),
    .link_entry     (link_entry),
    .response_valid (response_valid),
    .response_entry (response_entry),
    .response_fault (response_fault),
    .response_head  (response_head),
    .retire_select  (retire_select),
    .walk_valid     (walk_valid),
    .walk_entry     (walk_entry),
    .walk_error     (walk_error),
    .walk_after_dma (walk_after_dma),
    .restore_valid  (restore_valid),
    .restore_entry  (restore_entry),
    .quarter_parity (quarter_parity),
    .allocated      (e192_allocated),
    .responded      (e192_responded),
    .faulted        (e192_faulted),
    .to_error       (e192_to_error),
    .linked         (e192_linked),
    .ready          (e192_ready),
    .retire_aged    (e192_retire_aged)
  );

  // B0's pick never selects entries 192 to 255, so none retires
  rob_slice_entry_state_b0 u_b0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .alloc_valid    (alloc_valid),
    .alloc_entry    (alloc_entry),
    .append_valid   (append_valid),
    .append_entry   (append_entry),
    .append_head    (append_head),
    .append_error   (append_error),
    .link_valid     (link_valid),
    .link_entry     (link_entry),
    .response_valid (response_valid),
    .response_entry (response_entry),
    .response_fault (response_fault),
    .response_head  (response_head),
    .retire_select  ({64'd0, retire_select}),
    .walk_valid     (walk_valid),
    .walk_entry     (walk_entry),
    .walk_error     (walk_error),
    .walk_after_dma (walk_after_dma),
    .restore_valid  (restore_valid),
    .restore_entry  (restore_entry),
    .quarter_parity (quarter_parity),
    .allocated      (b0_allocated),
    .responded      (b0_responded),
    .faulted        (b0_faulted),
    .to_error       (b0_to_error),
    .linked         (b0_linked),
    .ready          (b0_ready),
    .retire_aged    (b0_retire_aged)
  );

  // Start
  logic first_step;
  logic clocked = 1'b0;

  formal_first_step u_first (
    .first (first_step)
  );

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
  end

  // The first clock edge resets both, and the vectors without reset are
  // equal at the shared entries until then. The clock starts low, so no
  // edge falls on the first step.
  always_comb begin
    if (first_step) begin
      assume (!clk);
    end
    if (!clocked) begin
      assume (!rst_n);
      assume (e192_responded == b0_responded[191:0]);
      assume (e192_faulted == b0_faulted[191:0]);
      assume (e192_to_error == b0_to_error[191:0]);
      assume (e192_linked == b0_linked[191:0]);
      assume (u_e192.crossed == u_b0.crossed[191:0]);
      assume (u_e192.crossed_before == u_b0.crossed_before[191:0]);
      assume (u_e192.quarter_q == u_b0.quarter_q);
    end
  end

  // Entries come from the free list, which offers only entries below 192,
  // a response reaches the unit only for a waiting entry, and a parked head
  // is an allocated entry
  always_comb begin
    if (alloc_valid) begin
      assume (alloc_entry < ENTRIES);
    end
    if (append_valid) begin
      assume (append_entry < ENTRIES);
    end
    if (link_valid) begin
      assume (link_entry < ENTRIES);
    end
    if (walk_valid) begin
      assume (walk_entry < ENTRIES);
    end
    if (response_valid) begin
      assume (response_entry < ENTRIES);
    end
    if (restore_valid) begin
      assume (restore_entry < ENTRIES);
    end
  end

  // Every output at the shared entries, B0's allocated and ready above
  // them, the head vector, which ready shows only where responded is set,
  // and the age marks, which the output shows only for the retiring entry.
  // Without them the induction cannot close.
  always_comb begin
    if (clocked) begin
      assert (e192_allocated == b0_allocated[191:0]);
      assert (e192_responded == b0_responded[191:0]);
      assert (e192_faulted == b0_faulted[191:0]);
      assert (e192_to_error == b0_to_error[191:0]);
      assert (e192_linked == b0_linked[191:0]);
      assert (e192_ready == b0_ready[191:0]);
      assert (b0_allocated[255:192] == '0);
      assert (b0_ready[255:192] == '0);
      assert (e192_retire_aged == b0_retire_aged);
      assert (u_e192.head == u_b0.head[191:0]);
      assert (u_e192.crossed == u_b0.crossed[191:0]);
      assert (u_e192.crossed_before == u_b0.crossed_before[191:0]);
      assert (u_e192.quarter_q == u_b0.quarter_q);
      assert (u_b0.head[255:192] == '0);
    end
  end

endmodule
