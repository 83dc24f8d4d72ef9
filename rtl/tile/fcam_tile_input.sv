module fcam_tile_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        search_valid,
  input  logic [5:0]  search_table,
  input  logic [95:0] search_key,
  input  logic        write_valid,
  input  logic [2:0]  write_op,
  input  logic [11:0] write_addr,
  input  logic [5:0]  write_table,
  input  logic [95:0] write_key,
  input  logic [95:0] write_mask,
  input  logic [63:0] write_data,
  input  logic        cfg_hashed,
  output logic        reset_bypass,
  output logic        reset_search,
  output logic        reset_north,
  output logic        reset_south,
  output logic        reset_match,
  output logic        reset_result,
  output logic        reset_engine,
  output logic        hashed,
  output logic        t0_search_valid,
  output logic [5:0]  t0_search_table,
  output logic [95:0] t0_search_key,
  output logic        t0_write_valid,
  output logic [2:0]  t0_write_op,
  output logic [11:0] t0_write_address,
  output logic [5:0]  t0_write_table,
  output logic [95:0] t0_write_key,
  output logic [95:0] t0_write_mask,
  output logic [63:0] t0_write_data
);

  logic reset;

  // one reset register for each unit, to keep its fan-out local
  always_ff @(posedge clk) begin
    reset <= !rst_n;
    reset_bypass <= !rst_n;
    reset_search <= !rst_n;
    reset_north <= !rst_n;
    reset_south <= !rst_n;
    reset_match <= !rst_n;
    reset_result <= !rst_n;
    reset_engine <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hashed <= 1'b0;
      t0_search_valid <= 1'b0;
      t0_write_valid <= 1'b0;
    end else begin
      hashed <= cfg_hashed;
      t0_search_valid <= search_valid;
      t0_write_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    t0_search_table <= search_table;
    t0_search_key <= search_key;
    t0_write_op <= write_op;
    t0_write_address <= write_addr;
    t0_write_table <= write_table;
    t0_write_key <= write_key;
    t0_write_mask <= write_mask;
    t0_write_data <= write_data;
  end

endmodule
