module ah_first_free
  import hitbuf_pkg::*;
(
  input  logic [TAGS-1:0]         free,
  output logic                    found,
  output logic [$clog2(TAGS)-1:0] index
);

  localparam int INDEX_W = $clog2(TAGS);

  // binary tree in heap order: node k has children 2k and 2k+1, and leaf i
  // is node TAGS+i, so the lowest free index wins in log2(TAGS) mux levels
  logic               node_found [1:2*TAGS-1];
  logic [INDEX_W-1:0] node_index [1:2*TAGS-1];

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      node_found[TAGS + i] = free[i];
      node_index[TAGS + i] = INDEX_W'(i);
    end
    for (int k = TAGS - 1; k >= 1; k--) begin
      node_found[k] = node_found[2 * k] | node_found[2 * k + 1];
      if (node_found[2 * k]) begin
        node_index[k] = node_index[2 * k];
      end else begin
        node_index[k] = node_index[2 * k + 1];
      end
    end
  end

  assign found = node_found[1];
  assign index = node_index[1];

endmodule
