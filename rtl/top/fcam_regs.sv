module fcam_regs #(
  parameter int TILES = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          access_valid,
  input  logic                          access_write,
  input  logic [9:0]                    access_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          access_done,
  output logic [31:0]                   access_rdata,
  output logic                          access_error,

  output logic [63:0][TILES-1:0]        descriptor_tiles,
  output logic [TILES-1:0]              tile_hashed,
  output logic                          read_first,

  input  logic [TILES-1:0]              init_done,
  input  logic [TILES-1:0]              queued_search_tiles,
  input  logic [TILES-1:0]              queued_write_tiles,
  input  logic [TILES-1:0]              credits_full,
  input  logic [TILES-1:0]              search_in_flight,
  output logic                          accept_enable,

  output logic                          readback_request,
  output logic [2:0]                    readback_tile,
  output logic [11:0]                   readback_address,
  input  logic                          readback_issue,

  input  logic [1:0]                    column_readback_valid,
  input  logic [1:0][262:0]             column_readback_data,
  input  logic                          chain_readback_valid,
  input  logic [262:0]                  chain_readback_data
);

  localparam logic [31:0] IDENTITY = 32'h4643_4100 + 32'(TILES);
  localparam logic [7:0] TILE_PRESENT = 8'((1 << TILES) - 1);

  localparam logic [9:0] ADDRESS_ID        = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS    = 10'h001;
  localparam logic [9:0] ADDRESS_CONTROL   = 10'h002;
  localparam logic [9:0] ADDRESS_TILE_MODE = 10'h004;
  localparam logic [9:0] ADDRESS_RB_CMD    = 10'h008;
  localparam logic [9:0] ADDRESS_RB_KEY0   = 10'h010;
  localparam logic [9:0] ADDRESS_RB_KEY1   = 10'h011;
  localparam logic [9:0] ADDRESS_RB_KEY2   = 10'h012;
  localparam logic [9:0] ADDRESS_RB_MASK0  = 10'h013;
  localparam logic [9:0] ADDRESS_RB_MASK1  = 10'h014;
  localparam logic [9:0] ADDRESS_RB_MASK2  = 10'h015;
  localparam logic [9:0] ADDRESS_RB_DATA0  = 10'h016;
  localparam logic [9:0] ADDRESS_RB_DATA1  = 10'h017;
  localparam logic [9:0] ADDRESS_RB_INFO   = 10'h018;

  logic [63:0]           descriptor_valid;
  logic [63:0][TILES-1:0] descriptor_mask;
  logic                  descriptor_select;
  logic                  descriptor_write;
  logic                  control_select;
  logic                  control_write;
  logic                  mode_write;
  logic                  mode_pending;
  logic [TILES-1:0]      mode_changing;
  logic [TILES-1:0]      tile_busy;
  logic                  mode_conflict;
  logic                  sweep_wait;
  logic [1:0]            sweep_count;
  logic [TILES-1:0]      init_done_seen;
  logic                  all_init_done;
  logic                  readback_write;
  logic                  readback_refused;
  logic                  readback_pending;
  logic                  readback_waiting;
  logic                  readback_busy;
  logic                  readback_done;
  logic                  answer_valid;
  logic [262:0]          answer_data;
  logic [262:0]          readback_result;
  logic [31:0]           read_data;
  logic                  known_read;
  logic                  known_write;
  logic                  write_refused;

  assign descriptor_select = access_address[9:6] == 4'b0001;
  assign descriptor_write = access_valid & access_write & descriptor_select;
  assign mode_write = access_valid & access_write & (access_address == ADDRESS_TILE_MODE);
  assign readback_write = access_valid & access_write & (access_address == ADDRESS_RB_CMD);
  assign control_select = access_address == ADDRESS_CONTROL;
  assign control_write = access_valid & access_write & control_select;

  // read-first bit of CONTROL
  // A0 loads it with 0, so it reads 0 and a write has no effect. It is a register, and control_write a kept
  // net, so that the ordering logic behind it survives synthesis and stepping B1 can load it from the
  // write data in metal
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_first <= 1'b0;
    end else if (control_write) begin
      read_first <= 1'b0;
    end
  end

  // descriptors
  logic             descriptor_valid_wdata;
  logic [TILES-1:0] descriptor_mask_wdata;

  assign descriptor_valid_wdata = rst_n & access_wdata[31];
  assign descriptor_mask_wdata = rst_n ? access_wdata[TILES-1:0] : '0;

  for (genvar t = 0; t < 64; t++) begin : g_descriptor
    logic             load;
    logic             gated_clk;
    logic             stored_valid;
    logic [TILES-1:0] stored_mask;

    assign load = (descriptor_write & (access_address[5:0] == 6'(t))) | !rst_n;

    fcam_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_valid <= descriptor_valid_wdata;
      stored_mask <= descriptor_mask_wdata;
    end

    assign descriptor_valid[t] = stored_valid;
    assign descriptor_mask[t] = stored_mask;
    assign descriptor_tiles[t] = stored_valid ? stored_mask : '0;
  end

  // tile status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done_seen <= '0;
    end else begin
      init_done_seen <= init_done;
    end
  end

  assign all_init_done = &init_done_seen;

  // tile mode change
  for (genvar t = 0; t < TILES; t++) begin : g_busy
    assign tile_busy[t] = queued_search_tiles[t]
                        | queued_write_tiles[t]
                        | !credits_full[t]
                        | search_in_flight[t]
                        | (readback_busy & (readback_tile == 3'(t)));
  end

  assign mode_changing = access_wdata[TILES-1:0] ^ tile_hashed;
  assign mode_conflict = |(mode_changing & tile_busy);

  // the change is judged one cycle after the request, once the ready outputs are low
  // a changed tile registers its mode and then drops init_done, so init_done_seen shows its clear from the
  // third edge after TILE_MODE changes, also where another clear ends meanwhile. The hold lasts until then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_pending <= 1'b0;
      tile_hashed <= '0;
      sweep_wait <= 1'b0;
      sweep_count <= 2'd0;
    end else begin
      mode_pending <= mode_write;
      if (mode_pending & !mode_conflict) begin
        tile_hashed <= access_wdata[TILES-1:0];
      end
      if (mode_pending & !mode_conflict & (|mode_changing)) begin
        sweep_wait <= 1'b1;
        sweep_count <= 2'd3;
      end else begin
        if (sweep_count != 2'd0) begin
          sweep_count <= sweep_count - 2'd1;
        end else if (!all_init_done) begin
          sweep_wait <= 1'b0;
        end
      end
    end
  end

  assign accept_enable = rst_n & all_init_done & !mode_write & !mode_pending & !sweep_wait;

  // read-back command
  assign readback_busy = readback_pending | readback_waiting;
  assign readback_refused = readback_busy | !TILE_PRESENT[access_wdata[14:12]];
  assign readback_request = readback_pending & all_init_done & !sweep_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_pending <= 1'b0;
      readback_waiting <= 1'b0;
      readback_done <= 1'b0;
    end else begin
      if (readback_write & !readback_refused) begin
        readback_pending <= 1'b1;
      end else if (readback_issue) begin
        readback_pending <= 1'b0;
      end
      if (readback_issue) begin
        readback_waiting <= 1'b1;
      end else if (answer_valid) begin
        readback_waiting <= 1'b0;
      end
      if (readback_write & !readback_refused) begin
        readback_done <= 1'b0;
      end else if (answer_valid) begin
        readback_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (readback_write & !readback_refused) begin
      readback_tile <= access_wdata[14:12];
      readback_address <= access_wdata[11:0];
    end
  end

  // read-back result, the west end of the read-back chain
  logic result_load;
  logic result_clk;

  logic take_north;
  logic take_south;
  logic take_east;

  assign answer_valid = (|column_readback_valid) | chain_readback_valid;
  assign take_north = rst_n & column_readback_valid[0];
  assign take_south = rst_n & column_readback_valid[1] & !column_readback_valid[0];
  assign take_east = rst_n & chain_readback_valid & !(|column_readback_valid);
  assign answer_data = ({263{take_north}} & column_readback_data[0])
                     | ({263{take_south}} & column_readback_data[1])
                     | ({263{take_east}} & chain_readback_data);
  assign result_load = answer_valid | !rst_n;

  fcam_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    readback_result <= answer_data;
  end

  // register read
  always_comb begin
    read_data = 32'd0;
    known_read = 1'b1;
    if (descriptor_select) begin
      for (int d = 0; d < 64; d++) begin
        if (access_address[5:0] == 6'(d)) begin
          read_data[31] = descriptor_valid[d];
          read_data[TILES-1:0] = descriptor_mask[d];
        end
      end
    end else begin
      case (access_address)
        ADDRESS_ID:        read_data = IDENTITY;
        ADDRESS_STATUS:    read_data[2:0] = {readback_done, readback_busy, all_init_done};
        ADDRESS_CONTROL:   read_data[0] = read_first;
        ADDRESS_TILE_MODE: read_data[TILES-1:0] = tile_hashed;
        ADDRESS_RB_KEY0:   read_data = readback_result[191:160];
        ADDRESS_RB_KEY1:   read_data = readback_result[223:192];
        ADDRESS_RB_KEY2:   read_data = readback_result[255:224];
        ADDRESS_RB_MASK0:  read_data = readback_result[95:64];
        ADDRESS_RB_MASK1:  read_data = readback_result[127:96];
        ADDRESS_RB_MASK2:  read_data = readback_result[159:128];
        ADDRESS_RB_DATA0:  read_data = readback_result[31:0];
        ADDRESS_RB_DATA1:  read_data = readback_result[63:32];
        ADDRESS_RB_INFO:   read_data[8:0] = {readback_result[262], 2'b00, readback_result[261:256]};
        default:           known_read = 1'b0;
      endcase
    end
  end

  // register write
  assign known_write = descriptor_select
                     | control_select
                     | (access_address == ADDRESS_TILE_MODE)
                     | (access_address == ADDRESS_RB_CMD);
  assign write_refused = !known_write | (readback_write & readback_refused);

  // access response
  assign access_done = (access_valid & !mode_write) | mode_pending;
  assign access_rdata = (access_valid & !access_write & known_read) ? read_data : 32'd0;
  assign access_error = mode_pending ? mode_conflict
                      : access_write ? write_refused
                      : !known_read;

endmodule
