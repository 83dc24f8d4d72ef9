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
  output logic [6:0][126:0] e4_rows,
  output logic [7:0]   e4_hash0,
  output logic [7:0]   e4_hash1
);

  logic         e3_valid;
  logic         e3_clk;
  logic         e4_clk;
  logic [5:0]   e3_table;
  logic [95:0]  e3_key;
  logic         engine_load;
  logic         row_load;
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

  // row bus: a search's key and table, or a hashed row to write
  assign row_load = (e3_valid & hashed) | engine_load;
  assign row_next = e3_valid ? {24'd0, 1'b1, e3_table, e3_key} : engine_row;

  fcam_clock_gate u_e4_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (e4_clk)
  );

  always_ff @(posedge e4_clk) begin
    e4_hash0 <= e3_hash0;
    e4_hash1 <= e3_hash1;
  end

  // key and table, one copy for each pin channel, north 0-1, 2-3, 4-5 and 6, south 7-8, 9-10 and 11-12
  // each copy with its own gate, so a copy and its clock stay beside the two banks it feeds
  // valid and result are read by a row write only, so they keep one copy for each bank row
  logic [1:0][24:0] fields;

  always_ff @(posedge e4_clk) begin
    fields[0] <= row_next[126:102];
    fields[1] <= row_next[126:102];
  end

  for (genvar channel = 0; channel < 7; channel++) begin : g_row
    logic         row_clk;
    logic [101:0] row;

    fcam_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_load),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= row_next[101:0];
    end

    assign e4_rows[channel] = {fields[channel / 4], row};
  end

endmodule
