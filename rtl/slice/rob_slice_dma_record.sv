// ==========================================================================
// rob_slice_dma_record.sv : DMA read requests not yet sent, parked heads
// ==========================================================================

module rob_slice_dma_record
  import rob_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // DMA pick at the release stage
  input  logic                  push,
  input  logic [FLOW_BITS-1:0]  push_flow,
  input  logic [ENTRY_BITS-1:0] push_entry,
  input  logic                  push_head_valid,
  input  logic [ENTRY_BITS-1:0] push_head_entry,

  // Append of an entry to a flow that is not busy
  input  logic                  append_valid,
  input  logic [FLOW_BITS-1:0]  append_flow,
  input  logic [ENTRY_BITS-1:0] append_entry,
  output logic                  append_parked,

  // Response
  input  logic [ENTRY_BITS-1:0] response_entry,
  output logic                  response_head,

  // DMA read request sent on the block's output
  input  logic                  sent,
  output logic                  restore_valid,
  output logic [ENTRY_BITS-1:0] restore_entry
);

  // Picked and not granted: REL_CREDITS; DMA output buffer: 2; sent and not popped: 2
  localparam int DEPTH    = REL_CREDITS + 2 + 2;
  localparam int PTR_BITS = $clog2(DEPTH);

  logic [PTR_BITS-1:0]   write_ptr_q;
  logic [PTR_BITS-1:0]   read_ptr_q;
  logic [DEPTH-1:0]      valid_q;
  logic [DEPTH-1:0]      latest_q;
  logic [DEPTH-1:0]      head_valid_q;
  logic [FLOW_BITS-1:0]  flow_q       [DEPTH];
  logic [ENTRY_BITS-1:0] head_entry_q [DEPTH];

  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      read_at;
  logic [DEPTH-1:0]      read_select;
  logic [DEPTH-1:0]      picked_head;
  logic [DEPTH-1:0]      parked_flow;
  logic [DEPTH-1:0]      parked_response;

  // ------------------------------------------------------------------------
  // Pointers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= (write_ptr_q == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr_q + 1'b1;
      end
      if (sent) begin
        read_ptr_q <= (read_ptr_q == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr_q + 1'b1;
      end
    end
  end

  always_comb begin
    for (int r = 0; r < DEPTH; r++) begin
      write_select[r] = push & (write_ptr_q == PTR_BITS'(r));
      read_at[r]      = (read_ptr_q == PTR_BITS'(r));
      read_select[r]  = sent & read_at[r];
    end
  end

  // ------------------------------------------------------------------------
  // Compares
  // ------------------------------------------------------------------------

  // The latest record of a flow is the only one whose head can be parked.
  // A record that leaves in this cycle takes no append, so the new entry
  // becomes a head at once.
  always_comb begin
    for (int r = 0; r < DEPTH; r++) begin
      picked_head[r]     = valid_q[r] & head_valid_q[r] & (head_entry_q[r] == push_entry);
      parked_flow[r]     = valid_q[r] & latest_q[r] & ~head_valid_q[r] & ~read_select[r] & (flow_q[r] == append_flow);
      parked_response[r] = valid_q[r] & latest_q[r] & head_valid_q[r] & (head_entry_q[r] == response_entry);
    end
  end

  assign append_parked = |parked_flow;
  assign response_head = |parked_response;

  // ------------------------------------------------------------------------
  // Records
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~read_select) | write_select;
    end
  end

  // A DMA pick of a record's head ends that record's claim on its flow
  always_ff @(posedge clk) begin
    for (int r = 0; r < DEPTH; r++) begin
      if (write_select[r]) begin
        flow_q[r]       <= push_flow;
        latest_q[r]     <= 1'b1;
        head_valid_q[r] <= push_head_valid;
        head_entry_q[r] <= push_head_entry;
      end else if (push && picked_head[r]) begin
        latest_q[r]     <= 1'b0;
        head_valid_q[r] <= 1'b0;
      end else if (append_valid && parked_flow[r]) begin
        head_valid_q[r] <= 1'b1;
        head_entry_q[r] <= append_entry;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Restore
  // ------------------------------------------------------------------------

  // The oldest record leaves, and its parked head becomes a head if no
  // later DMA pick of its flow has taken it
  assign restore_valid = |(read_select & valid_q & latest_q & head_valid_q);

  always_comb begin
    restore_entry = '0;
    for (int r = 0; r < DEPTH; r++) begin
      restore_entry = restore_entry | ({ENTRY_BITS{read_at[r]}} & head_entry_q[r]);
    end
  end

endmodule
