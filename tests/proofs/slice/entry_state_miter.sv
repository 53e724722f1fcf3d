// ==========================================================================
// entry_state_miter.sv : entry state of revision B0 against revision A1
// ==========================================================================

module entry_state_miter
  import rob_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  alloc_valid,
  input  logic [ENTRY_BITS-1:0] alloc_entry,
  input  logic                  append_valid,
  input  logic [ENTRY_BITS-1:0] append_entry,
  input  logic                  append_head,
  input  logic                  append_error,
  input  logic                  link_valid,
  input  logic [ENTRY_BITS-1:0] link_entry,
  input  logic                  response_valid,
  input  logic [ENTRY_BITS-1:0] response_entry,
  input  logic                  response_fault,
  input  logic                  response_head,
  input  logic [ENTRIES-1:0]    retire_select,
  input  logic                  walk_valid,
  input  logic [ENTRY_BITS-1:0] walk_entry,
  input  logic                  walk_error,
  input  logic                  walk_after_dma,
  input  logic                  restore_valid,
  input  logic [ENTRY_BITS-1:0] restore_entry,
  input  logic                  quarter_parity
);

  logic [ENTRIES-1:0] a1_allocated;
  logic [ENTRIES-1:0] a1_responded;
  logic [ENTRIES-1:0] a1_faulted;
  logic [ENTRIES-1:0] a1_to_error;
  logic [ENTRIES-1:0] a1_linked;
  logic [ENTRIES-1:0] a1_ready;
  logic               a1_retire_aged;
  logic [ENTRIES-1:0] b0_allocated;
  logic [ENTRIES-1:0] b0_responded;
  logic [ENTRIES-1:0] b0_faulted;
  logic [ENTRIES-1:0] b0_to_error;
  logic [ENTRIES-1:0] b0_linked;
  logic [ENTRIES-1:0] b0_ready;
  logic               b0_retire_aged;

  rob_slice_entry_state_a1 u_a1 (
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
    .allocated      (a1_allocated),
    .responded      (a1_responded),
    .faulted        (a1_faulted),
    .to_error       (a1_to_error),
    .linked         (a1_linked),
    .ready          (a1_ready),
    .retire_aged    (a1_retire_aged)
  );

  rob_slice_entry_state u_b0 (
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
  // equal until then. The clock starts low, so no edge falls on the first
  // step.
  always_comb begin
    if (first_step) begin
      assume (!clk);
    end
    if (!clocked) begin
      assume (!rst_n);
      assume (a1_responded == b0_responded);
      assume (a1_faulted == b0_faulted);
      assume (a1_to_error == b0_to_error);
      assume (a1_linked == b0_linked);
      assume (u_a1.crossed == u_b0.crossed);
      assume (u_a1.crossed_before == u_b0.crossed_before);
      assume (u_a1.quarter_q == u_b0.quarter_q);
    end
  end

  // Every output, the head vector, which ready shows only where responded
  // is set, and the age marks, which the output shows only for the retiring
  // entry. Without them the induction cannot close.
  always_comb begin
    if (clocked) begin
      assert (a1_allocated == b0_allocated);
      assert (a1_responded == b0_responded);
      assert (a1_faulted == b0_faulted);
      assert (a1_to_error == b0_to_error);
      assert (a1_linked == b0_linked);
      assert (a1_ready == b0_ready);
      assert (a1_retire_aged == b0_retire_aged);
      assert (u_a1.head == u_b0.head);
      assert (u_a1.crossed == u_b0.crossed);
      assert (u_a1.crossed_before == u_b0.crossed_before);
      assert (u_a1.quarter_q == u_b0.quarter_q);
    end
  end

endmodule
