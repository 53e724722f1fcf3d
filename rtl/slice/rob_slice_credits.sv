// ==========================================================================
// rob_slice_credits.sv : release and error credit counters
// ==========================================================================

module rob_slice_credits
  import rob_pkg::*;
#(
  parameter int COPIES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              release_return,
  input  logic              error_return,
  input  logic              release_spend,
  input  logic              error_spend,
  output logic [COPIES-1:0] release_available,
  output logic [COPIES-1:0] error_available
);

  localparam int RELEASE_BITS = $clog2(REL_CREDITS + 1);
  localparam int ERROR_BITS   = $clog2(ERR_CREDITS + 1);

  logic [RELEASE_BITS-1:0] release_count;
  logic [RELEASE_BITS-1:0] release_next;
  logic [ERROR_BITS-1:0]   error_count;
  logic [ERROR_BITS-1:0]   error_next;

  assign release_next = release_count + RELEASE_BITS'(release_return) - RELEASE_BITS'(release_spend);
  assign error_next   = error_count + ERROR_BITS'(error_return) - ERROR_BITS'(error_spend);

  // Each flag is kept in equal copies, one for each part of the entries,
  // because a single flip-flop driving every entry's eligibility is too slow
  // for the pick.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count     <= RELEASE_BITS'(REL_CREDITS);
      error_count       <= ERROR_BITS'(ERR_CREDITS);
      release_available <= '1;
      error_available   <= '1;
    end else begin
      release_count     <= release_next;
      error_count       <= error_next;
      release_available <= {COPIES{release_next != '0}};
      error_available   <= {COPIES{error_next != '0}};
    end
  end

endmodule
