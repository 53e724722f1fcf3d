// ==========================================================================
// rf_miter.sv : register-file wrapper of revision B0 against revision A1
// ==========================================================================

module rf_miter #(
  parameter int ADDR_BITS = 7
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 rd_en,
  input  logic [ADDR_BITS-1:0] rd_addr,
  input  logic                 wr_en,
  input  logic [ADDR_BITS-1:0] wr_addr,
  input  logic [63:0]          wr_data,
  input  logic [63:0]          wr_mask
);

  logic [63:0]          a1_data;
  logic [63:0]          b0_data;
  logic [63:0]          a1_word;
  logic [63:0]          b0_word;
  logic [7:0]           check_value;
  logic [ADDR_BITS-1:0] check_addr;

  // Any one address, fixed for the whole run
  formal_any_constant u_check (
    .value (check_value)
  );

  assign check_addr = check_value[ADDR_BITS-1:0];

  if (ADDR_BITS == 7) begin : g_128x64
    rob_rf_128x64_a1 u_a1 (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (a1_data),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .wr_mask (wr_mask)
    );

    rob_rf_128x64 u_b0 (
      .clk     (clk),
      .scan_en (scan_en),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (b0_data),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .wr_mask (wr_mask)
    );

    assign a1_word = u_a1.u_macro.mem[check_addr];
    assign b0_word = u_b0.u_macro.mem[check_addr];
  end else begin : g_64x64
    rob_rf_64x64_a1 u_a1 (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (a1_data),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .wr_mask (wr_mask)
    );

    rob_rf_64x64 u_b0 (
      .clk     (clk),
      .scan_en (scan_en),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (b0_data),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .wr_mask (wr_mask)
    );

    assign a1_word = u_a1.u_macro.mem[check_addr];
    assign b0_word = u_b0.u_macro.mem[check_addr];
  end

  // Address of the last read
  logic                 first_step;
  logic                 clocked = 1'b0;
  logic                 read_seen = 1'b0;
  logic [ADDR_BITS-1:0] read_addr;

  formal_first_step u_first (
    .first (first_step)
  );

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
    if (rd_en) begin
      read_seen <= 1'b1;
      read_addr <= rd_addr;
    end
  end

  // Both start with equal read data, and with equal contents at the checked
  // address, until the first clock edge. The clock starts low, so no edge
  // falls on the first step.
  always_comb begin
    if (first_step) begin
      assume (!clk);
    end
    if (!clocked) begin
      assume (a1_data == b0_data);
      assume (a1_word == b0_word);
    end
  end

  // Contents at the checked address, and the read data whenever it was read
  // from there. As the address is free, this covers every read and row.
  always_comb begin
    assert (a1_word == b0_word);
    if (!read_seen || read_addr == check_addr) begin
      assert (a1_data == b0_data);
    end
  end

endmodule
