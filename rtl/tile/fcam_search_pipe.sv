module fcam_search_pipe (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         hashed,
  input  logic         search_valid,
  input  logic [5:0]   search_table,
  input  logic [95:0]  search_key,
  input  logic [7:0]   hash0,
  input  logic [7:0]   hash1,
  input  logic         engine_request,
  input  logic [126:0] engine_row,
  output logic         engine_ready,
  output logic [7:0]   e3_hash0,
  output logic [7:0]   e3_hash1,
  output logic         e4_valid,
  output logic [126:0] e4_north_row,
  output logic [126:0] e4_south_row,
  output logic [7:0]   e4_hash0,
  output logic [7:0]   e4_hash1
);

  logic         e3_valid;
  logic         e3_clk;
  logic         e4_clk;
  logic [5:0]   e3_table;
  logic [95:0]  e3_key;
  logic         engine_load;
  logic [126:0] row_next;

  // the write engine takes the row bus only when no search enters E4
  assign engine_load = engine_request & !e3_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
      engine_ready <= 1'b0;
    end else begin
      e3_valid <= search_valid;
      e4_valid <= e3_valid;
      engine_ready <= engine_load;
    end
  end

  // key, table and probe rows for the hashed compare only
  fcam_clock_gate u_e3_gate (
    .clk         (clk),
    .enable      (search_valid & hashed),
    .test_enable (scan_en),
    .gated_clk   (e3_clk)
  );

  always_ff @(posedge e3_clk) begin
    e3_table <= search_table;
    e3_key <= search_key;
    e3_hash0 <= hash0;
    e3_hash1 <= hash1;
  end

  // row bus, one copy for each bank row: a search's key and table, or a hashed row to write
  assign row_next = e3_valid ? {24'd0, 1'b1, e3_table, e3_key} : engine_row;

  fcam_clock_gate u_e4_gate (
    .clk         (clk),
    .enable      ((e3_valid & hashed) | engine_load),
    .test_enable (scan_en),
    .gated_clk   (e4_clk)
  );

  always_ff @(posedge e4_clk) begin
    e4_north_row <= row_next;
    e4_south_row <= row_next;
    e4_hash0 <= e3_hash0;
    e4_hash1 <= e3_hash1;
  end

endmodule
