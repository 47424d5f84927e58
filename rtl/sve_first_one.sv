// ============================================================================
// sve_first_one.sv : lowest set bit of a vector, as a tree
// ============================================================================

module sve_first_one #(
  parameter int WIDTH      = 8,
  parameter int INDEX_BITS = 3
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  localparam int LEAVES = 1 << INDEX_BITS;

  // Each level halves the node count; a node keeps the lower child when that
  // child holds a set bit, so the depth is INDEX_BITS two-input steps.
  for (genvar level = 0; level <= INDEX_BITS; level++) begin : g_level
    localparam int NODES = LEAVES >> level;

    logic [NODES-1:0]      node_found;
    logic [INDEX_BITS-1:0] node_index [NODES];

    if (level == 0) begin : g_leaf
      always_comb begin
        node_found = '0;
        node_found[WIDTH-1:0] = bits;
        for (int node = 0; node < NODES; node++)
          node_index[node] = '0;
      end
    end else begin : g_node
      always_comb begin
        for (int node = 0; node < NODES; node++) begin
          node_found[node] = g_level[level-1].node_found[2*node] | g_level[level-1].node_found[2*node+1];
          if (g_level[level-1].node_found[2*node])
            node_index[node] = g_level[level-1].node_index[2*node];
          else
            node_index[node] = g_level[level-1].node_index[2*node+1] | INDEX_BITS'(1 << (level - 1));
        end
      end
    end
  end

  assign found = g_level[INDEX_BITS].node_found[0];
  assign index = g_level[INDEX_BITS].node_index[0];

endmodule
