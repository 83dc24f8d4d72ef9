module fcam_ingress #(
  parameter int TILES = 6
) (
  input  logic                     clk,
  input  logic                     early_reset_n,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     accept_enable,
  input  logic                     same_cycle_write_first,

  input  logic                     search_valid,
  output logic                     search_ready,
  input  logic [5:0]               search_table,
  input  logic [95:0]              search_key,

  input  logic [63:0][TILES-1:0]   descriptor_tiles,

  input  logic [1:0]               write_count,
  input  logic                     write_head,
  input  logic                     write_accept,
  input  logic                     write_leave,

  input  logic                     issue,

  output logic                     head_valid,
  output logic [5:0]               head_table,
  output logic [95:0]              head_key,
  output logic [TILES-1:0]         head_mask,
  output logic [1:0]               head_earlier_writes,
  output logic                     head_beside,
  output logic                     head_beside_next,
  output logic                     second_valid,
  output logic [TILES-1:0]         second_mask,
  output logic                     second_first,
  output logic [TILES-1:0]         queued_tiles
);

  logic [1:0]                  count;
  logic                        head;
  logic                        tail;
  logic                        accept;
  logic [1:0]                  count_next;
  logic                        fresh;
  logic                        fresh_entry;
  logic [7:0]                  table_low;
  logic [7:0][TILES-1:0]       candidates;
  logic                        candidate_clk;
  logic [7:0]                  fresh_table_high;
  logic [7:0][TILES-1:0]       fresh_candidates;
  logic [TILES-1:0]            lookup_mask;
  logic                        beside_write;
  logic                        write_tail;
  logic [1:0]                  write_slot_held;
  logic [1:0]                  write_slot_leaving;
  logic [1:0]                  write_slot_arriving;

  logic [1:0][5:0]             entry_table;
  logic [1:0][95:0]            entry_key;
  logic [1:0][TILES-1:0]       entry_mask;
  logic [1:0][1:0]             entry_earlier_slots;
  logic [1:0]                  entry_beside;
  logic [1:0]                  entry_beside_next;

  assign accept = search_valid & search_ready;
  assign tail = head ^ count[0];

  // descriptor lookup in two steps
  // the late port table only picks, by its low bits, the eight descriptors that it can still name. These are
  // registered at acceptance, and the high bits choose among them in the next cycle, when the arbiter needs the mask
  assign table_low = 8'd1 << search_table[2:0];

  always_comb begin
    for (int high = 0; high < 8; high++) begin
      candidates[high] = '0;
      for (int low = 0; low < 8; low++) begin
        candidates[high] = candidates[high] | ({TILES{table_low[low]}} & descriptor_tiles[8 * high + low]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= accept;
    end
  end

  fcam_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    fresh_entry <= tail;
    fresh_table_high <= 8'd1 << search_table[5:3];
    fresh_candidates <= candidates;
  end

  always_comb begin
    lookup_mask = '0;
    for (int high = 0; high < 8; high++) begin
      lookup_mask = lookup_mask | ({TILES{fresh_table_high[high]}} & fresh_candidates[high]);
    end
  end

  // order tags
  // each entry marks the write queue slots whose writes are ordered before it, so a write accepted or issued
  // in this cycle only sets or clears one bit, and the count of earlier writes is the number of marks
  assign beside_write = write_accept & same_cycle_write_first;
  assign write_tail = write_head ^ write_count[0];

  for (genvar w = 0; w < 2; w++) begin : g_write_slot
    assign write_slot_held[w] = (write_count == 2'd2) | ((write_count == 2'd1) & (write_head == 1'(w)));
    assign write_slot_leaving[w] = write_leave & (write_head == 1'(w));
    assign write_slot_arriving[w] = beside_write & (write_tail == 1'(w));
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic             load;
    logic             gated_clk;
    logic             looked_up;
    logic [5:0]       stored_table;
    logic [95:0]      stored_key;
    logic [TILES-1:0] stored_mask;

    assign load = accept & (tail == 1'(e));
    assign looked_up = fresh & (fresh_entry == 1'(e));

    fcam_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_table <= search_table;
      stored_key <= search_key;
    end

    always_ff @(posedge clk) begin
      if (looked_up) begin
        stored_mask <= lookup_mask;
      end
    end

    assign entry_table[e] = stored_table;
    assign entry_key[e] = stored_key;
    assign entry_mask[e] = looked_up ? lookup_mask : stored_mask;

    always_ff @(posedge clk) begin
      for (int w = 0; w < 2; w++) begin
        if (load) begin
          entry_earlier_slots[e][w] <= (write_slot_held[w] & !write_slot_leaving[w]) | write_slot_arriving[w];
        end else begin
          entry_earlier_slots[e][w] <= entry_earlier_slots[e][w] & !write_slot_leaving[w];
        end
      end
    end

    // a search pairs only with the write accepted beside it, which is the first write to leave once none is
    // ordered before the search, so that leave ends the pairing whether or not the search issues with it
    always_ff @(posedge clk) begin
      if (load) begin
        entry_beside[e] <= beside_write;
        entry_beside_next[e] <= write_accept & !same_cycle_write_first;
      end else if (write_leave & (entry_earlier_slots[e] == 2'b00)) begin
        entry_beside_next[e] <= 1'b0;
      end
    end
  end

  // queue state
  // issue comes last from the arbiter, so it only selects between counts formed without it
  logic [1:0] count_stay;
  logic [1:0] count_leave;

  assign count_stay = count + 2'(accept);
  assign count_leave = count_stay - 2'd1;
  assign count_next = issue ? count_leave : count_stay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      head <= 1'b0;
    end else begin
      count <= count_next;
      head <= head ^ issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!early_reset_n) begin
      search_ready <= 1'b0;
    end else begin
      search_ready <= accept_enable & (issue ? (count_leave != 2'd2) : (count_stay != 2'd2));
    end
  end

  // head and second entry
  assign head_valid = count != 2'd0;
  assign head_table = entry_table[head];
  assign head_key = entry_key[head];
  assign head_mask = entry_mask[head];
  assign head_earlier_writes = {&entry_earlier_slots[head], ^entry_earlier_slots[head]};
  assign head_beside = entry_beside[head];
  // gated again so that synthesis drops the pairing logic while a same-cycle write is ordered first
  assign head_beside_next = entry_beside_next[head] & !same_cycle_write_first;
  assign second_valid = count == 2'd2;
  assign second_mask = entry_mask[!head];
  assign second_first = entry_earlier_slots[!head] == 2'b00;

  assign queued_tiles = (head_valid ? head_mask : '0) | (second_valid ? second_mask : '0);

endmodule
