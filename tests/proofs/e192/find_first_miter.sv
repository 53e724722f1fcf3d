// ==========================================================================
// find_first_miter.sv : find-first of E192 at 192 against B0 at 256
// ==========================================================================

module find_first_miter (
  input logic [191:0] request,
  input logic [191:0] payload
);

  logic       e192_found;
  logic [7:0] e192_index;
  logic       e192_index_payload;
  logic       b0_found;
  logic [7:0] b0_index;
  logic       b0_index_payload;

  rob_find_first #(
    .WIDTH (192)
  ) u_e192 (
    .request       (request),
    .payload       (payload),
    .found         (e192_found),
    .index         (e192_index),
    .index_payload (e192_index_payload)
  );

  // B0's inputs for entries 192 to 255 are idle
  rob_find_first_b0 #(
    .WIDTH (256)
  ) u_b0 (
    .request       ({64'd0, request}),
    .payload       ({64'd0, payload}),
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
