// ==========================================================================
// formal_clock.v : clock that toggles at every solver step
// ==========================================================================

module formal_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
