// ==========================================================================
// find_first_256_miter.sv : find-first of E192 and B0, both at 256
// ==========================================================================

module find_first_256_miter (
  input logic [255:0] request,
  input logic [255:0] payload
);

  logic       e192_found;
  logic [7:0] e192_index;
  logic       e192_index_payload;
  logic       b0_found;
  logic [7:0] b0_index;
  logic       b0_index_payload;

  rob_find_first #(
    .WIDTH (256)
  ) u_e192 (
    .request       (request),
    .payload       (payload),
    .found         (e192_found),
    .index         (e192_index),
    .index_payload (e192_index_payload)
  );

  rob_find_first_b0 #(
    .WIDTH (256)
  ) u_b0 (
    .request       (request),
    .payload       (payload),
    .found         (b0_found),
    .index         (b0_index),
    .index_payload (b0_index_payload)
  );

  always_comb begin
    assert (e192_found == b0_found);
    assert (e192_index == b0_index);
    assert (e192_index_payload == b0_index_payload);
  end

endmodule
