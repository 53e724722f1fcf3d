// ==========================================================================
// rob_slice_free.sv : next free entry, found a cycle ahead
// ==========================================================================

module rob_slice_free
  import rob_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [ENTRIES-1:0]    allocated,
  input  logic                  take,
  output logic [ENTRY_BITS-1:0] free_entry
);

  logic                  free_valid;
  logic [ENTRIES-1:0]    offered;
  logic [ENTRIES-1:0]    candidates;
  logic                  candidate_found;
  logic [ENTRY_BITS-1:0] candidate_entry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                  unused_payload;
  /* verilator lint_on UNUSEDSIGNAL */

  // The entry on offer is still free in the vector, so it is masked here
  assign offered    = {ENTRIES{free_valid}} & (ENTRIES'(1) << free_entry);
  assign candidates = ~allocated & ~offered;

  rob_find_first #(.WIDTH(ENTRIES)) u_find (
    .request       (candidates),
    .payload       ('0),
    .found         (candidate_found),
    .index         (candidate_entry),
    .index_payload (unused_payload)
  );

  // Every entry is free after reset, so entry 0 is on offer at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b1;
      free_entry <= '0;
    end else if (take || !free_valid) begin
      free_valid <= candidate_found;
      free_entry <= candidate_entry;
    end
  end

endmodule
