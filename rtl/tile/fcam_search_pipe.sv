module fcam_search_pipe (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        hashed,
  input  logic        search_valid,
  input  logic [5:0]  search_table,
  input  logic [95:0] search_key,
  input  logic [7:0]  hash0,
  input  logic [7:0]  hash1,
  output logic [7:0]  e3_hash0,
  output logic [7:0]  e3_hash1,
  output logic        e4_valid,
  output logic [5:0]  e4_table,
  output logic [95:0] e4_key,
  output logic [7:0]  e4_hash0,
  output logic [7:0]  e4_hash1
);

  logic        e3_valid;
  logic        e3_clk;
  logic        e4_clk;
  logic [5:0]  e3_table;
  logic [95:0] e3_key;

  always_ff @(posedge clk) begin
    if (reset) begin
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
    end else begin
      e3_valid <= search_valid;
      e4_valid <= e3_valid;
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

  fcam_clock_gate u_e4_gate (
    .clk         (clk),
    .enable      (e3_valid & hashed),
    .test_enable (scan_en),
    .gated_clk   (e4_clk)
  );

  always_ff @(posedge e4_clk) begin
    e4_table <= e3_table;
    e4_key <= e3_key;
    e4_hash0 <= e3_hash0;
    e4_hash1 <= e3_hash1;
  end

endmodule
