module ibw_port_first_set #(
  parameter int WIDTH = 64,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  // balanced tree, lower index wins
  logic [INDEX_BITS:0][WIDTH-1:0]                 node_found;
  logic [INDEX_BITS:0][WIDTH-1:0][INDEX_BITS-1:0] node_index;

  always_comb begin
    node_found = '0;
    node_index = '0;
    node_found[0] = bits;
    for (int level = 0; level < INDEX_BITS; level++) begin
      for (int node = 0; node < (WIDTH >> (level + 1)); node++) begin
        node_found[level+1][node] = node_found[level][2*node] | node_found[level][2*node+1];
        if (node_found[level][2*node]) begin
          node_index[level+1][node] = node_index[level][2*node];
        end else begin
          node_index[level+1][node] = node_index[level][2*node+1];
          node_index[level+1][node][level] = 1'b1;
        end
      end
    end
  end

  assign found = node_found[INDEX_BITS][0];
  assign index = node_index[INDEX_BITS][0];

endmodule
