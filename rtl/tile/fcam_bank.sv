module fcam_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         hashed,
  input  logic         search_valid,
  input  logic [7:0]   ternary_address,
  input  logic [7:0]   probe_address,
  input  logic         engine_ce,
  input  logic         engine_we,
  input  logic [7:0]   engine_address,
  input  logic         capture_enable,
  input  logic         capture_pass_next,
  input  logic         capture_clear_next,
  input  logic [6:0]   capture_entry,
  input  logic         capture_bit,
  input  logic [126:0] row_bus,
  output logic [127:0] match_term,
  output logic         hit,
  output logic [23:0]  result
);

  logic         search_hashed;
  logic         ce;
  logic         we;
  logic [3:0]   read_valid;
  logic         probe_read;
  logic [7:0]   row_address;
  logic [7:0]   address;
  logic [127:0] read_data;
  logic         capture_clk;
  logic         capture_pass;
  logic         capture_clear;
  logic [6:0]   entry;
  logic         entry_bit;
  logic [127:0] entry_select;
  logic [127:0] entry_row;
  logic [127:0] capture_next;
  logic [127:0] capture;

  // own copy of the mode, a cycle behind the tile's, so the flag stays local
  // a mode change is followed by the clearing sweep, and no search reaches the bank before it ends
  always_ff @(posedge clk) begin
    if (reset) begin
      search_hashed <= 1'b0;
    end else begin
      search_hashed <= hashed;
    end
  end

  // address register, searches first
  always_ff @(posedge clk) begin
    if (reset) begin
      ce <= 1'b0;
      we <= 1'b0;
      probe_read <= 1'b0;
      read_valid <= 4'd0;
    end else begin
      ce <= search_valid | engine_ce;
      we <= !search_valid & engine_we;
      probe_read <= search_valid & search_hashed;
      read_valid <= {4{ce & !we}};
    end
  end

  always_ff @(posedge clk) begin
    row_address <= search_valid ? ternary_address : engine_address;
  end

  // a hashed probe takes its row from the hash register at E3, so the hash is not on the path into this register
  assign address = probe_read ? probe_address : row_address;

  fcam_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (address),
    .wdata (capture),
    .rdata (read_data)
  );

  // the row joins the AND only when it was read, so a read of one bank alone passes its row to the centre
  // one read flag for each 32 bits, to keep the fan-out at the macro pins small
  for (genvar part = 0; part < 4; part++) begin : g_term
    assign match_term[32*part +: 32] = read_data[32*part +: 32] | {32{!read_valid[part]}};
  end

  // row capture, also the write data: the row read with the entry's new bit, a hashed row, or zeros
  fcam_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // each bank holds its own copy of the entry number and of its new bit, so only these cross the tile
  // the engine fixes the entry and the row counter two cycles or more before that row lands here
  always_ff @(posedge clk) begin
    entry <= capture_entry;
    entry_bit <= capture_bit;
  end

  // own copies of the engine's pass and clear selects, taken from their next values
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_pass <= 1'b0;
      capture_clear <= 1'b1;
    end else begin
      capture_pass <= capture_pass_next;
      capture_clear <= capture_clear_next;
    end
  end

  assign entry_select = 128'd1 << entry;
  assign entry_row = (read_data & ~entry_select) | ({128{entry_bit}} & entry_select);
  assign capture_next = capture_pass ? entry_row : {1'b0, row_bus & {127{!capture_clear}}};

  always_ff @(posedge capture_clk) begin
    capture <= capture_next;
  end

  // hashed compare
  assign hit = read_data[102] & (read_data[101:96] == row_bus[101:96]) & (read_data[95:0] == row_bus[95:0]);
  assign result = read_data[126:103];

endmodule
