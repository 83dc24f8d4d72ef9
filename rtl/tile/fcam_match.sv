module fcam_match (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              hashed,
  input  logic              e4_valid,
  input  logic [12:0][127:0] terms,
  input  logic [12:0]       bank_hit,
  input  logic [12:0][23:0] bank_result,
  input  logic [1:0]        e3_term_valid,
  input  logic [1:0]        e3_term_outcome,
  input  logic [1:0][11:0]  slot_address,
  input  logic [7:0]        e3_hash0,
  input  logic [7:0]        e3_hash1,
  input  logic [7:0]        e4_hash0,
  input  logic [7:0]        e4_hash1,
  output logic [127:0]      row_and,
  output logic              e5_valid,
  output logic [127:0]      match,
  output logic [7:0]        first_group,
  output logic [6:0]        pair_hit,
  output logic [6:0]        pair_upper,
  output logic [6:0][23:0]  pair_result,
  output logic [1:0]        slot_hit,
  output logic [7:0]        e5_hash0,
  output logic [7:0]        e5_hash1
);

  logic [1:0]   term_valid;
  logic [1:0]   term_outcome;
  logic [1:0]   probe_hit;
  logic [1:0]   probe_hit_next;
  logic [127:0] override_mask;
  logic [127:0] override_value;
  logic [127:0] match_next;
  logic [1:0][127:0] entry_select;
  logic [1:0][12:0] bank_select;
  logic [12:0]  override_next;
  logic [12:0]  override_value_next;
  logic [12:0]  bank_override;
  logic [12:0]  bank_override_value;
  logic [12:0]  hits;
  logic [7:0]   groups_next;
  logic [7:0]   first_next;
  logic [1:0]   slot_hit_next;
  logic         ternary_clk;
  logic         hashed_clk;

  // E4 terms, the hashed probe row is compared a stage early
  for (genvar slot = 0; slot < 2; slot++) begin : g_probe
    logic [7:0] probe;

    assign probe = (slot_address[slot][11:8] < 4'd7) ? e3_hash0 : e3_hash1;
    assign probe_hit_next[slot] = e3_term_valid[slot] & (probe == slot_address[slot][7:0]);
  end

  // hashed override for each bank where the probe row is the slot's row, registered beside its pair
  for (genvar slot = 0; slot < 2; slot++) begin : g_bank
    assign bank_select[slot] = {13{probe_hit_next[slot]}} & (13'd1 << slot_address[slot][11:8]);
  end

  assign override_next = bank_select[0] | bank_select[1];
  assign override_value_next = ({13{e3_term_outcome[0]}} & bank_select[0]) | ({13{e3_term_outcome[1]}} & bank_select[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= 2'b00;
      probe_hit <= 2'b00;
      bank_override <= 13'd0;
    end else begin
      term_valid <= e3_term_valid;
      probe_hit <= probe_hit_next;
      bank_override <= override_next;
    end
  end

  always_ff @(posedge clk) begin
    term_outcome <= e3_term_outcome;
    bank_override_value <= override_value_next;
  end

  // AND of the thirteen rows in floorplan order, first across each pin channel (north 0-1, 2-3 and 4-5,
  // south 7-8, 9-10 and 11-12), then west to east along each bank row to the centre channel
  // kept, so synthesis builds the AND in this order
  (* keep *) logic [2:0][127:0] north_pair;
  (* keep *) logic [2:0][127:0] south_pair;
  (* keep *) logic [2:0][127:0] north_chain;
  (* keep *) logic [2:0][127:0] south_chain;
  (* keep *) logic [127:0]      north_row;

  for (genvar pair = 0; pair < 3; pair++) begin : g_pair
    assign north_pair[pair] = terms[2*pair] & terms[2*pair+1];
    assign south_pair[pair] = terms[7+2*pair] & terms[8+2*pair];
  end

  assign north_chain[0] = north_pair[0];
  assign south_chain[0] = south_pair[0];

  for (genvar pair = 1; pair < 3; pair++) begin : g_chain
    assign north_chain[pair] = north_chain[pair-1] & north_pair[pair];
    assign south_chain[pair] = south_chain[pair-1] & south_pair[pair];
  end

  assign north_row = north_chain[2] & terms[6];
  assign row_and = north_row & south_chain[2];

  // ternary override, the terms have distinct entries
  // the entry decode is registered from the held address, which stays put while a search compares against it
  logic [1:0][7:0]  entry_group;
  logic [1:0][15:0] entry_member;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      entry_group[slot] <= 8'd1 << slot_address[slot][6:4];
      entry_member[slot] <= 16'd1 << slot_address[slot][3:0];
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    for (genvar group = 0; group < 8; group++) begin : g_group
      assign entry_select[slot][16*group +: 16] = entry_member[slot] & {16{entry_group[slot][group]}};
    end
  end

  assign override_mask = ({128{term_valid[0]}} & entry_select[0]) | ({128{term_valid[1]}} & entry_select[1]);
  assign override_value = ({128{term_valid[0] & term_outcome[0]}} & entry_select[0]) | ({128{term_valid[1] & term_outcome[1]}} & entry_select[1]);
  assign match_next = (row_and & ~override_mask) | override_value;

  // the lowest group of sixteen entries with a match, one-hot, so the encoder at E5 starts from the group
  for (genvar group = 0; group < 8; group++) begin : g_group
    assign groups_next[group] = |match_next[16*group +: 16];
  end

  assign first_next = groups_next & ~(groups_next - 8'd1);

  assign hits = (bank_hit & ~bank_override) | bank_override_value;

  assign slot_hit_next[0] = term_outcome[0] & (hashed ? probe_hit[0] : term_valid[0]);
  assign slot_hit_next[1] = term_outcome[1] & (hashed ? probe_hit[1] : term_valid[1]);

  // E5
  always_ff @(posedge clk) begin
    if (reset) begin
      e5_valid <= 1'b0;
      slot_hit <= 2'b00;
    end else begin
      e5_valid <= e4_valid;
      slot_hit <= slot_hit_next;
    end
  end

  fcam_clock_gate u_ternary_gate (
    .clk         (clk),
    .enable      (e4_valid & !hashed),
    .test_enable (scan_en),
    .gated_clk   (ternary_clk)
  );

  always_ff @(posedge ternary_clk) begin
    match <= match_next;
    first_group <= first_next;
  end

  // hashed: the lowest hit of each pin channel and its result, registered in the channel
  // channels west to east, north 0-1, 2-3, 4-5 and 6, then south 7-8, 9-10 and 11-12
  for (genvar channel = 0; channel < 7; channel++) begin : g_channel
    localparam int WEST = (channel < 4) ? 2 * channel : 2 * channel - 1;

    logic        pair_clk;
    logic        hit_next;
    logic        upper_next;
    logic [23:0] result_next;
    logic        hit;
    logic        upper;
    logic [23:0] result;

    if (channel == 3) begin : g_single
      assign hit_next = hits[WEST];
      assign upper_next = 1'b0;
      assign result_next = bank_result[WEST];
    end else begin : g_two
      assign hit_next = hits[WEST] | hits[WEST+1];
      assign upper_next = !hits[WEST];
      assign result_next = hits[WEST] ? bank_result[WEST] : bank_result[WEST+1];
    end

    fcam_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (e4_valid & hashed),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      hit <= hit_next;
      upper <= upper_next;
      result <= result_next;
    end

    assign pair_hit[channel] = hit;
    assign pair_upper[channel] = upper;
    assign pair_result[channel] = result;
  end

  fcam_clock_gate u_hashed_gate (
    .clk         (clk),
    .enable      (e4_valid & hashed),
    .test_enable (scan_en),
    .gated_clk   (hashed_clk)
  );

  always_ff @(posedge hashed_clk) begin
    e5_hash0 <= e4_hash0;
    e5_hash1 <= e4_hash1;
  end

endmodule
