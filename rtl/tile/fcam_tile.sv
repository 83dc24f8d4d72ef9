module fcam_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         search_valid,
  input  logic [5:0]   search_table,
  input  logic [95:0]  search_key,
  input  logic         write_valid,
  input  logic [2:0]   write_op,
  input  logic [11:0]  write_addr,
  input  logic [5:0]   write_table,
  input  logic [95:0]  write_key,
  input  logic [95:0]  write_mask,
  input  logic [63:0]  write_data,
  output logic         write_release,
  output logic         result_valid,
  output logic         result_hit,
  output logic [11:0]  result_index,
  output logic [63:0]  result_data,
  output logic         readback_valid,
  output logic [262:0] readback_data,
  input  logic         cfg_hashed,
  // verilator lint_off UNUSEDSIGNAL
  // read-first, test mode and scan data are not used inside the A0 tile
  input  logic         cfg_read_first,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic         init_done,
  input  logic         scan_en,
  output logic [3:0]   scan_out
);

  logic        reset_bypass;
  logic        reset_search;
  logic        reset_north;
  logic        reset_south;
  logic        reset_match;
  logic        reset_result;
  logic        reset_engine;
  logic        hashed;
  logic        t0_search_valid;
  logic [5:0]  t0_search_table;
  logic [95:0] t0_search_key;
  logic        t0_write_valid;
  logic [2:0]  t0_write_op;
  logic [11:0] t0_write_address;
  logic [5:0]  t0_write_table;
  logic [95:0] t0_write_key;
  logic [95:0] t0_write_mask;
  logic [63:0] t0_write_data;

  assign scan_out = 4'd0;

  // T0
  fcam_tile_input u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .search_valid     (search_valid),
    .search_table     (search_table),
    .search_key       (search_key),
    .write_valid      (write_valid),
    .write_op         (write_op),
    .write_addr       (write_addr),
    .write_table      (write_table),
    .write_key        (write_key),
    .write_mask       (write_mask),
    .write_data       (write_data),
    .cfg_hashed       (cfg_hashed),
    .reset_bypass     (reset_bypass),
    .reset_search     (reset_search),
    .reset_north      (reset_north),
    .reset_south      (reset_south),
    .reset_match      (reset_match),
    .reset_result     (reset_result),
    .reset_engine     (reset_engine),
    .hashed           (hashed),
    .t0_search_valid  (t0_search_valid),
    .t0_search_table  (t0_search_table),
    .t0_search_key    (t0_search_key),
    .t0_write_valid   (t0_write_valid),
    .t0_write_op      (t0_write_op),
    .t0_write_address (t0_write_address),
    .t0_write_table   (t0_write_table),
    .t0_write_key     (t0_write_key),
    .t0_write_mask    (t0_write_mask),
    .t0_write_data    (t0_write_data)
  );

  logic [7:0] hash0;
  logic [7:0] hash1;

  fcam_hash u_hash (
    .key      (t0_search_key),
    .table_id (t0_search_table),
    .hash0    (hash0),
    .hash1    (hash1)
  );

  // held writes
  logic [1:0]       retire;
  logic [1:0]       slot_pending;
  logic             newest_slot;
  logic [1:0]       slot_set;
  logic [1:0][11:0] slot_address;
  logic [1:0][5:0]  slot_table;
  logic [1:0][95:0] slot_key;
  logic [1:0][95:0] slot_mask;
  logic [1:0][63:0] slot_data;
  logic             readback_hit;
  logic             readback_slot;
  logic [1:0]       e3_term_valid;
  logic [1:0]       e3_term_outcome;

  fcam_bypass u_bypass (
    .clk             (clk),
    .reset           (reset_bypass),
    .scan_en         (scan_en),
    .hashed          (hashed),
    .search_valid    (t0_search_valid),
    .search_table    (t0_search_table),
    .search_key      (t0_search_key),
    .write_valid     (t0_write_valid),
    .write_op        (t0_write_op),
    .write_address   (t0_write_address),
    .write_table     (t0_write_table),
    .write_key       (t0_write_key),
    .write_mask      (t0_write_mask),
    .write_data      (t0_write_data),
    .retire          (retire),
    .slot_pending    (slot_pending),
    .newest_slot     (newest_slot),
    .slot_set        (slot_set),
    .slot_address    (slot_address),
    .slot_table      (slot_table),
    .slot_key        (slot_key),
    .slot_mask       (slot_mask),
    .slot_data       (slot_data),
    .readback_hit    (readback_hit),
    .readback_slot   (readback_slot),
    .e3_term_valid   (e3_term_valid),
    .e3_term_outcome (e3_term_outcome),
    .write_release   (write_release)
  );

  // search stages for the hashed compare, and the row bus
  logic         bus_request;
  logic [126:0] bus_row;
  logic         bus_ready;
  logic [7:0]   e3_hash0;
  logic [7:0]   e3_hash1;
  logic         e4_valid;
  logic [6:0][126:0] e4_rows;
  logic [7:0]   e4_hash0;
  logic [7:0]   e4_hash1;

  fcam_search_pipe u_search_pipe (
    .clk            (clk),
    .reset          (reset_search),
    .scan_en        (scan_en),
    .hashed         (hashed),
    .search_valid   (t0_search_valid),
    .search_table   (t0_search_table),
    .search_key     (t0_search_key),
    .hash0          (hash0),
    .hash1          (hash1),
    .engine_request (bus_request),
    .engine_row     (bus_row),
    .engine_ready   (bus_ready),
    .e3_hash0       (e3_hash0),
    .e3_hash1       (e3_hash1),
    .e4_valid       (e4_valid),
    .e4_rows        (e4_rows),
    .e4_hash0       (e4_hash0),
    .e4_hash1       (e4_hash1)
  );

  // thirteen banks, 0 to 6 in the north row and 7 to 12 in the south row, each row west to east
  logic [12:0]        bank_ce;
  logic               bank_we;
  logic [7:0]         bank_address;
  logic [12:0]        capture_enable;
  logic               capture_pass_next;
  logic               capture_clear_next;
  logic [6:0]         capture_entry;
  logic [12:0]        capture_bit;
  logic [12:0][127:0] match_terms;
  logic [12:0]        bank_hit;
  logic [12:0][23:0]  bank_result;

  // each facing pair shares a row bus copy, north 0 to 3 (bank 6 alone) and south 4 to 6
  for (genvar bank = 0; bank < 13; bank++) begin : g_bank
    localparam int CHANNEL = (bank < 7) ? bank / 2 : (bank + 1) / 2;

    logic [7:0] ternary_address;
    logic [7:0] probe_address;

    if (bank < 12) begin : g_key_slice
      assign ternary_address = t0_search_key[8*bank +: 8];
    end else begin : g_table
      assign ternary_address = {2'b00, t0_search_table};
    end

    assign probe_address = (bank < 7) ? e3_hash0 : e3_hash1;

    fcam_bank u_bank (
      .clk             (clk),
      .reset           ((bank < 7) ? reset_north : reset_south),
      .scan_en         (scan_en),
      .hashed          (hashed),
      .search_valid    (t0_search_valid),
      .ternary_address (ternary_address),
      .probe_address   (probe_address),
      .engine_ce       (bank_ce[bank]),
      .engine_we       (bank_we),
      .engine_address  (bank_address),
      .capture_enable  (capture_enable[bank]),
      .capture_pass_next  (capture_pass_next),
      .capture_clear_next (capture_clear_next),
      .capture_entry   (capture_entry),
      .capture_bit     (capture_bit[bank]),
      .row_bus         (e4_rows[CHANNEL]),
      .match_term      (match_terms[bank]),
      .hit             (bank_hit[bank]),
      .result          (bank_result[bank])
    );
  end

  // E5
  logic [127:0]      row_and;
  logic              e5_valid;
  logic [127:0]      match;
  logic [7:0]        first_group;
  logic [6:0]        pair_hit;
  logic [6:0]        pair_upper;
  logic [6:0][23:0]  pair_result;
  logic [1:0]        slot_hit;
  logic [7:0]        e5_hash0;
  logic [7:0]        e5_hash1;

  fcam_match u_match (
    .clk          (clk),
    .reset        (reset_match),
    .scan_en      (scan_en),
    .hashed       (hashed),
    .e4_valid     (e4_valid),
    .terms        (match_terms),
    .bank_hit     (bank_hit),
    .bank_result  (bank_result),
    .e3_term_valid   (e3_term_valid),
    .e3_term_outcome (e3_term_outcome),
    .slot_address (slot_address),
    .e3_hash0     (e3_hash0),
    .e3_hash1     (e3_hash1),
    .e4_hash0     (e4_hash0),
    .e4_hash1     (e4_hash1),
    .row_and      (row_and),
    .e5_valid     (e5_valid),
    .match        (match),
    .first_group  (first_group),
    .pair_hit     (pair_hit),
    .pair_upper   (pair_upper),
    .pair_result  (pair_result),
    .slot_hit     (slot_hit),
    .e5_hash0     (e5_hash0),
    .e5_hash1     (e5_hash1)
  );

  // E6 and E7
  logic        result_ce;
  logic        result_we;
  logic [6:0]  result_address;
  logic [63:0] result_wdata;
  logic        result_busy;
  logic [63:0] result_rdata;

  fcam_result u_result (
    .clk            (clk),
    .reset          (reset_result),
    .hashed         (hashed),
    .e5_valid       (e5_valid),
    .match          (match),
    .first_group    (first_group),
    .pair_hit       (pair_hit),
    .pair_upper     (pair_upper),
    .pair_result    (pair_result),
    .slot_hit       (slot_hit),
    .e5_hash0       (e5_hash0),
    .e5_hash1       (e5_hash1),
    .slot_address   (slot_address),
    .slot_data      (slot_data),
    .engine_ce      (result_ce),
    .engine_we      (result_we),
    .engine_address (result_address),
    .engine_wdata   (result_wdata),
    .result_busy    (result_busy),
    .result_rdata   (result_rdata),
    .result_valid   (result_valid),
    .result_hit     (result_hit),
    .result_index   (result_index),
    .result_data    (result_data)
  );

  // row updates, clearing sweep and read-back
  fcam_write_engine u_write_engine (
    .clk             (clk),
    .reset           (reset_engine),
    .scan_en         (scan_en),
    .hashed          (hashed),
    .search_valid    (t0_search_valid),
    .result_busy     (result_busy),
    .command_valid   (t0_write_valid),
    .command_op      (t0_write_op),
    .command_address (t0_write_address),
    .slot_pending    (slot_pending),
    .newest_slot     (newest_slot),
    .slot_set        (slot_set),
    .slot_address    (slot_address),
    .slot_table      (slot_table),
    .slot_key        (slot_key),
    .slot_mask       (slot_mask),
    .slot_data       (slot_data),
    .readback_hit    (readback_hit),
    .readback_slot   (readback_slot),
    .retire          (retire),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_address    (bank_address),
    .capture_enable  (capture_enable),
    .capture_pass_next  (capture_pass_next),
    .capture_clear_next (capture_clear_next),
    .capture_entry   (capture_entry),
    .capture_bit     (capture_bit),
    .bus_request     (bus_request),
    .bus_row         (bus_row),
    .bus_ready       (bus_ready),
    .read_row        (row_and),
    .result_ce       (result_ce),
    .result_we       (result_we),
    .result_address  (result_address),
    .result_wdata    (result_wdata),
    .result_rdata    (result_rdata),
    .init_done       (init_done),
    .readback_valid  (readback_valid),
    .readback_data   (readback_data)
  );

endmodule
