module fcam_bypass (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             hashed,
  input  logic             search_valid,
  input  logic [5:0]       search_table,
  input  logic [95:0]      search_key,
  input  logic             write_valid,
  input  logic [2:0]       write_op,
  input  logic [11:0]      write_address,
  input  logic [5:0]       write_table,
  input  logic [95:0]      write_key,
  input  logic [95:0]      write_mask,
  input  logic [63:0]      write_data,
  input  logic [1:0]       retire,
  output logic [1:0]       slot_pending,
  output logic             newest_slot,
  output logic [1:0]       slot_set,
  output logic [1:0][11:0] slot_address,
  output logic [1:0][5:0]  slot_table,
  output logic [1:0][95:0] slot_key,
  output logic [1:0][95:0] slot_mask,
  output logic [1:0][63:0] slot_data,
  output logic             readback_hit,
  output logic             readback_slot,
  output logic [1:0]       e3_term_valid,
  output logic [1:0]       e3_term_outcome,
  output logic             write_release
);

  logic        update;
  logic        entry_set;
  logic [5:0]  entry_table;
  logic [95:0] entry_key;
  logic [95:0] entry_mask;
  logic [63:0] entry_data;
  logic [1:0]  slot_retiring;
  logic [1:0]  slot_free;
  logic [1:0]  load;
  logic [1:0]  retire_done;
  logic [1:0]  slot_clk;
  logic [1:0][1:0] retire_count;

  // a clear is held as all zeros, a hashed set compares every key bit
  assign update = write_valid & !write_op[2];
  assign entry_set = !write_op[0];
  assign entry_table = write_table & {6{entry_set}};
  assign entry_key = write_key & {96{entry_set}};
  assign entry_mask = (write_mask | {96{write_op[1]}}) & {96{entry_set}};
  assign entry_data = {write_data[63:24] & {40{entry_set & !write_op[1]}}, write_data[23:0] & {24{entry_set}}};

  // slot allocation
  assign slot_free = ~(slot_pending | slot_retiring);
  assign load[0] = update & slot_free[0];
  assign load[1] = update & slot_free[1] & !slot_free[0];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    fcam_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (load[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    logic        held_set;
    logic [11:0] held_address;
    logic [5:0]  held_table;
    logic [95:0] held_key;
    logic [95:0] held_mask;
    logic [63:0] held_data;

    always_ff @(posedge slot_clk[slot]) begin
      held_set <= entry_set;
      held_address <= write_address;
      held_table <= entry_table;
      held_key <= entry_key;
      held_mask <= entry_mask;
      held_data <= entry_data;
    end

    assign slot_set[slot] = held_set;
    assign slot_address[slot] = held_address;
    assign slot_table[slot] = held_table;
    assign slot_key[slot] = held_key;
    assign slot_mask[slot] = held_mask;
    assign slot_data[slot] = held_data;

    assign retire_done[slot] = slot_retiring[slot] & (retire_count[slot] == 2'd0);

    // the slot frees when the last search that compared against it leaves E6
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_pending[slot] <= 1'b0;
        slot_retiring[slot] <= 1'b0;
        retire_count[slot] <= 2'd0;
      end else if (load[slot]) begin
        slot_pending[slot] <= 1'b1;
      end else if (retire[slot]) begin
        slot_pending[slot] <= 1'b0;
        slot_retiring[slot] <= 1'b1;
        retire_count[slot] <= 2'd3;
      end else if (retire_done[slot]) begin
        slot_retiring[slot] <= 1'b0;
      end else if (slot_retiring[slot]) begin
        retire_count[slot] <= retire_count[slot] - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      newest_slot <= 1'b0;
      write_release <= 1'b0;
    end else begin
      if (|load) begin
        newest_slot <= load[1];
      end
      write_release <= |retire_done;
    end
  end

  // compare at T0, byte by byte, with the bytes joined at E3
  function automatic logic [12:0] match_parts(
    input logic        set,
    input logic [5:0]  stored_table,
    input logic [95:0] stored_key,
    input logic [95:0] stored_mask,
    input logic [5:0]  table_id,
    input logic [95:0] key
  );
    logic [95:0] differ;

    differ = (key ^ stored_key) & stored_mask;
    match_parts[12] = set & (stored_table == table_id);
    for (int slice = 0; slice < 12; slice++) begin
      match_parts[slice] = differ[8*slice +: 8] == 8'd0;
    end
  endfunction

  function automatic logic same_target(input logic [11:0] first, input logic [11:0] second, input logic whole);
    return (first[6:0] == second[6:0]) & (!whole | (first[11:7] == second[11:7]));
  endfunction

  logic        same_cycle_valid;
  logic [12:0] same_cycle_parts;
  logic        slots_same_target;
  logic [1:0]  write_same_target;
  logic [1:0][12:0] slot_parts;
  logic [1:0]  older_shadowed;
  logic [1:0]  held_term;
  logic [1:0]  same_cycle_term;
  logic [1:0]  term_valid;
  logic [1:0][12:0] term_parts;
  logic [1:0][12:0] e3_term_parts;
  logic [1:0]  readback_hits;

  // its own gate ahead of the age priority, so the read-first stepping can gate the same-cycle term alone
  assign same_cycle_valid = search_valid & write_valid & !write_op[2];
  assign same_cycle_parts = match_parts(entry_set, entry_table, entry_key, entry_mask, search_table, search_key);
  assign slots_same_target = same_target(slot_address[0], slot_address[1], hashed);

  // newest term wins: same cycle, then the newer slot, then the older
  for (genvar slot = 0; slot < 2; slot++) begin : g_term
    assign write_same_target[slot] = same_target(write_address, slot_address[slot], hashed);
    assign slot_parts[slot] = match_parts(slot_set[slot], slot_table[slot], slot_key[slot], slot_mask[slot], search_table, search_key);
    assign older_shadowed[slot] = slot_pending[1-slot] & (newest_slot == 1'(1-slot)) & slots_same_target;
    assign held_term[slot] = slot_pending[slot] & !(same_cycle_valid & write_same_target[slot]) & !older_shadowed[slot];
    assign same_cycle_term[slot] = same_cycle_valid & load[slot];
    assign term_valid[slot] = search_valid & (same_cycle_term[slot] | held_term[slot]);
    assign term_parts[slot] = same_cycle_term[slot] ? same_cycle_parts : slot_parts[slot];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      e3_term_valid <= 2'b00;
    end else begin
      e3_term_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    e3_term_parts <= term_parts;
  end

  assign e3_term_outcome[0] = &e3_term_parts[0];
  assign e3_term_outcome[1] = &e3_term_parts[1];

  // read-back answered from the newest held write to its address
  assign readback_hits = slot_pending & write_same_target;
  assign readback_hit = |readback_hits;
  assign readback_slot = (&readback_hits) ? newest_slot : readback_hits[1];

endmodule
