module fcam_write_engine (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              hashed,
  input  logic              search_valid,
  input  logic              result_busy,
  input  logic              command_valid,
  input  logic [2:0]        command_op,
  input  logic [11:0]       command_address,
  input  logic [1:0]        slot_pending,
  input  logic              newest_slot,
  input  logic [1:0]        slot_set,
  input  logic [1:0][11:0]  slot_address,
  input  logic [1:0][5:0]   slot_table,
  input  logic [1:0][95:0]  slot_key,
  input  logic [1:0][95:0]  slot_mask,
  input  logic [1:0][63:0]  slot_data,
  input  logic              readback_hit,
  input  logic              readback_slot,
  output logic [1:0]        retire,
  output logic [12:0]       bank_ce,
  output logic              bank_we,
  output logic [7:0]        bank_address,
  output logic [12:0]       capture_enable,
  output logic              capture_pass_next,
  output logic              capture_clear_next,
  output logic [6:0]        capture_entry,
  output logic [12:0]       capture_bit,
  output logic              bus_request,
  output logic [126:0]      bus_row,
  input  logic              bus_ready,
  input  logic [127:0]      read_row,
  output logic              result_ce,
  output logic              result_we,
  output logic [6:0]        result_address,
  output logic [63:0]       result_wdata,
  input  logic [63:0]       result_rdata,
  output logic              init_done,
  output logic              readback_valid,
  output logic [262:0]      readback_data
);

  typedef enum logic [3:0] {
    IDLE,
    ROW_READ,
    ROW_WAIT,
    ROW_WRITE,
    KEY_WRITE,
    RESULT_WRITE,
    HASH_WRITE,
    READ_SMALL,
    READ_ROWS,
    READ_HASH,
    READ_WAIT
  } state_t;

  state_t      state;
  logic        mode_change;
  logic        sweeping;
  logic        sweeping_next;
  logic        swept_mode;
  logic [7:0]  row;
  logic        active;
  logic [6:0]  active_entry;
  logic [7:0]  active_row;
  logic [12:0] active_bank;
  logic        readback_pending;
  logic [11:0] readback_address;

  logic        row_read_e3;
  logic        row_read_e4;
  logic        bit_read_e3;
  logic        bit_read_e4;
  logic [2:0]  bit_index_e3;
  logic [2:0]  bit_index_e4;
  logic        hash_read_e3;
  logic        hash_read_e4;
  logic        hash_captured;
  logic        small_read;
  logic        slot_read;
  logic        slot_source;

  // active slot
  logic        active_set;
  logic [5:0]  active_table;
  logic [95:0] active_key;
  logic [95:0] active_mask;
  logic [63:0] active_data;
  logic [12:0] readback_bank;

  assign active_set = slot_set[active];
  assign active_table = slot_table[active];
  assign active_key = slot_key[active];
  assign active_mask = slot_mask[active];
  assign active_data = slot_data[active];
  assign readback_bank = 13'd1 << readback_address[11:8];

  // what may issue this cycle
  logic running;
  logic idle;
  logic result_free;
  logic oldest;
  logic [1:0] waiting;
  logic [1:0] finished;
  logic sweep_step;
  logic row_read_issue;
  logic key_write_issue;
  logic result_write_issue;
  logic hash_write_issue;
  logic hash_capture;
  logic row_loaded;
  logic small_read_issue;
  logic bit_read_issue;
  logic hash_read_issue;
  logic readback_command;
  logic readback_now;
  logic readback_finish;

  assign running = !sweeping;
  assign idle = !search_valid;
  assign result_free = !result_busy;
  // a slot leaves pending one edge after its last write, so the pick skips it meanwhile
  assign waiting = slot_pending & ~retire;
  assign oldest = (&waiting) ? !newest_slot : waiting[1];
  assign sweep_step = sweeping & idle & result_free;
  assign row_read_issue = running & (state == ROW_READ) & idle;
  assign key_write_issue = running & (state == KEY_WRITE);
  assign result_write_issue = running & (state == RESULT_WRITE) & result_free;
  assign hash_capture = running & (state == HASH_WRITE) & bus_ready & !row_loaded;
  assign hash_write_issue = running & (state == HASH_WRITE) & idle & (bus_ready | row_loaded);
  assign small_read_issue = running & (state == READ_SMALL) & result_free;
  assign bit_read_issue = running & (state == READ_ROWS) & idle;
  assign hash_read_issue = running & (state == READ_HASH) & idle;
  assign readback_command = command_valid & (command_op == 3'd4);
  assign readback_now = readback_command & readback_hit;
  assign readback_finish = (bit_read_e4 & (bit_index_e4 == 3'd6)) | hash_captured;

  assign finished[0] = (result_write_issue | hash_write_issue) & !active;
  assign finished[1] = (result_write_issue | hash_write_issue) & active;

  // clearing sweep, after reset and after every mode change
  assign mode_change = hashed != swept_mode;
  assign sweeping_next = mode_change | (sweeping & !(sweep_step & (row == 8'd255)));

  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b1;
    end else begin
      sweeping <= sweeping_next;
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      swept_mode <= 1'b0;
      row <= 8'd0;
      active <= 1'b0;
      active_entry <= 7'd0;
      active_row <= 8'd0;
      active_bank <= 13'd0;
      init_done <= 1'b0;
    end else if (mode_change) begin
      state <= IDLE;
      swept_mode <= hashed;
      row <= 8'd0;
      init_done <= 1'b0;
    end else if (sweeping) begin
      if (sweep_step) begin
        row <= row + 8'd1;
        if (row == 8'd255) begin
          init_done <= 1'b1;
        end
      end
    end else begin
      case (state)
        IDLE: begin
          if (readback_pending) begin
            row <= 8'd64;
            state <= hashed ? READ_HASH : READ_SMALL;
          end else if (|waiting) begin
            active <= oldest;
            active_entry <= slot_address[oldest][6:0];
            active_row <= slot_address[oldest][7:0];
            active_bank <= 13'd1 << slot_address[oldest][11:8];
            row <= 8'd0;
            state <= hashed ? HASH_WRITE : ROW_READ;
          end
        end
        ROW_READ: begin
          if (idle) begin
            state <= ROW_WAIT;
          end
        end
        ROW_WAIT: begin
          state <= ROW_WRITE;
        end
        ROW_WRITE: begin
          if (idle) begin
            if (row == 8'd255) begin
              state <= KEY_WRITE;
            end else begin
              row <= row + 8'd1;
              state <= ROW_READ;
            end
          end
        end
        KEY_WRITE: begin
          state <= RESULT_WRITE;
        end
        RESULT_WRITE: begin
          if (result_free) begin
            state <= IDLE;
          end
        end
        HASH_WRITE: begin
          if (idle & (bus_ready | row_loaded)) begin
            state <= IDLE;
          end
        end
        READ_SMALL: begin
          if (result_free) begin
            state <= READ_ROWS;
          end
        end
        READ_ROWS: begin
          if (idle) begin
            if (row == 8'd70) begin
              state <= READ_WAIT;
            end else begin
              row <= row + 8'd1;
            end
          end
        end
        READ_HASH: begin
          if (idle) begin
            state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (readback_finish) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // captures land two edges after the read is issued
  always_ff @(posedge clk) begin
    if (reset) begin
      row_read_e3 <= 1'b0;
      row_read_e4 <= 1'b0;
      bit_read_e3 <= 1'b0;
      bit_read_e4 <= 1'b0;
      hash_read_e3 <= 1'b0;
      hash_read_e4 <= 1'b0;
      hash_captured <= 1'b0;
      small_read <= 1'b0;
      slot_read <= 1'b0;
      retire <= 2'b00;
    end else begin
      row_read_e3 <= row_read_issue;
      row_read_e4 <= row_read_e3;
      bit_read_e3 <= bit_read_issue;
      bit_read_e4 <= bit_read_e3;
      hash_read_e3 <= hash_read_issue;
      hash_read_e4 <= hash_read_e3;
      hash_captured <= hash_read_e4;
      small_read <= small_read_issue;
      slot_read <= readback_now;
      retire <= finished;
    end
  end

  always_ff @(posedge clk) begin
    slot_source <= readback_slot;
    bit_index_e3 <= row[2:0];
    bit_index_e4 <= bit_index_e3;
  end

  // bank requests, taken only when no search is at T0
  always_comb begin
    bank_ce = 13'd0;
    bank_we = 1'b0;
    bank_address = row;
    if (sweeping) begin
      bank_ce = {13{result_free}};
      bank_we = 1'b1;
    end else begin
      case (state)
        ROW_READ: begin
          bank_ce = {13{running}};
        end
        ROW_WRITE: begin
          bank_ce = {13{running}};
          bank_we = 1'b1;
        end
        HASH_WRITE: begin
          bank_ce = active_bank & {13{hash_write_issue}};
          bank_we = 1'b1;
          bank_address = active_row;
        end
        READ_ROWS: begin
          bank_ce[12] = running;
        end
        READ_HASH: begin
          bank_ce = readback_bank & {13{running}};
          bank_address = readback_address[7:0];
        end
        default: begin
          bank_ce = 13'd0;
        end
      endcase
    end
  end

  // new bit e of row r in each bank, registered because the row stays put until the capture
  logic [12:0] new_bits;
  logic [12:0] row_bits;
  logic        table_bank_bit;
  logic [7:0]  table_column;

  assign table_column = {2'b01, active_table};

  // copies of the active slot, one for each three key bytes, so the slot select stays local
  logic [3:0] bit_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      bit_slot <= 4'd0;
    end else if (!mode_change && !sweeping && (state == IDLE) && !readback_pending && (|waiting)) begin
      bit_slot <= {4{oldest}};
    end
  end

  always_comb begin
    for (int bank = 0; bank < 12; bank++) begin
      new_bits[bank] = slot_set[bit_slot[bank / 3]] & (((row ^ slot_key[bit_slot[bank / 3]][8*bank +: 8]) & slot_mask[bit_slot[bank / 3]][8*bank +: 8]) == 8'd0);
    end
    if (row[7:6] == 2'b00) begin
      table_bank_bit = active_table == row[5:0];
    end else if (row[7:3] == 5'b01000) begin
      table_bank_bit = table_column[row[2:0]];
    end else begin
      table_bank_bit = 1'b0;
    end
    new_bits[12] = active_set & table_bank_bit;
  end

  always_ff @(posedge clk) begin
    row_bits <= new_bits;
  end

  // capture registers: row pass, zeros in the sweep, or a hashed row from the row bus
  // each bank registers the pass and clear selects itself, from their values a cycle ahead
  assign capture_enable = {13{row_read_e4 | sweep_step}} | ({13{hash_capture}} & active_bank);
  assign capture_pass_next = row_read_e3;
  assign capture_clear_next = sweeping_next;
  assign capture_entry = active_entry;
  assign capture_bit = row_bits;

  // a hashed row reaches its bank on the row bus, which is free only when no search enters E4, so the
  // capture register takes it in any such cycle and the write waits for an idle cycle after that
  logic hash_start;
  logic bus_slot;

  assign hash_start = (state == IDLE) & !readback_pending & (|waiting) & hashed;
  assign bus_request = running & (hash_start | ((state == HASH_WRITE) & !row_loaded));
  assign bus_slot = (state == IDLE) ? oldest : active;
  assign bus_row = {slot_data[bus_slot][23:0], slot_set[bus_slot], slot_table[bus_slot], slot_key[bus_slot]};

  always_ff @(posedge clk) begin
    if (reset) begin
      row_loaded <= 1'b0;
    end else begin
      row_loaded <= running & (state == HASH_WRITE) & !hash_write_issue & (row_loaded | hash_capture);
    end
  end

  // key, mask and result SRAMs
  logic        small_sweep;
  logic        small_ce;
  logic        small_we;
  logic [6:0]  small_address;
  logic [63:0] key_low_wdata;
  logic [63:0] key_mask_wdata;
  logic [63:0] mask_high_wdata;
  logic [63:0] key_low_rdata;
  logic [63:0] key_mask_rdata;
  logic [63:0] mask_high_rdata;

  assign small_sweep = sweep_step & !row[7];
  assign small_ce = small_sweep | key_write_issue | small_read_issue;
  assign small_we = small_sweep | key_write_issue;
  assign small_address = sweeping ? row[6:0] : ((state == READ_SMALL) ? readback_address[6:0] : active_entry);
  assign key_low_wdata = active_key[63:0] & {64{!sweeping}};
  assign key_mask_wdata = {active_mask[31:0], active_key[95:64]} & {64{!sweeping}};
  assign mask_high_wdata = active_mask[95:32] & {64{!sweeping}};

  fcam_sram_128x64 u_key_low (
    .clk   (clk),
    .ce    (small_ce),
    .we    (small_we),
    .addr  (small_address),
    .wdata (key_low_wdata),
    .rdata (key_low_rdata)
  );

  fcam_sram_128x64 u_key_mask (
    .clk   (clk),
    .ce    (small_ce),
    .we    (small_we),
    .addr  (small_address),
    .wdata (key_mask_wdata),
    .rdata (key_mask_rdata)
  );

  fcam_sram_128x64 u_mask_high (
    .clk   (clk),
    .ce    (small_ce),
    .we    (small_we),
    .addr  (small_address),
    .wdata (mask_high_wdata),
    .rdata (mask_high_rdata)
  );

  // result SRAM is written last, and in the sweep
  assign result_ce = small_sweep | result_write_issue | small_read_issue;
  assign result_we = small_sweep | result_write_issue;
  assign result_address = small_address;
  assign result_wdata = active_data & {64{!sweeping}};

  // read-back
  always_ff @(posedge clk) begin
    if (reset) begin
      readback_pending <= 1'b0;
      readback_valid <= 1'b0;
    end else begin
      if (readback_command & !readback_hit) begin
        readback_pending <= 1'b1;
      end else if (readback_finish) begin
        readback_pending <= 1'b0;
      end
      readback_valid <= slot_read | readback_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (readback_command) begin
      readback_address <= command_address;
    end
  end

  logic         fields_clk;
  logic         row_in_bank;
  logic [255:0] slot_fields;
  logic [255:0] small_fields;
  logic [255:0] row_fields;
  logic [255:0] fields_next;
  logic [255:0] fields;
  logic [6:0]   flags;

  // a hashed read-back of banks 13 to 15 reads no bank, and the row then reads as an invalid one
  assign row_in_bank = readback_address[11:8] < 4'd13;

  assign slot_fields = {slot_key[slot_source], slot_mask[slot_source], slot_data[slot_source]};
  assign small_fields = {key_mask_rdata[31:0], key_low_rdata, mask_high_rdata, key_mask_rdata[63:32], result_rdata};
  assign row_fields = {read_row[95:0], {96{read_row[102]}}, 40'd0, read_row[126:103]};

  // source selects registered a cycle ahead, one copy for each 32 field bits, to keep their fan-out local
  logic [7:0] pick_slot;
  logic [7:0] pick_small;
  logic [7:0] pick_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_slot <= 8'd0;
      pick_small <= 8'd0;
      pick_row <= 8'd0;
    end else begin
      pick_slot <= {8{readback_now}};
      pick_small <= {8{small_read_issue}};
      pick_row <= {8{hash_read_e3 & row_in_bank}};
    end
  end

  for (genvar group = 0; group < 8; group++) begin : g_fields
    assign fields_next[32*group +: 32] = (slot_fields[32*group +: 32] & {32{pick_slot[group]}})
                                       | (small_fields[32*group +: 32] & {32{pick_small[group]}})
                                       | (row_fields[32*group +: 32] & {32{pick_row[group]}});
  end

  fcam_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (slot_read | small_read | hash_read_e4),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    fields <= fields_next;
  end

  // valid and table, bit by bit from rows 64 to 70 of the table bank
  // a read-back reads one bank alone, so the AND of the rows is that bank's row
  always_ff @(posedge clk) begin
    if (slot_read) begin
      flags <= {slot_set[slot_source], slot_table[slot_source]};
    end else if (hash_read_e4) begin
      flags <= read_row[102:96] & {7{row_in_bank}};
    end else if (bit_read_e4) begin
      flags[bit_index_e4] <= read_row[readback_address[6:0]];
    end
  end

  assign readback_data = {flags, fields};

endmodule
