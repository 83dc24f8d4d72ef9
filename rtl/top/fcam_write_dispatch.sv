module fcam_write_dispatch #(
  parameter int TILES = 6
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
  output logic                    head,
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

  logic                      tail;
  logic [1:0]                count_next;
  logic [TILES-1:0]          accept_tiles;
  logic [TILES-1:0]          released;
  logic [TILES-1:0][1:0]     credits_free;
  logic [TILES-1:0]          credit_none;
  logic [TILES-1:0]          last_ternary;
  logic [TILES-1:0]          last_hashed;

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
  logic bank_present;

  assign bank_present = !(write_addr[11] & write_addr[10] & (write_addr[9] | write_addr[8]));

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

  // credits of a tile as a thermometer code, 2'b11 for two free slots, 2'b01 for one and 2'b00 for none
  // a taken credit then shifts the code down, so the late accept only gates and selects the next state
  for (genvar t = 0; t < TILES; t++) begin : g_credit
    logic [1:0] credits_kept;
    logic       take;
    logic       credit_last;

    assign credits_kept = released[t] ? {credits_free[t][0], 1'b1} : credits_free[t];
    assign take = accept & accept_tiles[t];
    assign credits_full[t] = credits_free[t][1];
    assign credit_last = credits_free[t][0] & !credits_free[t][1] & !released[t];
    assign credit_none[t] = !credits_free[t][0] & !released[t];
    assign last_ternary[t] = credit_last & !tile_hashed[t];
    assign last_hashed[t] = credit_last & tile_hashed[t];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits_free[t] <= 2'b11;
      end else begin
        credits_free[t] <= take ? {1'b0, credits_kept[1]} : credits_kept;
      end
    end
  end

  // write ready
  // every term is formed from registers for each tile the write may name, and the late port fields and the
  // issue decision only select among them in the last gates before the flop
  logic       ready_idle;
  logic [7:0] ready_ternary;
  logic [7:0] ready_hashed;
  logic       ready_taken;
  logic       ready_if_valid;
  logic       ready_if_idle;

  assign ready_idle = accept_enable & !(|credit_none);

  // a write to a tile that is not present takes no credit
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      ready_ternary[t] = ready_idle;
      ready_hashed[t] = ready_idle;
    end
    for (int t = 0; t < TILES; t++) begin
      ready_ternary[t] = ready_idle & !last_ternary[t];
      ready_hashed[t] = ready_idle & !last_hashed[t];
    end
  end

  assign ready_taken = write_op[1] ? (bank_present ? ready_hashed[write_tile] : ready_idle) : ready_ternary[write_tile];
  assign ready_if_idle = ready_idle & !((count == 2'd2) & !issue);
  assign ready_if_valid = write_ready ? ready_taken & !(((count == 2'd1) | (count == 2'd2)) & !issue) : ready_if_idle;

  always_ff @(posedge clk) begin
    if (!early_reset_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= write_valid ? ready_if_valid : ready_if_idle;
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
