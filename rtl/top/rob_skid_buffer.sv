// ==========================================================================
// rob_skid_buffer.sv : two-entry input skid buffer, registered ready
// ==========================================================================

module rob_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid_q;
  logic             spare_valid_q;
  logic             ready_q;
  logic [WIDTH-1:0] main_data_q;
  logic [WIDTH-1:0] spare_data_q;
  logic             in_take;
  logic             out_take;
  logic             main_load;
  logic             spare_load;
  logic             spare_valid_next;
  logic [WIDTH-1:0] main_data_next;
  logic             main_clk;
  logic             spare_clk;

  assign in_take  = in_valid & ready_q;
  assign out_take = main_valid_q & out_ready;

  // Load control
  assign main_load        = (out_take & spare_valid_q) | (in_take & (~main_valid_q | out_take));
  assign spare_load       = in_take & main_valid_q & ~out_take;
  assign spare_valid_next = (spare_valid_q & ~out_take) | spare_load;
  assign main_data_next   = spare_valid_q ? spare_data_q : in_data;

  // Valid flags and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
      ready_q       <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid_q <= 1'b1;
      end else if (out_take) begin
        main_valid_q <= 1'b0;
      end
      spare_valid_q <= spare_valid_next;
      ready_q       <= enable & ~spare_valid_next;
    end
  end

  // Data registers
  rob_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data_q <= main_data_next;
  end

  rob_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data_q <= in_data;
  end

  assign in_ready  = ready_q;
  assign out_valid = main_valid_q;
  assign out_data  = main_data_q;

endmodule
