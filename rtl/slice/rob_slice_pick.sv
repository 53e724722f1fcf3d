// ==========================================================================
// rob_slice_pick.sv : eligible-entry pick with rotating priority
// ==========================================================================

module rob_slice_pick
  import rob_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [ENTRIES-1:0]    eligible,
  input  logic [ENTRIES-1:0]    error_class,
  output logic                  pick_valid,
  output logic [ENTRY_BITS-1:0] pick_entry,
  output logic                  pick_error,
  output logic [ENTRIES-1:0]    picked_select
);

  localparam int HALF_BITS = ENTRY_BITS / 2;
  localparam int ROWS      = 1 << HALF_BITS;

  logic [ENTRIES-1:0]    upper_mask;
  logic [ENTRIES-1:0]    upper_request;
  logic                  upper_found;
  logic [ENTRY_BITS-1:0] upper_entry;
  logic                  upper_error;
  logic                  any_found;
  logic [ENTRY_BITS-1:0] any_entry;
  logic                  any_error;

  logic [ROWS-1:0]       high_equal;
  logic [ROWS-1:0]       high_above;
  logic [ROWS-1:0]       low_equal;
  logic [ROWS-1:0]       low_above;
  logic [ROWS-1:0]       mask_high_equal;
  logic [ROWS-1:0]       mask_high_above;
  logic [ROWS-1:0]       mask_low_above;
  logic [ENTRIES-1:0]    next_select;

  // Entries above the last pick go first
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      upper_mask[e] = mask_high_above[e / ROWS] | (mask_high_equal[e / ROWS] & mask_low_above[e % ROWS]);
    end
  end

  assign upper_request = eligible & upper_mask;

  rob_find_first #(.WIDTH(ENTRIES)) u_upper (
    .request       (upper_request),
    .payload       (error_class),
    .found         (upper_found),
    .index         (upper_entry),
    .index_payload (upper_error)
  );

  rob_find_first #(.WIDTH(ENTRIES)) u_any (
    .request       (eligible),
    .payload       (error_class),
    .found         (any_found),
    .index         (any_entry),
    .index_payload (any_error)
  );

  assign pick_valid = any_found;
  assign pick_entry = upper_found ? upper_entry : any_entry;
  assign pick_error = upper_found ? upper_error : any_error;

  // Pick decoded in halves
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      high_equal[row] = (HALF_BITS'(row) == pick_entry[ENTRY_BITS-1:HALF_BITS]);
      high_above[row] = (HALF_BITS'(row) > pick_entry[ENTRY_BITS-1:HALF_BITS]);
      low_equal[row]  = (HALF_BITS'(row) == pick_entry[HALF_BITS-1:0]);
      low_above[row]  = (HALF_BITS'(row) > pick_entry[HALF_BITS-1:0]);
    end
  end

  // One-hot pick for the retire
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      next_select[e] = high_equal[e / ROWS] & low_equal[e % ROWS] & pick_valid;
    end
  end

  // The mask is kept predecoded and the pick fully decoded, so that neither
  // the next pick nor the retire of this one waits for a decoder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_high_equal <= ROWS'(1);
      mask_high_above <= {{(ROWS-1){1'b1}}, 1'b0};
      mask_low_above  <= {{(ROWS-1){1'b1}}, 1'b0};
      picked_select   <= '0;
    end else begin
      picked_select <= next_select;
      if (pick_valid) begin
        mask_high_equal <= high_equal;
        mask_high_above <= high_above;
        mask_low_above  <= low_above;
      end
    end
  end

endmodule
