// ==========================================================================
// formal_helpers.v : first-step flag and free constant for the miters
// ==========================================================================

// These are read by Yosys's own Verilog reader, because the SystemVerilog
// reader knows neither $initstate nor the anyconst attribute.

module formal_first_step (
  output first
);

  assign first = $initstate;

endmodule

module formal_any_constant (
  output [7:0] value
);

  (* anyconst *) reg [7:0] held;

  assign value = held;

endmodule
