// ==========================================================================
// pick_miter.sv : pick of E192 against B0 with entries 192 up idle
// ==========================================================================

module pick_miter (
  input logic         clk,
  input logic         rst_n,
  input logic [191:0] eligible,
  input logic [191:0] error_class
);

  logic         e192_pick_valid;
  logic [7:0]   e192_pick_entry;
  logic         e192_pick_error;
  logic [191:0] e192_picked_select;
  logic         b0_pick_valid;
  logic [7:0]   b0_pick_entry;
  logic         b0_pick_error;
  logic [255:0] b0_picked_select;

  rob_slice_pick u_e192 (
    .clk           (clk),
    .rst_n         (rst_n),
    .eligible      (eligible),
    .error_class   (error_class),
    .pick_valid    (e192_pick_valid),
    .pick_entry    (e192_pick_entry),
    .pick_error    (e192_pick_error),
    .picked_select (e192_picked_select)
  );

  // B0's entries 192 to 255 are never eligible and carry no error
  rob_slice_pick_b0 u_b0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .eligible      ({64'd0, eligible}),
    .error_class   ({64'd0, error_class}),
    .pick_valid    (b0_pick_valid),
    .pick_entry    (b0_pick_entry),
    .pick_error    (b0_pick_error),
    .picked_select (b0_picked_select)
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

  // Every output, and the round-robin masks, without which the induction
  // would not close
  always_comb begin
    if (clocked) begin
      assert (e192_pick_valid == b0_pick_valid);
      assert (e192_pick_entry == b0_pick_entry);
      assert (e192_pick_error == b0_pick_error);
      assert (e192_picked_select == b0_picked_select[191:0]);
      assert (b0_picked_select[255:192] == '0);
      assert (u_e192.mask_high_equal == u_b0.mask_high_equal);
      assert (u_e192.mask_high_above == u_b0.mask_high_above);
      assert (u_e192.mask_low_above == u_b0.mask_low_above);
    end
  end

endmodule
