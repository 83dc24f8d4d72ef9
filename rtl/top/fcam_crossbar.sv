module fcam_crossbar #(
  parameter int TILES = 6
) (
  input  logic [3:0][5:0]           port_table,
  input  logic [3:0][95:0]          port_key,
  input  logic [TILES-1:0][3:0]     tile_select,

  output logic [TILES-1:0]          search_valid,
  output logic [TILES-1:0][5:0]     search_table,
  output logic [TILES-1:0][95:0]    search_key
);

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    always_comb begin
      search_valid[t] = |tile_select[t];
      search_table[t] = '0;
      search_key[t] = '0;
      for (int p = 0; p < 4; p++) begin
        search_table[t] = search_table[t] | ({6{tile_select[t][p]}} & port_table[p]);
        search_key[t] = search_key[t] | ({96{tile_select[t][p]}} & port_key[p]);
      end
    end
  end

endmodule
