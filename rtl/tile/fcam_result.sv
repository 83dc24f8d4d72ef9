module fcam_result (
  input  logic              clk,
  input  logic              reset,
  input  logic              hashed,
  input  logic              e5_valid,
  input  logic [127:0]      match,
  input  logic [7:0]        first_group,
  input  logic [6:0]        pair_hit,
  input  logic [6:0]        pair_upper,
  input  logic [6:0][23:0]  pair_result,
  input  logic [1:0]        slot_hit,
  input  logic [7:0]        e5_hash0,
  input  logic [7:0]        e5_hash1,
  input  logic [1:0][11:0]  slot_address,
  input  logic [1:0][63:0]  slot_data,
  input  logic              engine_ce,
  input  logic              engine_we,
  input  logic [6:0]        engine_address,
  input  logic [63:0]       engine_wdata,
  output logic              result_busy,
  output logic [63:0]       result_rdata,
  output logic              result_valid,
  output logic              result_hit,
  output logic [11:0]       result_index,
  output logic [63:0]       result_data
);

  logic        entry_any;
  logic [6:0]  entry;
  logic        bank_any;
  logic [3:0]  bank;
  logic        ce;
  logic        we;
  logic [6:0]  address;
  logic        e6_valid;
  logic        e6_hit;
  logic [11:0] e6_index;
  logic [23:0] e6_result;
  logic [1:0]  e6_slot_hit;
  logic [1:0]  slot_select;
  logic [23:0] bank_result;
  logic [63:0] data;

  // lowest entry: the lowest group with a match, one-hot from E5, then the lowest entry within each group
  logic [2:0]      group;
  logic [7:0]      member_any;
  logic [7:0][3:0] member;

  for (genvar index = 0; index < 8; index++) begin : g_member
    fcam_priority #(
      .WIDTH (16)
    ) u_member_priority (
      .request (match[16*index +: 16]),
      .any     (member_any[index]),
      .index   (member[index])
    );
  end

  logic [3:0] first_member;

  always_comb begin
    group = 3'd0;
    first_member = 4'd0;
    for (int index = 0; index < 8; index++) begin
      group |= {3{first_group[index]}} & 3'(index);
      first_member |= {4{first_group[index]}} & member[index];
    end
  end

  assign entry_any = |member_any;
  assign entry = {group, first_member};

  // lowest bank, carried west to east along each bank row from the pin channels, north row first
  // kept, so synthesis builds the chain in this order
  (* keep *) logic [3:0]       north_hit;
  (* keep *) logic [3:0][3:0]  north_bank;
  (* keep *) logic [3:0][23:0] north_result;
  (* keep *) logic [2:0]       south_hit;
  (* keep *) logic [2:0][3:0]  south_bank;
  (* keep *) logic [2:0][23:0] south_result;

  assign north_hit[0] = pair_hit[0];
  assign north_bank[0] = {3'd0, pair_upper[0]};
  assign north_result[0] = pair_result[0];

  for (genvar channel = 1; channel < 4; channel++) begin : g_north
    assign north_hit[channel] = north_hit[channel-1] | pair_hit[channel];
    assign north_bank[channel] = north_hit[channel-1] ? north_bank[channel-1] : 4'(2 * channel) + {3'd0, pair_upper[channel]};
    assign north_result[channel] = north_hit[channel-1] ? north_result[channel-1] : pair_result[channel];
  end

  assign south_hit[0] = pair_hit[4];
  assign south_bank[0] = 4'd7 + {3'd0, pair_upper[4]};
  assign south_result[0] = pair_result[4];

  for (genvar channel = 1; channel < 3; channel++) begin : g_south
    assign south_hit[channel] = south_hit[channel-1] | pair_hit[4+channel];
    assign south_bank[channel] = south_hit[channel-1] ? south_bank[channel-1] : 4'(7 + 2 * channel) + {3'd0, pair_upper[4+channel]};
    assign south_result[channel] = south_hit[channel-1] ? south_result[channel-1] : pair_result[4+channel];
  end

  // the rows meet at the east end
  assign bank_any = north_hit[3] | south_hit[2];
  assign bank = north_hit[3] ? north_bank[3] : south_bank[2];
  assign bank_result = north_hit[3] ? north_result[3] : south_result[2];

  // result SRAM, a ternary search at E5 comes first
  assign result_busy = e5_valid & !hashed;
  assign ce = result_busy | engine_ce;
  assign we = !result_busy & engine_we;
  assign address = result_busy ? entry : engine_address;

  fcam_sram_128x64 u_sram (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (address),
    .wdata (engine_wdata),
    .rdata (result_rdata)
  );

  // E6
  always_ff @(posedge clk) begin
    if (reset) begin
      e6_valid <= 1'b0;
      e6_hit <= 1'b0;
      e6_slot_hit <= 2'b00;
    end else begin
      e6_valid <= e5_valid;
      e6_hit <= e5_valid & (hashed ? bank_any : entry_any);
      e6_slot_hit <= slot_hit;
    end
  end

  always_ff @(posedge clk) begin
    e6_index <= hashed ? {bank, (bank < 4'd7) ? e5_hash0 : e5_hash1} : {5'd0, entry};
    e6_result <= bank_result;
  end

  // held write data replaces the read result
  for (genvar slot = 0; slot < 2; slot++) begin : g_select
    assign slot_select[slot] = e6_slot_hit[slot] & (e6_index[6:0] == slot_address[slot][6:0]) & (!hashed | (e6_index[11:7] == slot_address[slot][11:7]));
  end

  always_comb begin
    if (slot_select[0]) begin
      data = slot_data[0];
    end else if (slot_select[1]) begin
      data = slot_data[1];
    end else if (hashed) begin
      data = {40'd0, e6_result};
    end else begin
      data = result_rdata;
    end
  end

  // E7
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_hit <= 1'b0;
    end else begin
      result_valid <= e6_valid;
      result_hit <= e6_hit;
    end
  end

  always_ff @(posedge clk) begin
    result_index <= e6_index & {12{e6_hit}};
    result_data <= data & {64{e6_hit}};
  end

endmodule
