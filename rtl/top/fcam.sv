// the tile count is chosen at build time: FCAM_TILES = 8 builds the eight-tile derivative fcam8,
// and without it the engine has the released six tiles
`ifndef FCAM_TILES
`define FCAM_TILES 6
`endif

module fcam #(
  parameter int TILES = `FCAM_TILES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        search0_valid,
  output logic        search0_ready,
  input  logic [5:0]  search0_table,
  input  logic [95:0] search0_key,
  input  logic        search1_valid,
  output logic        search1_ready,
  input  logic [5:0]  search1_table,
  input  logic [95:0] search1_key,
  input  logic        search2_valid,
  output logic        search2_ready,
  input  logic [5:0]  search2_table,
  input  logic [95:0] search2_key,
  input  logic        search3_valid,
  output logic        search3_ready,
  input  logic [5:0]  search3_table,
  input  logic [95:0] search3_key,

  input  logic        write_valid,
  output logic        write_ready,
  input  logic [1:0]  write_op,
  input  logic [2:0]  write_tile,
  input  logic [11:0] write_addr,
  input  logic [5:0]  write_table,
  input  logic [95:0] write_key,
  input  logic [95:0] write_mask,
  input  logic [63:0] write_data,

  output logic        result0_valid,
  output logic        result0_hit,
  output logic [14:0] result0_index,
  output logic [63:0] result0_data,
  output logic        result1_valid,
  output logic        result1_hit,
  output logic [14:0] result1_index,
  output logic [63:0] result1_data,
  output logic        result2_valid,
  output logic        result2_hit,
  output logic [14:0] result2_index,
  output logic [63:0] result2_data,
  output logic        result3_valid,
  output logic        result3_hit,
  output logic [14:0] result3_index,
  output logic [63:0] result3_data,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // ordering controls
  logic read_first;
  logic same_cycle_write_first;

  assign same_cycle_write_first = !read_first;

  // resets
  logic core_early_reset_n;
  logic core_reset_n;
  logic bridge_early_reset_n;
  logic bridge_reset_n;
  logic apb_early_reset_n;
  logic apb_reset_n;

  fcam_reset_sync u_core_reset (
    .clk           (clk),
    .test_mode     (test_mode),
    .reset_in_n    (rst_n),
    .early_reset_n (core_early_reset_n),
    .reset_n       (core_reset_n)
  );

  fcam_reset_sync u_bridge_reset (
    .clk           (clk),
    .test_mode     (test_mode),
    .reset_in_n    (presetn),
    .early_reset_n (bridge_early_reset_n),
    .reset_n       (bridge_reset_n)
  );

  fcam_reset_sync u_apb_reset (
    .clk           (pclk),
    .test_mode     (test_mode),
    .reset_in_n    (presetn),
    .early_reset_n (apb_early_reset_n),
    .reset_n       (apb_reset_n)
  );

  // register access
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;

  fcam_apb_bridge u_apb_bridge (
    .pclk               (pclk),
    .pclk_early_reset_n (apb_early_reset_n),
    .pclk_reset_n       (apb_reset_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .clk                (clk),
    .clk_early_reset_n  (bridge_early_reset_n),
    .clk_reset_n        (bridge_reset_n),
    .core_early_reset_n (core_early_reset_n),
    .core_reset_n       (core_reset_n),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .access_error       (access_error)
  );

  logic [63:0][TILES-1:0]    descriptor_tiles;
  logic [TILES-1:0]          tile_hashed;
  logic [TILES-1:0]          tile_init_done;
  logic [TILES-1:0]          queued_search_tiles;
  logic [TILES-1:0]          queued_write_tiles;
  logic [TILES-1:0]          credits_full;
  logic [TILES-1:0]          search_in_flight;
  logic                      accept_enable;
  logic                      readback_request;
  logic [2:0]                readback_tile;
  logic [11:0]               readback_address;
  logic                      readback_issue;
  logic [TILES-1:0]          tile_readback_valid;
  logic [TILES-1:0][262:0]   tile_readback_data;
  logic                      chain_readback_valid;
  logic [262:0]              chain_readback_data;

  fcam_regs #(
    .TILES (TILES)
  ) u_regs (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .access_valid          (access_valid),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_wdata          (access_wdata),
    .access_done           (access_done),
    .access_rdata          (access_rdata),
    .access_error          (access_error),
    .descriptor_tiles      (descriptor_tiles),
    .tile_hashed           (tile_hashed),
    .read_first            (read_first),
    .init_done             (tile_init_done),
    .queued_search_tiles   (queued_search_tiles),
    .queued_write_tiles    (queued_write_tiles),
    .credits_full          (credits_full),
    .search_in_flight      (search_in_flight),
    .accept_enable         (accept_enable),
    .readback_request      (readback_request),
    .readback_tile         (readback_tile),
    .readback_address      (readback_address),
    .readback_issue        (readback_issue),
    .column_readback_valid (tile_readback_valid[1:0]),
    .column_readback_data  (tile_readback_data[1:0]),
    .chain_readback_valid  (chain_readback_valid),
    .chain_readback_data   (chain_readback_data)
  );

  fcam_readback_chain #(
    .TILES (TILES)
  ) u_readback_chain (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .tile_readback_valid (tile_readback_valid),
    .tile_readback_data  (tile_readback_data),
    .chain_valid         (chain_readback_valid),
    .chain_data          (chain_readback_data)
  );

  // write port
  logic [1:0]          write_count;
  logic                write_head;
  logic                write_accept;
  logic [TILES-1:0]    write_head_tiles;
  logic [TILES-1:0]    write_second_tiles;
  logic                write_issue;
  logic [TILES-1:0]    tile_release;
  logic [TILES-1:0]    command_valid;
  logic [2:0]          command_op;
  logic [11:0]         command_addr;
  logic [5:0]          command_table;
  logic [95:0]         command_key;
  logic [95:0]         command_mask;
  logic [63:0]         command_data;

  fcam_write_dispatch #(
    .TILES (TILES)
  ) u_write_dispatch (
    .clk              (clk),
    .early_reset_n    (core_early_reset_n),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .accept_enable    (accept_enable),
    .write_valid      (write_valid),
    .write_ready      (write_ready),
    .write_op         (write_op),
    .write_tile       (write_tile),
    .write_addr       (write_addr),
    .write_table      (write_table),
    .write_key        (write_key),
    .write_mask       (write_mask),
    .write_data       (write_data),
    .tile_hashed      (tile_hashed),
    .tile_release     (tile_release),
    .count            (write_count),
    .head             (write_head),
    .accept           (write_accept),
    .head_tiles       (write_head_tiles),
    .second_tiles     (write_second_tiles),
    .issue            (write_issue),
    .queued_tiles     (queued_write_tiles),
    .credits_full     (credits_full),
    .readback_request (readback_request),
    .readback_tile    (readback_tile),
    .readback_address (readback_address),
    .readback_issue   (readback_issue),
    .command_valid    (command_valid),
    .command_op       (command_op),
    .command_addr     (command_addr),
    .command_table    (command_table),
    .command_key      (command_key),
    .command_mask     (command_mask),
    .command_data     (command_data)
  );

  // search ports
  logic [3:0]               port_valid;
  logic [3:0]               port_ready;
  logic [3:0][5:0]          port_table;
  logic [3:0][95:0]         port_key;
  logic [3:0]               head_valid;
  logic [3:0][5:0]          head_table;
  logic [3:0][95:0]         head_key;
  logic [3:0][TILES-1:0]    head_mask;
  logic [3:0][1:0]          head_earlier_writes;
  logic [3:0]               head_beside;
  logic [3:0]               head_beside_next;
  logic [3:0]               second_valid;
  logic [3:0][TILES-1:0]    second_mask;
  logic [3:0]               second_first;
  logic [3:0][TILES-1:0]    port_queued_tiles;
  logic [3:0]               search_issue;

  assign port_valid = {search3_valid, search2_valid, search1_valid, search0_valid};
  assign port_table = {search3_table, search2_table, search1_table, search0_table};
  assign port_key = {search3_key, search2_key, search1_key, search0_key};
  assign search0_ready = port_ready[0];
  assign search1_ready = port_ready[1];
  assign search2_ready = port_ready[2];
  assign search3_ready = port_ready[3];

  for (genvar p = 0; p < 4; p++) begin : g_ingress
    fcam_ingress #(
      .TILES (TILES)
    ) u_ingress (
      .clk                    (clk),
      .early_reset_n          (core_early_reset_n),
      .rst_n                  (core_reset_n),
      .scan_en                (scan_en),
      .accept_enable          (accept_enable),
      .same_cycle_write_first (same_cycle_write_first),
      .search_valid           (port_valid[p]),
      .search_ready           (port_ready[p]),
      .search_table           (port_table[p]),
      .search_key             (port_key[p]),
      .descriptor_tiles       (descriptor_tiles),
      .write_count            (write_count),
      .write_head             (write_head),
      .write_accept           (write_accept),
      .write_leave            (write_issue),
      .issue                  (search_issue[p]),
      .head_valid             (head_valid[p]),
      .head_table             (head_table[p]),
      .head_key               (head_key[p]),
      .head_mask              (head_mask[p]),
      .head_earlier_writes    (head_earlier_writes[p]),
      .head_beside            (head_beside[p]),
      .head_beside_next       (head_beside_next[p]),
      .second_valid           (second_valid[p]),
      .second_mask            (second_mask[p]),
      .second_first           (second_first[p]),
      .queued_tiles           (port_queued_tiles[p])
    );
  end

  assign queued_search_tiles = port_queued_tiles[0] | port_queued_tiles[1] | port_queued_tiles[2] | port_queued_tiles[3];

  // arbitration and issue register
  logic [3:0]               issue_valid;
  logic [3:0][5:0]          issue_table;
  logic [3:0][95:0]         issue_key;
  logic [TILES-1:0][3:0]    issue_tile_select;

  fcam_arbiter #(
    .TILES (TILES)
  ) u_arbiter (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .head_valid          (head_valid),
    .head_table          (head_table),
    .head_key            (head_key),
    .head_mask           (head_mask),
    .head_earlier_writes (head_earlier_writes),
    .head_beside         (head_beside),
    .head_beside_next    (head_beside_next),
    .second_valid        (second_valid),
    .second_mask         (second_mask),
    .second_first        (second_first),
    .search_issue        (search_issue),
    .write_count         (write_count),
    .write_head_tiles    (write_head_tiles),
    .write_second_tiles  (write_second_tiles),
    .write_issue         (write_issue),
    .issue_valid         (issue_valid),
    .issue_table         (issue_table),
    .issue_key           (issue_key),
    .issue_tile_select   (issue_tile_select),
    .search_in_flight    (search_in_flight)
  );

  // spine repeaters, one copy of the issue register at each column
  localparam int COLUMNS = (TILES + 1) / 2;
  localparam int REPEATER_DATA = 4 * 6 + 4 * 96 + 3 + 12 + 6 + 96 + 96 + 64;

  logic [TILES-1:0][3:0]     spine_tile_select;
  logic [TILES-1:0]          tile_search_valid;
  logic [TILES-1:0][5:0]     tile_search_table;
  logic [TILES-1:0][95:0]    tile_search_key;
  logic [TILES-1:0]          spine_command_valid;
  logic [COLUMNS-1:0][2:0]   spine_command_op;
  logic [COLUMNS-1:0][11:0]  spine_command_addr;
  logic [COLUMNS-1:0][5:0]   spine_command_table;
  logic [COLUMNS-1:0][95:0]  spine_command_key;
  logic [COLUMNS-1:0][95:0]  spine_command_mask;
  logic [COLUMNS-1:0][63:0]  spine_command_data;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int FIRST = 2 * c;
    localparam int COUNT = (2 * c + 1 < TILES) ? 2 : 1;

    logic [3:0][5:0]  spine_table;
    logic [3:0][95:0] spine_key;

    fcam_spine_repeater #(
      .CONTROL_WIDTH (5 * COUNT),
      .DATA_WIDTH    (REPEATER_DATA)
    ) u_spine_repeater (
      .clk         (clk),
      .rst_n       (core_reset_n),
      .control_in  ({issue_tile_select[FIRST +: COUNT], command_valid[FIRST +: COUNT]}),
      .data_in     ({issue_table, issue_key, command_op, command_addr,
                     command_table, command_key, command_mask, command_data}),
      .control_out ({spine_tile_select[FIRST +: COUNT], spine_command_valid[FIRST +: COUNT]}),
      .data_out    ({spine_table, spine_key, spine_command_op[c], spine_command_addr[c],
                     spine_command_table[c], spine_command_key[c], spine_command_mask[c], spine_command_data[c]})
    );

    fcam_crossbar #(
      .TILES (COUNT)
    ) u_crossbar (
      .port_table   (spine_table),
      .port_key     (spine_key),
      .tile_select  (spine_tile_select[FIRST +: COUNT]),
      .search_valid (tile_search_valid[FIRST +: COUNT]),
      .search_table (tile_search_table[FIRST +: COUNT]),
      .search_key   (tile_search_key[FIRST +: COUNT])
    );
  end

  // tiles
  logic [TILES-1:0]          tile_result_valid;
  logic [TILES-1:0]          tile_result_hit;
  logic [TILES-1:0][11:0]    tile_result_index;
  logic [TILES-1:0][63:0]    tile_result_data;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [3:0] tile_scan_in;
    logic [3:0] tile_scan_out;

    // the flow places the top's own flops of chain t between the tile and scan_out[t]
    assign tile_scan_in = {tile_scan_out[2:0], scan_in[t]};
    assign scan_out[t] = tile_scan_out[3];

    fcam_tile u_tile (
      .clk            (clk),
      .rst_n          (core_reset_n),
      .search_valid   (tile_search_valid[t]),
      .search_table   (tile_search_table[t]),
      .search_key     (tile_search_key[t]),
      .write_valid    (spine_command_valid[t]),
      .write_op       (spine_command_op[t / 2]),
      .write_addr     (spine_command_addr[t / 2]),
      .write_table    (spine_command_table[t / 2]),
      .write_key      (spine_command_key[t / 2]),
      .write_mask     (spine_command_mask[t / 2]),
      .write_data     (spine_command_data[t / 2]),
      .write_release  (tile_release[t]),
      .result_valid   (tile_result_valid[t]),
      .result_hit     (tile_result_hit[t]),
      .result_index   (tile_result_index[t]),
      .result_data    (tile_result_data[t]),
      .readback_valid (tile_readback_valid[t]),
      .readback_data  (tile_readback_data[t]),
      .cfg_hashed     (tile_hashed[t]),
      .cfg_read_first (read_first),
      .init_done      (tile_init_done[t]),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        (tile_scan_in),
      .scan_out       (tile_scan_out)
    );
  end

  // chains without a tile, and the pclk chain, hold only the top's own flops
  assign scan_out[8:TILES] = '0;

  // result merge and result registers
  logic [3:0]          merged_valid;
  logic [3:0]          merged_hit;
  logic [3:0][14:0]    merged_index;
  logic [3:0][63:0]    merged_data;
  logic [3:0]          result_valid;
  logic [3:0]          result_hit;
  logic [3:0][14:0]    result_index;
  logic [3:0][63:0]    result_data;

  fcam_merge #(
    .TILES (TILES)
  ) u_merge (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .issue_valid       (issue_valid),
    .tile_select       (spine_tile_select),
    .tile_result_valid (tile_result_valid),
    .tile_result_hit   (tile_result_hit),
    .tile_result_index (tile_result_index),
    .tile_result_data  (tile_result_data),
    .merged_valid      (merged_valid),
    .merged_hit        (merged_hit),
    .merged_index      (merged_index),
    .merged_data       (merged_data)
  );

  fcam_egress u_egress (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .merged_valid (merged_valid),
    .merged_hit   (merged_hit),
    .merged_index (merged_index),
    .merged_data  (merged_data),
    .result_valid (result_valid),
    .result_hit   (result_hit),
    .result_index (result_index),
    .result_data  (result_data)
  );

  assign result0_valid = result_valid[0];
  assign result0_hit = result_hit[0];
  assign result0_index = result_index[0];
  assign result0_data = result_data[0];
  assign result1_valid = result_valid[1];
  assign result1_hit = result_hit[1];
  assign result1_index = result_index[1];
  assign result1_data = result_data[1];
  assign result2_valid = result_valid[2];
  assign result2_hit = result_hit[2];
  assign result2_index = result_index[2];
  assign result2_data = result_data[2];
  assign result3_valid = result_valid[3];
  assign result3_hit = result_hit[3];
  assign result3_index = result_index[3];
  assign result3_data = result_data[3];

endmodule
