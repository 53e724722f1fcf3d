// ==========================================================================
// rob_find_first.sv : lowest set request with its payload bit, derivative E192
// ==========================================================================

// The request and payload are padded with zeros to the next power of two,
// so that a width such as 192 runs through the same binary tree, of the same
// depth, as the next power of two: the tree halves its width at each level
// and reaches its root only from a power of two (specification, section 17).
module rob_find_first #(
  parameter int WIDTH = 256
) (
  input  logic [WIDTH-1:0]         request,
  input  logic [WIDTH-1:0]         payload,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index,
  output logic                     index_payload
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int PADDED = 1 << LEVELS;

  logic [PADDED-1:0] node_found   [LEVELS+1];
  logic [PADDED-1:0] node_payload [LEVELS+1];
  logic [LEVELS-1:0] node_index   [LEVELS+1][PADDED];

  // Binary tree, the lower half wins at every node
  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      node_found[level]   = '0;
      node_payload[level] = '0;
      for (int n = 0; n < PADDED; n++) begin
        node_index[level][n] = '0;
      end
    end

    node_found[0]   = PADDED'(request);
    node_payload[0] = PADDED'(payload);

    for (int level = 1; level <= LEVELS; level++) begin
      for (int n = 0; n < (PADDED >> level); n++) begin
        node_found[level][n] = node_found[level-1][2*n] | node_found[level-1][2*n+1];
        if (node_found[level-1][2*n]) begin
          node_payload[level][n] = node_payload[level-1][2*n];
          node_index[level][n]   = node_index[level-1][2*n];
        end else begin
          node_payload[level][n]           = node_payload[level-1][2*n+1];
          node_index[level][n]             = node_index[level-1][2*n+1];
          node_index[level][n][level-1]    = 1'b1;
        end
      end
    end
  end

  assign found         = node_found[LEVELS][0];
  assign index         = node_index[LEVELS][0];
  assign index_payload = node_payload[LEVELS][0];

endmodule
