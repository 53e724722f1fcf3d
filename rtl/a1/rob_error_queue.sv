// ==========================================================================
// rob_error_queue.sv : error completion queue, revision A1
// ==========================================================================

module rob_error_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8,
  parameter int LAST_BIT = 28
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
  logic [DEPTH-1:0]            last_q;
  logic [WIDTH-1:0]    read_data;

  // Pointers and valid bits
  always_ff @(posedge clk) begin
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
    logic entry_clk;

    rob_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_ptr_q == PTR_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q[i] <= push_data;
    end

    // QP field with reset, read by the order check
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        qp_q[i] <= '0;
      end else if (push && (write_ptr_q == PTR_BITS'(i))) begin
        qp_q[i] <= push_data[9:0];
      end
    end

    assign entry_qp[i] = qp_q[i];

    // Last bit on the ungated clock, held by a multiplexer, because the
    // revision adds no clock gate or gated register
    always_ff @(posedge clk) begin
      if (push && (write_ptr_q == PTR_BITS'(i))) begin
        last_q[i] <= push_data[LAST_BIT];
      end
    end
  end

  always_comb begin
    read_data       = entry_q[read_ptr_q];
    read_data[9:0]  = qp_q[read_ptr_q];
    read_data[LAST_BIT] = last_q[read_ptr_q];
  end

  assign not_empty   = valid_q[read_ptr_q];
  assign head_data   = read_data;
  assign entry_valid = valid_q;

endmodule
