// ==========================================================================
// rob_slice_entry_state.sv : per-entry state bit vectors, revision B0
// ==========================================================================

module rob_slice_entry_state
  import rob_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Allocation
  input  logic                  alloc_valid,
  input  logic [ENTRY_BITS-1:0] alloc_entry,

  // Append
  input  logic                  append_valid,
  input  logic [ENTRY_BITS-1:0] append_entry,
  input  logic                  append_head,
  input  logic                  append_error,
  input  logic                  link_valid,
  input  logic [ENTRY_BITS-1:0] link_entry,

  // Response
  input  logic                  response_valid,
  input  logic [ENTRY_BITS-1:0] response_entry,
  input  logic                  response_fault,
  input  logic                  response_head,

  // Retire of the entry picked in the last cycle, and chain walk
  input  logic [ENTRIES-1:0]    retire_select,
  input  logic                  walk_valid,
  input  logic [ENTRY_BITS-1:0] walk_entry,
  input  logic                  walk_error,
  input  logic                  walk_after_dma,

  // Parked head whose flow's DMA read requests have left
  input  logic                  restore_valid,
  input  logic [ENTRY_BITS-1:0] restore_entry,

  // Acceptance count bit 14
  input  logic                  quarter_parity,

  output logic [ENTRIES-1:0]    allocated,
  output logic [ENTRIES-1:0]    responded,
  output logic [ENTRIES-1:0]    faulted,
  output logic [ENTRIES-1:0]    to_error,
  output logic [ENTRIES-1:0]    linked,
  output logic [ENTRIES-1:0]    ready,
  output logic                  retire_aged
);

  logic [ENTRIES-1:0] head;
  logic [ENTRIES-1:0] alloc_select;
  logic [ENTRIES-1:0] append_select;
  logic [ENTRIES-1:0] link_select;
  logic [ENTRIES-1:0] response_select;
  logic [ENTRIES-1:0] walk_select;
  logic [ENTRIES-1:0] restore_select;
  logic [ENTRIES-1:0] clean_response;
  logic [ENTRIES-1:0] walk_head;
  logic [ENTRIES-1:0] allocated_next;
  logic [ENTRIES-1:0] responded_next;
  logic [ENTRIES-1:0] faulted_next;
  logic [ENTRIES-1:0] linked_next;
  logic [ENTRIES-1:0] to_error_next;
  logic [ENTRIES-1:0] crossed;
  logic [ENTRIES-1:0] crossed_next;
  logic [ENTRIES-1:0] crossed_before;
  logic               quarter_q;
  logic               crossing;
  logic               quarter_clk;

  // Entries are gated in groups of eight, numbered by entry[7:3]
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS     = ENTRIES / GROUP_SIZE;
  localparam int GROUP_LSB  = $clog2(GROUP_SIZE);

  logic [GROUPS-1:0]  alloc_group;
  logic [GROUPS-1:0]  append_group;
  logic [GROUPS-1:0]  link_group;
  logic [GROUPS-1:0]  response_group;
  logic               error_walk;
  logic               every_group;
  logic [GROUPS-1:0]  group_enable;

  // Decoders
  assign alloc_select    = {ENTRIES{alloc_valid}} & (ENTRIES'(1) << alloc_entry);
  assign append_select   = {ENTRIES{append_valid}} & (ENTRIES'(1) << append_entry);
  assign link_select     = {ENTRIES{link_valid}} & (ENTRIES'(1) << link_entry);
  assign response_select = {ENTRIES{response_valid}} & (ENTRIES'(1) << response_entry);
  assign walk_select     = {ENTRIES{walk_valid}} & (ENTRIES'(1) << walk_entry);
  assign restore_select  = {ENTRIES{restore_valid}} & (ENTRIES'(1) << restore_entry);

  // Parked heads
  // After a DMA pick the successor becomes a head only with a response
  // without fault, in this cycle or before, so that no error completion of
  // the flow is picked while its DMA read request is still in the block.
  // The terms come from flip-flops and the response decoder, none from the
  // walk's read.
  assign clean_response = response_select & {ENTRIES{~response_fault}};
  assign walk_head      = walk_select & ({ENTRIES{~walk_after_dma}} | (responded & ~faulted) | clean_response);

  // Head stays on the free-running clock. Its walk term is decoded from the
  // next-pointer read data, which is the chain walk's loop, and a gate
  // enable from that decode would lengthen the slice's critical path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head      <= '0;
    end else begin
      head      <= ((head | restore_select) & ~retire_select)
                 | (append_select & {ENTRIES{append_head}})
                 | walk_head
                 | (clean_response & {ENTRIES{response_head}});
    end
  end

  // Next state of the gated vectors
  assign allocated_next = (allocated | alloc_select) & ~retire_select;

  // Cleared at allocation, so these need no reset
  assign responded_next = (responded & ~alloc_select) | response_select;
  assign faulted_next   = (faulted & ~alloc_select) | (response_select & {ENTRIES{response_fault}});
  assign linked_next    = (linked & ~alloc_select) | link_select;
  assign to_error_next  = (to_error & ~alloc_select) | (append_select & {ENTRIES{append_error}}) | (walk_select & {ENTRIES{walk_error}});

  // Age marks
  // The count steps by at most one a cycle, so bit 14 toggles once in every
  // quarter of its range. An entry is aged once two toggles have passed since
  // its allocation, however often the count has wrapped: the first sets
  // crossed, and the copy of crossed taken at the next is then set as well.
  // The copy may be left from an earlier allocation, so it counts only
  // together with crossed, which is cleared at allocation. Neither needs a reset.
  always_ff @(posedge clk) begin
    quarter_q <= quarter_parity;
  end

  assign crossing     = quarter_parity ^ quarter_q;
  assign crossed_next = (crossed | {ENTRIES{crossing}}) & ~alloc_select;

  rob_clock_gate u_quarter_gate (
    .clk       (clk),
    .enable    (crossing),
    .scan_en   (scan_en),
    .gated_clk (quarter_clk)
  );

  always_ff @(posedge quarter_clk) begin
    crossed_before <= crossed;
  end

  // Mark of the entry that retires
  assign retire_aged = |(crossed & crossed_before & retire_select);

  // Group decoders
  assign alloc_group    = {GROUPS{alloc_valid}} & (GROUPS'(1) << alloc_entry[ENTRY_BITS-1:GROUP_LSB]);
  assign append_group   = {GROUPS{append_valid}} & (GROUPS'(1) << append_entry[ENTRY_BITS-1:GROUP_LSB]);
  assign link_group     = {GROUPS{link_valid}} & (GROUPS'(1) << link_entry[ENTRY_BITS-1:GROUP_LSB]);
  assign response_group = {GROUPS{response_valid}} & (GROUPS'(1) << response_entry[ENTRY_BITS-1:GROUP_LSB]);

  // A walk that passes an error opens every group. Its entry comes from the
  // next-pointer read on the chain walk's loop, so it is not decoded here,
  // and such walks are rare.
  assign error_walk = walk_valid & walk_error;

  // Terms that open every group
  assign every_group = error_walk | crossing;

  // A group's clock runs in a cycle in which one of its bits can change:
  // reset (allocated is reset through the gated clock), allocation, retire,
  // response, link, append, a walk that passes an error, or a quarter step
  // of the acceptance count. Every term comes from flip-flops or a short
  // decode, none from the find-first or the walk.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = group * GROUP_SIZE;

    logic group_clk;

    assign group_enable[group] = ~rst_n
                               | alloc_group[group]
                               | (|retire_select[FIRST +: GROUP_SIZE])
                               | response_group[group]
                               | link_group[group]
                               | append_group[group]
                               | every_group;

    rob_clock_gate u_gate (
      .clk       (clk),
      .enable    (group_enable[group]),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    // Occupancy
    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        allocated[FIRST +: GROUP_SIZE] <= '0;
      end else begin
        allocated[FIRST +: GROUP_SIZE] <= allocated_next[FIRST +: GROUP_SIZE];
      end
    end

    // Response, link and error
    always_ff @(posedge group_clk) begin
      responded[FIRST +: GROUP_SIZE] <= responded_next[FIRST +: GROUP_SIZE];
      faulted[FIRST +: GROUP_SIZE]   <= faulted_next[FIRST +: GROUP_SIZE];
      linked[FIRST +: GROUP_SIZE]    <= linked_next[FIRST +: GROUP_SIZE];
      to_error[FIRST +: GROUP_SIZE]  <= to_error_next[FIRST +: GROUP_SIZE];
    end

    // Age mark
    always_ff @(posedge group_clk) begin
      crossed[FIRST +: GROUP_SIZE] <= crossed_next[FIRST +: GROUP_SIZE];
    end
  end

  // A picked entry keeps its head bit for one cycle and is masked here by the
  // registered one-hot pick, which keeps any decoder off the path to the next pick
  assign ready = head & responded & ~retire_select;

endmodule
