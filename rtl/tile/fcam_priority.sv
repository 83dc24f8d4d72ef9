module fcam_priority #(
  parameter int WIDTH = 128,
  parameter int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       request,
  output logic                   any,
  output logic [INDEX_WIDTH-1:0] index
);

  localparam int LEAVES = 1 << INDEX_WIDTH;

  // lowest request wins, a balanced tree of 2:1 selects
  for (genvar level = 0; level <= INDEX_WIDTH; level++) begin : g_level
    localparam int NODES = LEAVES >> level;

    logic [NODES-1:0]       valid;
    logic [INDEX_WIDTH-1:0] position [NODES];

    if (level == 0) begin : g_leaves
      for (genvar leaf = 0; leaf < NODES; leaf++) begin : g_leaf
        if (leaf < WIDTH) begin : g_used
          assign valid[leaf] = request[leaf];
        end else begin : g_pad
          assign valid[leaf] = 1'b0;
        end
        assign position[leaf] = INDEX_WIDTH'(leaf);
      end
    end else begin : g_nodes
      for (genvar node = 0; node < NODES; node++) begin : g_node
        assign valid[node] = g_level[level-1].valid[2*node] | g_level[level-1].valid[2*node+1];
        assign position[node] = g_level[level-1].valid[2*node] ? g_level[level-1].position[2*node] : g_level[level-1].position[2*node+1];
      end
    end
  end

  assign any = g_level[INDEX_WIDTH].valid[0];
  assign index = g_level[INDEX_WIDTH].position[0];

endmodule
