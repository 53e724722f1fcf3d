// ==========================================================================
// rob_error_queue.sv : error completion queue with visible QPs, revision B0
// ==========================================================================

module rob_error_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head_data,
  output logic [DEPTH-1:0] entry_valid,
  output logic [9:0]       entry_qp [DEPTH]
);

  localparam int PTR_BITS = $clog2(DEPTH);

  // Every slice reserves its own slots through its error credits, so the
  // queue holds every error completion that can be in the top at once.
  logic [PTR_BITS-1:0] write_ptr_q;
  logic [PTR_BITS-1:0] read_ptr_q;
  logic [DEPTH-1:0]    valid_q;
  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [DEPTH-1:0][9:0]       qp_q;
  logic [WIDTH-1:0]    read_data;
  logic                pointer_clk;

  // Pointers and valid bits
  rob_clock_gate u_pointer_gate (
    .clk       (clk),
    .enable    (!rst_n || push || pop),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      valid_q     <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= (write_ptr_q == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= (read_ptr_q == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr_q + 1'b1;
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (push && (write_ptr_q == PTR_BITS'(i))) begin
          valid_q[i] <= 1'b1;
        end else if (pop && (read_ptr_q == PTR_BITS'(i))) begin
          valid_q[i] <= 1'b0;
        end
      end
    end
  end

  // Storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_write;
    logic entry_clk;
    logic qp_clk;

    assign entry_write = push && (write_ptr_q == PTR_BITS'(i));

    rob_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q[i] <= push_data;
    end

    // QP field with reset, read by the order check
    // Its own gate opens for the reset too, so the rest of the entry
    // keeps its contents through a reset.
    rob_clock_gate u_qp_gate (
      .clk       (clk),
      .enable    (!rst_n || entry_write),
      .scan_en   (scan_en),
      .gated_clk (qp_clk)
    );

    always_ff @(posedge qp_clk) begin
      if (!rst_n) begin
        qp_q[i] <= '0;
      end else begin
        qp_q[i] <= push_data[9:0];
      end
    end

    assign entry_qp[i] = qp_q[i];
  end

  always_comb begin
    read_data       = entry_q[read_ptr_q];
    read_data[9:0]  = qp_q[read_ptr_q];
  end

  assign not_empty   = valid_q[read_ptr_q];
  assign head_data   = read_data;
  assign entry_valid = valid_q;

endmodule
