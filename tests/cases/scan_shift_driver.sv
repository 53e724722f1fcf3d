// ==========================================================================
// scan_shift_driver.sv : pseudo-random scan stimulus and trace
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_driver #(
  parameter int CHAINS = 1
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);

  int                cycles;
  logic [CHAINS-1:0] sampled;

  // Hashed bit for each chain and cycle. Streams of one LFSR would be
  // shifted copies of each other, so a chain fed from another chain's
  // input could match its own at some delay.
  function automatic logic pattern(input int chain, input int cycle);
    logic [31:0] value;
    value = 32'(chain) * 32'h9E3779B9 ^ 32'(cycle) * 32'h85EBCA6B;
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value[0];
  endfunction

  function automatic logic [CHAINS-1:0] stimulus(input int cycle);
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits[chain] = pattern(chain, cycle);
    end
    return bits;
  endfunction

  // Outputs are read and inputs changed on the falling edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 500;
    end
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      sampled = scan_out;
      scan_in = stimulus(cycle);
      $display("SCAN %0d %b %b", cycle, scan_in, sampled);
    end
    $display("SCAN END %0d", cycles);
    $finish;
  end

endmodule
