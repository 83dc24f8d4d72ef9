module fcam_readback_chain #(
  parameter int TILES = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [TILES-1:0]         tile_readback_valid,
  input  logic [TILES-1:0][262:0]  tile_readback_data,
  output logic                     chain_valid,
  output logic [262:0]             chain_data
);

  localparam int COLUMNS = (TILES + 1) / 2;

  // column 0 is the read-back result register itself
  logic         stage_valid [1:COLUMNS-1];
  logic [262:0] stage_data [1:COLUMNS-1];

  for (genvar c = COLUMNS - 1; c >= 1; c--) begin : g_column
    localparam int NORTH = 2 * c;
    localparam int SOUTH = 2 * c + 1;

    logic         south_valid;
    logic [262:0] south_data;
    logic         east_valid;
    logic [262:0] east_data;
    logic         load;
    logic         gated_clk;
    logic [262:0] stored_data;
    logic         take_north;
    logic         take_south;
    logic         take_east;

    if (SOUTH < TILES) begin : g_south
      assign south_valid = tile_readback_valid[SOUTH];
      assign south_data = tile_readback_data[SOUTH];
    end else begin : g_empty
      assign south_valid = 1'b0;
      assign south_data = '0;
    end

    if (c + 1 < COLUMNS) begin : g_east
      assign east_valid = stage_valid[c + 1];
      assign east_data = stage_data[c + 1];
    end else begin : g_end
      assign east_valid = 1'b0;
      assign east_data = '0;
    end

    assign load = tile_readback_valid[NORTH] | south_valid | east_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[c] <= 1'b0;
      end else begin
        stage_valid[c] <= load;
      end
    end

    fcam_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    assign take_north = tile_readback_valid[NORTH];
    assign take_south = south_valid & !take_north;
    assign take_east = east_valid & !take_north & !south_valid;

    always_ff @(posedge gated_clk) begin
      stored_data <= ({263{take_north}} & tile_readback_data[NORTH])
                   | ({263{take_south}} & south_data)
                   | ({263{take_east}} & east_data);
    end

    assign stage_data[c] = stored_data;
  end

  assign chain_valid = stage_valid[1];
  assign chain_data = stage_data[1];

endmodule
