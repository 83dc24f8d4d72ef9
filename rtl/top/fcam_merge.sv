module fcam_merge #(
  parameter int TILES = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [3:0]                issue_valid,
  input  logic [TILES-1:0][3:0]     tile_select,

  input  logic [TILES-1:0]          tile_result_valid,
  input  logic [TILES-1:0]          tile_result_hit,
  input  logic [TILES-1:0][11:0]    tile_result_index,
  input  logic [TILES-1:0][63:0]    tile_result_data,

  output logic [3:0]                merged_valid,
  output logic [3:0]                merged_hit,
  output logic [3:0][14:0]          merged_index,
  output logic [3:0][63:0]          merged_data
);

  localparam int COLUMNS = (TILES + 1) / 2;
  localparam int WEST_TILES = 2 * ((COLUMNS + 1) / 2);

  // valid from E1 and owners from the column repeaters (E1b), both up to E9
  localparam int VALID_STAGES = 9;
  localparam int OWNER_STAGES = 6;

  logic [VALID_STAGES-1:0][3:0]             valid_stage;
  logic [TILES-1:0][1:0]                    issue_owner;
  logic [OWNER_STAGES-1:0][TILES-1:0][1:0]  owner_stage;

  // searches and tile owners beside the tile pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[VALID_STAGES-2:0], issue_valid};
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_owner
    assign issue_owner[t][0] = tile_select[t][1] | tile_select[t][3];
    assign issue_owner[t][1] = tile_select[t][2] | tile_select[t][3];
  end

  always_ff @(posedge clk) begin
    owner_stage <= {owner_stage[OWNER_STAGES-2:0], issue_owner};
  end

  // column registers, each tile's result with the port that owns it
  logic [TILES-1:0][3:0]   tile_port_hit;
  logic [TILES-1:0][11:0]  tile_index;
  logic [TILES-1:0][63:0]  tile_data;

  for (genvar t = 0; t < TILES; t++) begin : g_column_register
    logic       hit;
    logic [1:0] owner;

    assign hit = tile_result_valid[t] & tile_result_hit[t];
    assign owner = owner_stage[OWNER_STAGES-1][t];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_port_hit[t] <= '0;
      end else begin
        for (int p = 0; p < 4; p++) begin
          tile_port_hit[t][p] <= hit & (owner == 2'(p));
        end
      end
    end

    always_ff @(posedge clk) begin
      tile_index[t] <= tile_result_index[t];
      tile_data[t] <= tile_result_data[t];
    end
  end

  // lowest tile of each half at the spine repeater
  logic [3:0]        west_hit;
  logic [3:0][14:0]  west_index;
  logic [3:0][63:0]  west_data;
  logic [3:0]        east_hit;
  logic [3:0][14:0]  east_index;
  logic [3:0][63:0]  east_data;
  logic [3:0]        west_hit_next;
  logic [3:0][14:0]  west_index_next;
  logic [3:0][63:0]  west_data_next;
  logic [3:0]        east_hit_next;
  logic [3:0][14:0]  east_index_next;
  logic [3:0][63:0]  east_data_next;
  logic [TILES-1:0][3:0] first_hit;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic west_found;
      logic east_found;
      west_found = 1'b0;
      east_found = 1'b0;
      for (int t = 0; t < TILES; t++) begin
        if (t < WEST_TILES) begin
          first_hit[t][p] = tile_port_hit[t][p] & !west_found;
          west_found = west_found | tile_port_hit[t][p];
        end else begin
          first_hit[t][p] = tile_port_hit[t][p] & !east_found;
          east_found = east_found | tile_port_hit[t][p];
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      west_hit_next[p] = 1'b0;
      west_index_next[p] = 15'd0;
      west_data_next[p] = 64'd0;
      east_hit_next[p] = 1'b0;
      east_index_next[p] = 15'd0;
      east_data_next[p] = 64'd0;
      for (int t = 0; t < TILES; t++) begin
        if (t < WEST_TILES) begin
          west_hit_next[p] = west_hit_next[p] | first_hit[t][p];
          west_index_next[p] = west_index_next[p] | ({15{first_hit[t][p]}} & {3'(t), tile_index[t]});
          west_data_next[p] = west_data_next[p] | ({64{first_hit[t][p]}} & tile_data[t]);
        end else begin
          east_hit_next[p] = east_hit_next[p] | first_hit[t][p];
          east_index_next[p] = east_index_next[p] | ({15{first_hit[t][p]}} & {3'(t), tile_index[t]});
          east_data_next[p] = east_data_next[p] | ({64{first_hit[t][p]}} & tile_data[t]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_hit <= '0;
      east_hit <= '0;
    end else begin
      west_hit <= west_hit_next;
      east_hit <= east_hit_next;
    end
  end

  always_ff @(posedge clk) begin
    west_index <= west_index_next;
    west_data <= west_data_next;
    east_index <= east_index_next;
    east_data <= east_data_next;
  end

  // west before east, both halves read zero without a hit
  for (genvar p = 0; p < 4; p++) begin : g_result
    assign merged_valid[p] = valid_stage[VALID_STAGES-1][p];
    assign merged_hit[p] = west_hit[p] | east_hit[p];
    assign merged_index[p] = west_index[p] | ({15{!west_hit[p]}} & east_index[p]);
    assign merged_data[p] = west_data[p] | ({64{!west_hit[p]}} & east_data[p]);
  end

endmodule
