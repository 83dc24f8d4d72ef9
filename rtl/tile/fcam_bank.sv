module fcam_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         hashed,
  input  logic         search_valid,
  input  logic [7:0]   ternary_address,
  input  logic [7:0]   hashed_address,
  input  logic         engine_ce,
  input  logic         engine_we,
  input  logic [7:0]   engine_address,
  input  logic         capture_enable,
  input  logic [127:0] capture_select,
  input  logic [127:0] capture_row,
  input  logic         capture_bit,
  input  logic [5:0]   compare_table,
  input  logic [95:0]  compare_key,
  output logic [127:0] read_data,
  output logic [126:0] held_row,
  output logic         hit,
  output logic [23:0]  result
);

  logic         ce;
  logic         we;
  logic [7:0]   search_address;
  logic [7:0]   row_address;
  logic         capture_clk;
  logic [127:0] capture_next;
  logic [127:0] capture;

  assign search_address = hashed ? hashed_address : ternary_address;

  // address register, searches first
  always_ff @(posedge clk) begin
    if (reset) begin
      ce <= 1'b0;
      we <= 1'b0;
    end else begin
      ce <= search_valid | engine_ce;
      we <= !search_valid & engine_we;
    end
  end

  always_ff @(posedge clk) begin
    row_address <= search_valid ? search_address : engine_address;
  end

  fcam_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (row_address),
    .wdata (capture),
    .rdata (read_data)
  );

  // row capture, also the write data
  fcam_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_comb begin
    for (int position = 0; position < 128; position++) begin
      capture_next[position] = capture_select[position] ? (capture_row[position] | capture_bit) : read_data[position];
    end
  end

  always_ff @(posedge capture_clk) begin
    capture <= capture_next;
  end

  assign held_row = capture[126:0];

  // hashed compare
  assign hit = read_data[102] & (read_data[101:96] == compare_table) & (read_data[95:0] == compare_key);
  assign result = read_data[126:103];

endmodule
