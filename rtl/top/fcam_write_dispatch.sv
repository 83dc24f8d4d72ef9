module fcam_write_dispatch #(
  parameter int TILES = 8
) (
  input  logic                    clk,
  input  logic                    early_reset_n,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    accept_enable,

  input  logic                    write_valid,
  output logic                    write_ready,
  input  logic [1:0]              write_op,
  input  logic [2:0]              write_tile,
  input  logic [11:0]             write_addr,
  input  logic [5:0]              write_table,
  input  logic [95:0]             write_key,
  input  logic [95:0]             write_mask,
  input  logic [63:0]             write_data,

  input  logic [TILES-1:0]        tile_hashed,
  input  logic [TILES-1:0]        tile_release,

  output logic [1:0]              count,
  output logic                    accept,
  output logic [TILES-1:0]        head_tiles,
  output logic [TILES-1:0]        second_tiles,
  input  logic                    issue,

  output logic [TILES-1:0]        queued_tiles,
  output logic [TILES-1:0]        credits_full,

  input  logic                    readback_request,
  input  logic [2:0]              readback_tile,
  input  logic [11:0]             readback_address,
  output logic                    readback_issue,

  output logic [TILES-1:0]        command_valid,
  output logic [2:0]              command_op,
  output logic [11:0]             command_addr,
  output logic [5:0]              command_table,
  output logic [95:0]             command_key,
  output logic [95:0]             command_mask,
  output logic [63:0]             command_data
);

  localparam logic [2:0] OP_READBACK = 3'd4;

  logic                      head;
  logic                      tail;
  logic [1:0]                count_next;
  logic [TILES-1:0]          accept_tiles;
  logic [TILES-1:0]          released;
  logic [TILES-1:0][1:0]     credits;
  logic [TILES-1:0][1:0]     credits_next;
  logic [TILES-1:0]          credit_last;
  logic [TILES-1:0]          credit_none;
  logic                      takes_last_credit;
  logic                      queue_full_next;

  logic [1:0][1:0]           entry_op;
  logic [1:0][2:0]           entry_tile;
  logic [1:0][11:0]          entry_addr;
  logic [1:0][5:0]           entry_table;
  logic [1:0][95:0]          entry_key;
  logic [1:0][95:0]          entry_mask;
  logic [1:0][63:0]          entry_data;
  logic [1:0][TILES-1:0]     entry_tiles;

  assign accept = write_valid & write_ready;
  assign tail = head ^ count[0];

  // writes that can have no effect take no credit and are dropped at issue
  // the credits take the decision per tile from the registered modes, so the late port fields pass only a
  // tile decode and a few gates on their way to them
  logic tile_present;
  logic tile_mode;
  logic bank_present;
  logic discard;

  always_comb begin
    tile_present = 1'b0;
    tile_mode = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      if (write_tile == 3'(t)) begin
        tile_present = 1'b1;
        tile_mode = tile_hashed[t];
      end
    end
  end

  assign bank_present = !(write_addr[11] & write_addr[10] & (write_addr[9] | write_addr[8]));
  assign discard = !tile_present | (write_op[1] ^ tile_mode) | (write_op[1] & !bank_present);

  for (genvar t = 0; t < TILES; t++) begin : g_accept_tiles
    logic mode_match;

    assign mode_match = write_op[1] ? (tile_hashed[t] & bank_present) : !tile_hashed[t];
    assign accept_tiles[t] = (write_tile == 3'(t)) & mode_match;
  end

  // write queue
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic             load;
    logic             gated_clk;
    logic [1:0]       stored_op;
    logic [2:0]       stored_tile;
    logic [11:0]      stored_addr;
    logic [5:0]       stored_table;
    logic [95:0]      stored_key;
    logic [95:0]      stored_mask;
    logic [63:0]      stored_data;
    logic [TILES-1:0] stored_tiles;

    assign load = accept & (tail == 1'(e));

    fcam_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_op <= write_op;
      stored_tile <= write_tile;
      stored_addr <= write_addr;
      stored_table <= write_table;
      stored_key <= write_key;
      stored_mask <= write_mask;
      stored_data <= write_data;
      stored_tiles <= accept_tiles;
    end

    assign entry_op[e] = stored_op;
    assign entry_tile[e] = stored_tile;
    assign entry_addr[e] = stored_addr;
    assign entry_table[e] = stored_table;
    assign entry_key[e] = stored_key;
    assign entry_mask[e] = stored_mask;
    assign entry_data[e] = stored_data;
    assign entry_tiles[e] = stored_tiles;
  end

  assign count_next = count + 2'(accept) - 2'(issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      head <= 1'b0;
    end else begin
      count <= count_next;
      head <= head ^ issue;
    end
  end

  assign head_tiles = entry_tiles[head];
  assign second_tiles = entry_tiles[!head];

  for (genvar t = 0; t < TILES; t++) begin : g_queued
    assign queued_tiles[t] = ((count != 2'd0) & (entry_tile[head] == 3'(t)))
                           | ((count == 2'd2) & (entry_tile[!head] == 3'(t)));
  end

  // bypass slot credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= '0;
    end else begin
      released <= tile_release;
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_credit
    logic [1:0] credits_kept;
    logic [1:0] credits_taken;

    assign credits_kept = credits[t] + 2'(released[t]);
    assign credits_taken = credits_kept - 2'd1;
    assign credits_next[t] = (accept & accept_tiles[t]) ? credits_taken : credits_kept;
    assign credits_full[t] = credits[t] == 2'd2;
    assign credit_last[t] = (credits[t] == 2'd1) & !released[t];
    assign credit_none[t] = (credits[t] == 2'd0) & !released[t];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[t] <= 2'd2;
      end else begin
        credits[t] <= credits_next[t];
      end
    end
  end

  // the write port inputs reach the ready flop through few gates, since they arrive late
  always_comb begin
    takes_last_credit = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      if (write_tile == 3'(t)) begin
        takes_last_credit = credit_last[t];
      end
    end
  end

  assign queue_full_next = ((count == 2'd2) & !issue) | ((count == 2'd1) & !issue & accept);

  always_ff @(posedge clk) begin
    if (!early_reset_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= accept_enable
                   & !queue_full_next
                   & !(|credit_none)
                   & !(accept & !discard & takes_last_credit);
    end
  end

  // issue register, write or read-back command
  assign readback_issue = readback_request & (count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        command_valid[t] <= (issue & entry_tiles[head][t]) | (readback_issue & (readback_tile == 3'(t)));
      end
    end
  end

  always_ff @(posedge clk) begin
    command_op <= readback_issue ? OP_READBACK : {1'b0, entry_op[head]};
    command_addr <= readback_issue ? readback_address : entry_addr[head];
    command_table <= entry_table[head];
    command_key <= entry_key[head];
    command_mask <= entry_mask[head];
    command_data <= entry_data[head];
  end

endmodule
