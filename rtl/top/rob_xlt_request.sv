// ==========================================================================
// rob_xlt_request.sv : translation request queue joined with slice tags
// ==========================================================================

module rob_xlt_request
  import rob_pkg::*;
#(
  parameter int DEPTH = XLT_QUEUE_DEPTH
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     accept,
  input  logic [63:0]              accept_va,
  input  logic [21:0]              accept_key,
  input  logic [SLICES-1:0]        tag_valid,
  input  logic [ENTRY_BITS-1:0]    tag_entry [SLICES],
  output logic                     xlt_freed,
  output logic                     xlt_req_valid,
  input  logic                     xlt_req_ready,
  output logic [XLT_REQ_WIDTH-1:0] xlt_req_data
);

  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int TAG_WIDTH  = ENTRY_BITS + 2;

  // Address spine register
  logic                     address_valid_q;
  logic [85:0]              address_q;
  logic                     address_clk;

  // Tag spine register
  logic                     tag_valid_q;
  logic [TAG_WIDTH-1:0]     tag_q;
  logic [TAG_WIDTH-1:0]     tag_next;

  // Queue
  logic [PTR_BITS-1:0]      write_ptr_q;
  logic [PTR_BITS-1:0]      join_ptr_q;
  logic [PTR_BITS-1:0]      read_ptr_q;
  logic [COUNT_BITS-1:0]    joined_q;
  logic [COUNT_BITS-1:0]    joined_next;
  logic                     joined_any_q;
  logic [DEPTH-1:0][85:0]          address_entry_q;
  logic [DEPTH-1:0][TAG_WIDTH-1:0] tag_entry_q;
  logic                     queue_pop;
  logic                     buffer_room;
  logic [XLT_REQ_WIDTH-1:0] queue_head;
  logic                     freed_q;

  // Address spine register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid_q <= 1'b0;
    end else begin
      address_valid_q <= accept;
    end
  end

  rob_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_q <= {accept_key, accept_va};
  end

  // Tag spine register
  // Tags return in allocation order and at most one per cycle, because
  // every slice answers at the same fixed latency.
  always_comb begin
    tag_next = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (tag_valid[s]) begin
        tag_next = {2'(s), tag_entry[s]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid_q <= 1'b0;
      tag_q       <= '0;
    end else begin
      tag_valid_q <= |tag_valid;
      tag_q       <= tag_next;
    end
  end

  // Pointers
  assign queue_pop   = joined_any_q & buffer_room;
  assign joined_next = joined_q + {{(COUNT_BITS-1){1'b0}}, tag_valid_q} - {{(COUNT_BITS-1){1'b0}}, queue_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q  <= '0;
      join_ptr_q   <= '0;
      read_ptr_q   <= '0;
      joined_q     <= '0;
      joined_any_q <= 1'b0;
      freed_q      <= 1'b0;
    end else begin
      if (address_valid_q) begin
        write_ptr_q <= (write_ptr_q == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr_q + 1'b1;
      end
      if (tag_valid_q) begin
        join_ptr_q <= (join_ptr_q == PTR_BITS'(DEPTH - 1)) ? '0 : join_ptr_q + 1'b1;
      end
      if (queue_pop) begin
        read_ptr_q <= (read_ptr_q == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr_q + 1'b1;
      end
      joined_q     <= joined_next;
      joined_any_q <= (joined_next != '0);
      freed_q      <= queue_pop;
    end
  end

  // Storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic address_entry_clk;
    logic tag_entry_clk;

    rob_clock_gate u_address_gate (
      .clk       (clk),
      .enable    (address_valid_q && (write_ptr_q == PTR_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (address_entry_clk)
    );

    always_ff @(posedge address_entry_clk) begin
      address_entry_q[i] <= address_q;
    end

    rob_clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (tag_valid_q && (join_ptr_q == PTR_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (tag_entry_clk)
    );

    always_ff @(posedge tag_entry_clk) begin
      tag_entry_q[i] <= tag_q;
    end
  end

  // Head select
  always_comb begin
    queue_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_ptr_q == PTR_BITS'(i)) begin
        queue_head = {address_entry_q[i], tag_entry_q[i]};
      end
    end
  end

  // Output buffer
  /* verilator lint_off PINCONNECTEMPTY */
  rob_output_buffer #(
    .WIDTH (XLT_REQ_WIDTH)
  ) u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (queue_pop),
    .push_data    (queue_head),
    .room         (buffer_room),
    .out_valid    (xlt_req_valid),
    .out_ready    (xlt_req_ready),
    .out_data     (xlt_req_data),
    .second_valid (),
    .second_data  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign xlt_freed = freed_q;

endmodule
