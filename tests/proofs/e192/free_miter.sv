// ==========================================================================
// free_miter.sv : free list of E192 against B0 with entries 192 up taken
// ==========================================================================

module free_miter (
  input logic         clk,
  input logic         rst_n,
  input logic [191:0] allocated,
  input logic         take
);

  logic [7:0] e192_free_entry;
  logic [7:0] b0_free_entry;

  rob_slice_free u_e192 (
    .clk        (clk),
    .rst_n      (rst_n),
    .allocated  (allocated),
    .take       (take),
    .free_entry (e192_free_entry)
  );

  // B0's entries 192 to 255 read as allocated, so it never offers them
  rob_slice_free_b0 u_b0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .allocated  ({{64{1'b1}}, allocated}),
    .take       (take),
    .free_entry (b0_free_entry)
  );

  // Start
  logic clocked = 1'b0;

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
  end

  // Both start with a reset in the first cycle
  always_comb begin
    if (!clocked) begin
      assume (!rst_n);
    end
  end

  // Output, and the offer's valid bit, without which the induction would
  // not close
  always_comb begin
    if (clocked) begin
      assert (e192_free_entry == b0_free_entry);
      assert (u_e192.free_valid == u_b0.free_valid);
    end
  end

endmodule
