package fcam_tb_pkg;

  localparam int MAX_TILES = 8;
  localparam int ENTRIES = 128;
  localparam int BANKS = 13;
  localparam int ROWS = 256;
  localparam int TABLES = 64;
  localparam int PORTS = 4;
  localparam int LATENCY = 11;
  localparam int ISSUE_TO_RESULT = 10;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_TILE_MODE = 12'h010;
  localparam logic [11:0] REG_RB_CMD = 12'h020;
  localparam logic [11:0] REG_RB_KEY0 = 12'h040;
  localparam logic [11:0] REG_RB_MASK0 = 12'h04C;
  localparam logic [11:0] REG_RB_DATA0 = 12'h058;
  localparam logic [11:0] REG_RB_INFO = 12'h060;
  localparam logic [11:0] REG_DESC = 12'h100;
  localparam logic [31:0] ID_BASE = 32'h4643_4100;

  // write opcodes
  localparam logic [1:0] OP_SET_ENTRY = 2'd0;
  localparam logic [1:0] OP_CLEAR_ENTRY = 2'd1;
  localparam logic [1:0] OP_SET_ROW = 2'd2;
  localparam logic [1:0] OP_CLEAR_ROW = 2'd3;

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    logic [15:0] doubled;
    doubled = {value, value} << amount;
    return doubled[15:8];
  endfunction

  function automatic logic [7:0] hash0(input logic [95:0] key, input logic [5:0] table_id);
    logic [7:0] folded;
    folded = {2'b00, table_id};
    for (int i = 0; i < 12; i++)
      folded ^= key[8*i +: 8];
    return folded;
  endfunction

  function automatic logic [7:0] hash1(input logic [95:0] key, input logic [5:0] table_id);
    logic [7:0] folded;
    folded = {table_id, 2'b00};
    for (int i = 0; i < 12; i++)
      folded ^= rotate_left(key[8*i +: 8], i % 8);
    return folded;
  endfunction

  function automatic logic [7:0] probe_row(input logic [95:0] key, input logic [5:0] table_id, input int bank);
    return (bank < 7) ? hash0(key, table_id) : hash1(key, table_id);
  endfunction

  // contents of every tile as the ports see them, in acceptance order
  class fcam_model;

    bit          hashed [MAX_TILES];
    bit          entry_valid [MAX_TILES][ENTRIES];
    logic [5:0]  entry_table [MAX_TILES][ENTRIES];
    logic [95:0] entry_key [MAX_TILES][ENTRIES];
    logic [95:0] entry_mask [MAX_TILES][ENTRIES];
    logic [63:0] entry_data [MAX_TILES][ENTRIES];
    int          entry_order [MAX_TILES][$];
    bit          row_valid [MAX_TILES][BANKS][ROWS];
    logic [5:0]  row_table [MAX_TILES][BANKS][ROWS];
    logic [95:0] row_key [MAX_TILES][BANKS][ROWS];
    logic [23:0] row_result [MAX_TILES][BANKS][ROWS];
    int          row_count [MAX_TILES];
    int          tiles = MAX_TILES;

    function new();
      for (int t = 0; t < MAX_TILES; t++) begin
        hashed[t] = 0;
        clear_tile(t);
      end
    endfunction

    function void clear_tile(int t);
      for (int e = 0; e < ENTRIES; e++) begin
        entry_valid[t][e] = 0;
        entry_table[t][e] = '0;
        entry_key[t][e] = '0;
        entry_mask[t][e] = '0;
        entry_data[t][e] = '0;
      end
      entry_order[t].delete();
      for (int b = 0; b < BANKS; b++)
        for (int r = 0; r < ROWS; r++) begin
          row_valid[t][b][r] = 0;
          row_table[t][b][r] = '0;
          row_key[t][b][r] = '0;
          row_result[t][b][r] = '0;
        end
      row_count[t] = 0;
    endfunction

    function void reset_all();
      for (int t = 0; t < MAX_TILES; t++) begin
        hashed[t] = 0;
        clear_tile(t);
      end
    endfunction

    function bit is_discarded(logic [1:0] op, logic [2:0] tile, logic [11:0] addr);
      if (int'(tile) >= tiles)
        return 1;
      if ((op >= OP_SET_ROW) != hashed[tile])
        return 1;
      if (op >= OP_SET_ROW && addr[11:8] > 4'd12)
        return 1;
      return 0;
    endfunction

    function void set_entry_flag(int t, int e, bit value);
      int position;
      if (entry_valid[t][e] == value)
        return;
      entry_valid[t][e] = value;
      if (value) begin
        position = 0;
        while (position < entry_order[t].size() && entry_order[t][position] < e)
          position++;
        entry_order[t].insert(position, e);
      end else begin
        for (int i = 0; i < entry_order[t].size(); i++)
          if (entry_order[t][i] == e) begin
            entry_order[t].delete(i);
            break;
          end
      end
    endfunction

    function void apply_write(logic [1:0] op, logic [2:0] tile, logic [11:0] addr, logic [5:0] table_id,
                              logic [95:0] key, logic [95:0] mask, logic [63:0] data);
      int t;
      int e;
      int b;
      int r;
      t = tile;
      if (is_discarded(op, tile, addr))
        return;
      case (op)
        OP_SET_ENTRY, OP_CLEAR_ENTRY: begin
          e = addr[6:0];
          set_entry_flag(t, e, op == OP_SET_ENTRY);
          entry_table[t][e] = (op == OP_SET_ENTRY) ? table_id : '0;
          entry_key[t][e] = (op == OP_SET_ENTRY) ? key : '0;
          entry_mask[t][e] = (op == OP_SET_ENTRY) ? mask : '0;
          entry_data[t][e] = (op == OP_SET_ENTRY) ? data : '0;
        end
        default: begin
          b = addr[11:8];
          r = addr[7:0];
          if (row_valid[t][b][r])
            row_count[t]--;
          row_valid[t][b][r] = (op == OP_SET_ROW);
          if (op == OP_SET_ROW)
            row_count[t]++;
          row_table[t][b][r] = (op == OP_SET_ROW) ? table_id : '0;
          row_key[t][b][r] = (op == OP_SET_ROW) ? key : '0;
          row_result[t][b][r] = (op == OP_SET_ROW) ? data[23:0] : '0;
        end
      endcase
    endfunction

    function void search(logic [7:0] tiles, logic [5:0] table_id, logic [95:0] key,
                         output bit hit, output logic [14:0] index, output logic [63:0] data);
      logic [7:0] rows [2];
      hit = 0;
      index = '0;
      data = '0;
      rows[0] = hash0(key, table_id);
      rows[1] = hash1(key, table_id);
      for (int t = 0; t < MAX_TILES; t++) begin
        if (!tiles[t])
          continue;
        if (hashed[t]) begin
          if (row_count[t] == 0)
            continue;
          for (int b = 0; b < BANKS; b++) begin
            int r;
            r = rows[b >= 7];
            if (row_valid[t][b][r] && row_key[t][b][r] == key && row_table[t][b][r] == table_id) begin
              hit = 1;
              index = {3'(t), 4'(b), 8'(r)};
              data = {40'b0, row_result[t][b][r]};
              return;
            end
          end
        end else begin
          for (int i = 0; i < entry_order[t].size(); i++) begin
            int e;
            e = entry_order[t][i];
            if (entry_table[t][e] == table_id && ((key ^ entry_key[t][e]) & entry_mask[t][e]) == '0) begin
              hit = 1;
              index = {3'(t), 5'b0, 7'(e)};
              data = entry_data[t][e];
              return;
            end
          end
        end
      end
    endfunction

    // how many tiles hit, and how many terms hit in the lowest of them
    function void count_matches(logic [7:0] tiles, logic [5:0] table_id, logic [95:0] key,
                                output int tiles_hit, output int winner_matches);
      logic [7:0] rows [2];
      int hit_count;
      tiles_hit = 0;
      winner_matches = 0;
      rows[0] = hash0(key, table_id);
      rows[1] = hash1(key, table_id);
      for (int t = 0; t < MAX_TILES; t++) begin
        if (!tiles[t])
          continue;
        hit_count = 0;
        if (hashed[t]) begin
          for (int b = 0; b < BANKS; b++) begin
            int r;
            r = rows[b >= 7];
            if (row_valid[t][b][r] && row_key[t][b][r] == key && row_table[t][b][r] == table_id)
              hit_count++;
          end
        end else begin
          for (int i = 0; i < entry_order[t].size(); i++) begin
            int e;
            e = entry_order[t][i];
            if (entry_table[t][e] == table_id && ((key ^ entry_key[t][e]) & entry_mask[t][e]) == '0)
              hit_count++;
          end
        end
        if (hit_count > 0) begin
          if (tiles_hit == 0)
            winner_matches = hit_count;
          tiles_hit++;
        end
      end
    endfunction

    function void readback(logic [2:0] tile, logic [11:0] addr, output bit valid, output logic [5:0] table_id,
                           output logic [95:0] key, output logic [95:0] mask, output logic [63:0] data);
      int t;
      t = tile;
      if (hashed[t]) begin
        int b;
        int r;
        b = addr[11:8];
        r = addr[7:0];
        valid = row_valid[t][b][r];
        table_id = row_table[t][b][r];
        key = row_key[t][b][r];
        mask = valid ? '1 : '0;
        data = {40'b0, row_result[t][b][r]};
      end else begin
        int e;
        e = addr[6:0];
        valid = entry_valid[t][e];
        table_id = entry_table[t][e];
        key = entry_key[t][e];
        mask = entry_mask[t][e];
        data = entry_data[t][e];
      end
    endfunction

  endclass

  typedef struct {
    int          id;
    longint      accepted;
    logic [7:0]  tiles;
    int          earlier;
    bit          beside;
    bit          beside_next;
    logic [5:0]  table_id;
    logic [95:0] key;
    bit          hit;
    logic [14:0] index;
    logic [63:0] data;
    bit          either;
    bit          other_hit;
    logic [14:0] other_index;
    logic [63:0] other_data;
  } search_entry_t;

  typedef struct {
    longint      due;
    longint      accepted;
    longint      issued;
    int          id;
    logic [5:0]  table_id;
    logic [95:0] key;
    bit          hit;
    logic [14:0] index;
    logic [63:0] data;
    bit          either;
    bit          other_hit;
    logic [14:0] other_index;
    logic [63:0] other_data;
  } result_entry_t;

  typedef struct {
    longint      accepted;
    logic [1:0]  op;
    logic [2:0]  tile;
    logic [11:0] addr;
    bit          discarded;
  } write_entry_t;

  typedef struct {
    int     tile;
    longint free_after;
  } credit_hold_t;

  typedef struct {
    int     tile;
    longint accepted;
  } pending_write_t;

  // Edges after its issue during which a write surely still holds its bypass slot. A ternary write needs 512 idle
  // cycles and a hashed one its row write, so the bounds sit below both to fault no legal design.
  localparam int TERNARY_HOLD = 400;
  localparam int HASHED_HOLD = 4;

  // Idle cycles after which both slots of every tile are taken to be free again. The specification sets no upper
  // bound, and the RTL takes about 780 cycles for a ternary write, so two queued writes fit with margin.
  localparam int WRITES_SETTLE = 2000;

  typedef struct {
    logic [5:0]  table_id;
    logic [95:0] key;
    longint      not_before;
  } search_item_t;

  typedef struct {
    logic [1:0]  op;
    logic [2:0]  tile;
    logic [11:0] addr;
    logic [5:0]  table_id;
    logic [95:0] key;
    logic [95:0] mask;
    logic [63:0] data;
    longint      not_before;
  } write_item_t;

  typedef struct {
    int          ticket;
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    int          want_error;
    logic [31:0] want_data;
    logic [31:0] care;
    int          polls;
    logic [31:0] busy_data;
    string       what;
  } apb_command_t;

  // reference state, stimulus and figures of a run, kept in a class because its methods are not inlined at every call
  class fcam_tb_env;

    longint          now = 0;
    int              error_count = 0;
    int              tiles = MAX_TILES;
    logic [7:0]      tile_mask = 8'hFF;
    int              print_limit = 40;
    longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
    fcam_model       model;

    // queues and registers behind the ports
    search_entry_t search_queue [PORTS][$];
    result_entry_t expected [PORTS][$];
    write_entry_t  write_queue [$];
    credit_hold_t  credit_holds [$];
    pending_write_t unsettled [$];
    longint        write_accept_edges [$];
    bit            desc_valid [TABLES];
    logic [7:0]    desc_tiles [TABLES];
    bit            table_locked [TABLES];
    logic [7:0]    tile_mode = '0;
    int            next_search_id = 0;

    // stimulus
    search_item_t search_plan [PORTS][$];
    write_item_t  write_plan [$];
    int           stream_rate [PORTS];
    bit           stream_alternate [PORTS];
    int           stream_tables [PORTS][$];
    int           hit_percent = 80;
    int           write_rate = 0;
    int           write_tiles [$];
    int           write_discard_percent = 0;
    int           write_clear_percent = 15;
    int           write_entry_span = 16;
    int           entry_next [MAX_TILES];
    logic [95:0]  pool_key [TABLES][$];
    logic [95:0]  pool_mask [TABLES][$];
    bit           readback_lock = 1'b0;
    logic [2:0]   readback_lock_tile;
    logic [11:0]  readback_lock_addr;

    // APB commands and responses
    apb_command_t apb_commands [$];
    logic [31:0]  apb_result_data [int];
    logic         apb_result_error [int];
    longint       apb_result_cycle [int];
    longint       apb_setup_cycle [int];
    int           apb_next_ticket = 0;
    longint       apb_transfers = 0;

    // figures and coverage
    longint count_results [PORTS];
    longint count_hits = 0;
    longint count_misses = 0;
    longint count_search_accepted = 0;
    longint count_write_accepted = 0;
    longint count_beside_with = 0;
    longint count_beside_after = 0;
    longint count_write_waited = 0;
    longint count_search_waited = 0;
    longint count_lost_overlap = 0;
    longint count_empty_mask = 0;
    longint count_discarded = 0;
    longint count_multi_tile = 0;
    longint count_multi_entry = 0;
    longint count_hashed_hits = 0;
    longint count_high_bank_hits = 0;
    longint count_lost_in_reset = 0;
    longint count_first_cycle_accept = 0;
    longint count_readbacks = 0;
    longint count_late_issue = 0;
    longint count_write_before = 0;
    longint count_write_after = 0;
    longint count_discard_passed = 0;
    longint count_write_waited_second = 0;
    longint count_mode_windows = 0;
    longint min_latency = 1000;
    longint max_wait_latency = 0;
    longint window_start = -1;
    longint window_end = -1;
    longint window_results = 0;
    bit     measure_matches = 1'b0;
    longint trace_from = -1;
    longint trace_to = -1;
    bit     trace_apb = 1'b0;
    bit     trace_draws = 1'b0;

    // the register map gives the number of tiles, and tiles beyond it are absent
    function void set_tiles(int count);
      tiles = count;
      model.tiles = count;
      tile_mask = 8'((1 << count) - 1);
    endfunction

    function new();
      model = new();
      for (int p = 0; p < PORTS; p++) begin
        stream_rate[p] = 0;
        stream_alternate[p] = 1'b0;
        count_results[p] = 0;
      end
      for (int t = 0; t < TABLES; t++) begin
        desc_valid[t] = 1'b0;
        desc_tiles[t] = '0;
        table_locked[t] = 1'b0;
      end
      for (int t = 0; t < MAX_TILES; t++)
        entry_next[t] = 0;
    endfunction

    // own generator, so that every simulator draws the same stimulus. Every draw is unconditional and in a statement
    // of its own, because argument order is free in the language and one simulator was seen to evaluate both arms of an if.
    function longint unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      if (trace_draws)
        $display("draw at %0d: %h", now, random_state);
      return random_state;
    endfunction

    function int random_below(int limit);
      longint unsigned value;
      value = next_random();
      return int'(value % longint'(limit));
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function logic [95:0] random_key();
      logic [63:0] low;
      logic [63:0] high;
      low = next_random();
      high = next_random();
      return {high[31:0], low};
    endfunction

    function logic [63:0] random_data();
      return next_random();
    endfunction

    // ternary masks compare or ignore whole bytes, and some bytes bit by bit
    function logic [95:0] random_mask();
      logic [95:0] mask;
      for (int i = 0; i < 12; i++) begin
        int pick;
        logic [63:0] bits;
        pick = random_below(10);
        bits = next_random();
        mask[8*i +: 8] = (pick < 7) ? 8'hFF : (pick < 9) ? 8'h00 : bits[7:0];
      end
      return mask;
    endfunction

    function void fail(string message);
      error_count++;
      if (error_count <= print_limit)
        $display("BENCH FAIL cycle %0d: %s", now, message);
      if (error_count == print_limit)
        $display("BENCH FAIL cycle %0d: further mismatches not printed", now);
    endfunction

    function void require(bit condition, string what);
      if (!condition)
        fail($sformatf("scenario not reached: %s", what));
    endfunction

    function bit search_ready_model(int p);
      return search_queue[p].size() <= 1;
    endfunction

    function void flush_core();
      for (int p = 0; p < PORTS; p++) begin
        count_lost_in_reset += search_queue[p].size() + expected[p].size();
        search_queue[p].delete();
        expected[p].delete();
      end
      write_queue.delete();
      credit_holds.delete();
      unsettled.delete();
      for (int t = 0; t < TABLES; t++) begin
        desc_valid[t] = 1'b0;
        desc_tiles[t] = '0;
      end
      tile_mode = '0;
      model.reset_all();
    endfunction

    function void note_write(int tile, longint accepted);
      pending_write_t entry;
      entry.tile = tile;
      entry.accepted = accepted;
      unsettled.push_back(entry);
    endfunction

    // writes accepted since the tile was last known to be idle, which may still hold a bypass slot
    function int unsettled_writes(int tile);
      int count;
      count = 0;
      for (int i = 0; i < unsettled.size(); i++)
        if (unsettled[i].tile == tile)
          count++;
      return count;
    endfunction

    function void settle_tile(int tile, longint from_edge);
      pending_write_t kept [$];
      for (int i = 0; i < unsettled.size(); i++)
        if (unsettled[i].tile != tile || unsettled[i].accepted >= from_edge)
          kept.push_back(unsettled[i]);
      unsettled = kept;
    endfunction

    function void settle_writes(longint from_edge);
      pending_write_t kept [$];
      for (int i = 0; i < unsettled.size(); i++)
        if (unsettled[i].accepted >= from_edge)
          kept.push_back(unsettled[i]);
      unsettled = kept;
    endfunction

    function string describe_result(logic hit, logic [14:0] index, logic [63:0] data);
      return $sformatf("hit=%b index=0x%04h (tile %0d) data=0x%016h", hit, index, index[14:12], data);
    endfunction

    function void remember_key(int table_id, logic [95:0] key, logic [95:0] mask);
      int slot;
      slot = random_below(48);
      if (pool_key[table_id].size() >= 48) begin
        pool_key[table_id][slot] = key;
        pool_mask[table_id][slot] = mask;
      end else begin
        pool_key[table_id].push_back(key);
        pool_mask[table_id].push_back(mask);
      end
    endfunction

    function logic [95:0] pick_key(int table_id);
      logic [95:0] key;
      logic [95:0] fresh;
      logic [95:0] noise;
      bit wanted;
      bit flip;
      int slot;
      int bit_index;
      bit foreign;
      int other;
      int source;
      fresh = random_key();
      noise = random_key();
      wanted = chance(hit_percent);
      flip = chance(8);
      slot = random_below(1 << 20);
      bit_index = random_below(96);
      foreign = chance(10);
      other = random_below(TABLES);

      // now and then the key of another table, which must not hit through this one
      source = table_id;
      if (foreign && pool_key[other].size() > 0)
        source = other;
      if (pool_key[source].size() == 0 || !wanted)
        return fresh;
      slot = slot % pool_key[source].size();
      key = pool_key[source][slot] ^ (noise & ~pool_mask[source][slot]);
      if (flip)
        key[bit_index] = ~key[bit_index];
      return key;
    endfunction

    function void push_search(int p, int table_id, logic [95:0] key, longint not_before);
      search_item_t item;
      item.table_id = table_id;
      item.key = key;
      item.not_before = not_before;
      search_plan[p].push_back(item);
    endfunction

    function void push_write(logic [1:0] op, int tile, logic [11:0] addr, int table_id, logic [95:0] key,
                                       logic [95:0] mask, logic [63:0] data, longint not_before);
      write_item_t item;
      item.op = op;
      item.tile = tile;
      item.addr = addr;
      item.table_id = table_id;
      item.key = key;
      item.mask = mask;
      item.data = data;
      item.not_before = not_before;
      write_plan.push_back(item);
      if (op == OP_SET_ENTRY)
        remember_key(table_id, key, mask);
      if (op == OP_SET_ROW)
        remember_key(table_id, key, '1);
    endfunction

    function void plan_entry(int tile, int entry, int table_id, logic [95:0] key, logic [95:0] mask,
                                       logic [63:0] data, longint not_before);
      logic [11:0] addr;
      addr = {random_below(32), 7'(entry)};
      push_write(OP_SET_ENTRY, tile, addr, table_id, key, mask, data, not_before);
    endfunction

    function void plan_row(int tile, int bank, int table_id, logic [95:0] key, logic [63:0] data, longint not_before);
      logic [7:0] row;
      row = probe_row(key, table_id, bank);
      push_write(OP_SET_ROW, tile, {4'(bank), row}, table_id, key, random_key(), data, not_before);
    endfunction

    function int table_of_tile(int tile);
      int candidates [$];
      int pick;
      for (int t = 0; t < TABLES; t++)
        if (desc_valid[t] && desc_tiles[t][tile])
          candidates.push_back(t);
      pick = random_below(1 << 20);
      if (candidates.size() == 0)
        return pick % TABLES;
      return candidates[pick % candidates.size()];
    endfunction

    function void draw_payload(output logic [95:0] key, output logic [95:0] mask, output logic [63:0] data);
      key = random_key();
      mask = random_mask();
      data = random_data();
    endfunction

    // a write to the tile planned or queued, whose order against a read-back would be free
    function bit writes_pending_to(int tile);
      for (int i = 0; i < write_plan.size(); i++)
        if (write_plan[i].tile == tile)
          return 1'b1;
      for (int i = 0; i < write_queue.size(); i++)
        if (write_queue[i].tile == tile)
          return 1'b1;
      return 1'b0;
    endfunction

    function void push_drawn_write(logic [1:0] op, int tile, logic [11:0] addr, int table_id, bit whole_mask, longint not_before);
      logic [95:0] key;
      logic [95:0] mask;
      logic [63:0] data;
      draw_payload(key, mask, data);
      if (whole_mask)
        mask = '1;
      push_write(op, tile, addr, table_id, key, mask, data, not_before);
    endfunction

    function void plan_drawn_row(int tile, int bank, int table_id);
      logic [95:0] key;
      logic [63:0] data;
      key = random_key();
      data = random_data();
      plan_row(tile, bank, table_id, key, data, 0);
    endfunction

    function void generate_write();
      int tile;
      int table_id;
      logic [95:0] key;
      logic [95:0] fresh;
      logic [11:0] addr;
      logic [1:0] op;
      logic [95:0] junk_key;
      logic [95:0] junk_mask;
      logic [63:0] junk_data;
      bit discard;
      bit high_bank;
      bit clear;
      bit reuse;
      int bank;
      int row;
      int spare;
      int entry;
      int slot;
      tile = write_tiles[random_below(write_tiles.size())];
      table_id = table_of_tile(tile);
      draw_payload(junk_key, junk_mask, junk_data);
      fresh = random_key();
      discard = chance(write_discard_percent);
      high_bank = chance(50);
      clear = chance(write_clear_percent);
      reuse = chance(40);
      bank = random_below(BANKS);
      row = random_below(256);
      spare = random_below(4096);
      entry = random_below(write_entry_span);
      slot = random_below(1 << 20);
      if (readback_lock && readback_lock_tile == tile)
        return;
      if (tile >= tiles && !discard)
        return;
      if (discard) begin
        if (model.hashed[tile] && high_bank) begin
          op = OP_SET_ROW;
          addr = {4'(13 + spare % 3), 8'(row)};
        end else begin
          op = 2'(spare % 2);
          if (!model.hashed[tile])
            op += 2'd2;
          addr = 12'(spare);
        end
        push_write(op, tile, addr, table_id, junk_key, junk_mask, junk_data, 0);
        return;
      end
      if (model.hashed[tile]) begin
        if (clear) begin
          push_write(OP_CLEAR_ROW, tile, {4'(bank), 8'(row)}, table_id, junk_key, junk_mask, junk_data, 0);
          return;
        end
        key = fresh;
        if (pool_key[table_id].size() > 0 && reuse)
          key = pool_key[table_id][slot % pool_key[table_id].size()];
        push_write(OP_SET_ROW, tile, {4'(bank), probe_row(key, table_id, bank)}, table_id, key, junk_mask, junk_data, 0);
        return;
      end
      op = clear ? OP_CLEAR_ENTRY : OP_SET_ENTRY;
      push_write(op, tile, {5'(spare), 7'(entry)}, table_id, fresh, junk_mask, junk_data, 0);
    endfunction

    function void generate_traffic();
      bit go;
      for (int p = 0; p < PORTS; p++) begin
        int table_id;
        int pick;
        logic [95:0] key;
        longint start;
        if (stream_rate[p] == 0 || stream_tables[p].size() == 0 || search_plan[p].size() >= 2)
          continue;
        go = chance(stream_rate[p]);
        pick = random_below(stream_tables[p].size());
        table_id = stream_tables[p][pick];
        key = pick_key(table_id);
        if (!go)
          continue;
        start = 0;
        if (stream_alternate[p]) begin
          start = now + 2;
          if (search_plan[p].size() > 0)
            start = search_plan[p][search_plan[p].size() - 1].not_before + 2;
          if (start < now + 1)
            start = now + 1;
          if (start % 2 != 0)
            start++;
        end
        push_search(p, table_id, key, start);
      end
      if (write_rate == 0 || write_tiles.size() == 0 || write_plan.size() != 0)
        return;
      go = chance(write_rate);
      if (go)
        generate_write();
    endfunction

    function void apb_judge(apb_command_t command, logic [31:0] data, logic error);
      if (trace_apb)
        $display("cycle %0d: APB %s 0x%03h wdata 0x%08h -> prdata 0x%08h pslverr %b (%s)", now, command.write ? string'("write") : string'("read"),
                 command.addr, command.wdata, data, error, command.what);
      if (error !== 1'b0 && error !== 1'b1)
        fail($sformatf("APB %s of %s (0x%03h): pslverr=%b", command.write ? string'("write") : string'("read"), command.what, command.addr, error));
      else if (command.want_error >= 0 && error !== 1'(command.want_error))
        fail($sformatf("APB %s of %s (0x%03h): pslverr=%b, expected %0d", command.write ? string'("write") : string'("read"), command.what,
                       command.addr, error, command.want_error));
      else if (!command.write && ((data ^ command.want_data) & command.care) !== '0)
        fail($sformatf("APB read of %s (0x%03h): prdata=0x%08h, expected 0x%08h", command.what, command.addr, data,
                       command.want_data));
    endfunction

    function void apb_complete(apb_command_t current, logic [31:0] data, logic error);
      apb_command_t command;
      command = current;
      apb_result_data[command.ticket] = data;
      apb_result_error[command.ticket] = error;
      apb_result_cycle[command.ticket] = now;
      apb_transfers++;
      if (command.polls > 0 && error === 1'b0 && data === command.busy_data && data !== command.want_data) begin
        command.polls--;
        if (command.polls == 0)
          fail($sformatf("%s: still 0x%08h after the last poll", command.what, data));
        else
          apb_commands.push_front(command);
        return;
      end
      apb_judge(command, data, error);
    endfunction

    function int apb_post(bit write, logic [11:0] addr, logic [31:0] wdata, int want_error, logic [31:0] want_data,
                                    logic [31:0] care, string what);
      apb_command_t command;
      command.ticket = apb_next_ticket++;
      command.write = write;
      command.addr = addr;
      command.wdata = wdata;
      command.want_error = want_error;
      command.want_data = want_data;
      command.care = care;
      command.polls = 0;
      command.busy_data = '0;
      command.what = what;
      apb_commands.push_back(command);
      return command.ticket;
    endfunction

    function void expect_read(logic [11:0] addr, logic [31:0] want, int want_error, string what);
      void'(apb_post(1'b0, addr, '0, want_error, want, '1, what));
    endfunction

    function void expect_write(logic [11:0] addr, logic [31:0] wdata, int want_error, string what);
      void'(apb_post(1'b1, addr, wdata, want_error, '0, '0, what));
    endfunction

    function void expect_poll(logic [11:0] addr, logic [31:0] want, logic [31:0] busy_data, int polls, string what);
      apb_command_t command;
      command.ticket = apb_next_ticket++;
      command.write = 1'b0;
      command.addr = addr;
      command.wdata = '0;
      command.want_error = 0;
      command.want_data = want;
      command.care = '1;
      command.polls = polls;
      command.busy_data = busy_data;
      command.what = what;
      apb_commands.push_back(command);
    endfunction

    function bit core_quiet();
      for (int p = 0; p < PORTS; p++)
        if (search_plan[p].size() > 0 || search_queue[p].size() > 0 || expected[p].size() > 0)
          return 1'b0;
      return write_plan.size() == 0 && write_queue.size() == 0;
    endfunction

    task stop_traffic();
      for (int p = 0; p < PORTS; p++) begin
        stream_rate[p] = 0;
        stream_alternate[p] = 1'b0;
      end
      write_rate = 0;
    endtask

    function void print_figures();
      longint total;
      total = 0;
      for (int p = 0; p < PORTS; p++)
        total += count_results[p];
      $display("results %0d (hits %0d, misses %0d), searches accepted %0d, writes accepted %0d (discarded %0d), read-backs %0d, APB transfers %0d",
               total, count_hits, count_misses, count_search_accepted, count_write_accepted, count_discarded, count_readbacks, apb_transfers);
      $display("same-cycle pairs %0d, paired search issued later %0d, write waits %0d, search waits %0d, arbitration losses %0d, empty-mask searches %0d",
               count_beside_with, count_beside_after, count_write_waited, count_search_waited, count_lost_overlap, count_empty_mask);
    endfunction

    function int take_entry(int tile);
      int entry;
      entry = entry_next[tile];
      entry_next[tile] = (entry_next[tile] + 1 + random_below(3)) % ENTRIES;
      return entry;
    endfunction

    // a key planted in several tiles and entries of a table, so that the lowest tile and entry must win
    function void plant_ternary_key(int table_id, int copies);
      logic [95:0] key;
      logic [7:0] home;
      key = random_key();
      home = desc_tiles[table_id];
      for (int t = 0; t < MAX_TILES; t++)
        if (model.hashed[t])
          home[t] = 1'b0;
      if (home == '0)
        return;
      for (int i = 0; i < copies; i++) begin
        int tile;
        int entry;
        logic [95:0] mask;
        logic [63:0] data;
        do
          tile = random_below(tiles);
        while (!home[tile]);
        entry = take_entry(tile);
        mask = random_mask();
        if (i == 0)
          mask = '1;
        data = random_data();
        plan_entry(tile, entry, table_id, key, mask, data, 0);
      end
    endfunction

    function void plant_hashed_key(int table_id, int copies);
      logic [95:0] key;
      logic [7:0] home;
      key = random_key();
      home = desc_tiles[table_id];
      for (int t = 0; t < MAX_TILES; t++)
        if (!model.hashed[t])
          home[t] = 1'b0;
      if (home == '0)
        return;
      for (int i = 0; i < copies; i++) begin
        int tile;
        int bank;
        logic [63:0] data;
        do
          tile = random_below(tiles);
        while (!home[tile]);
        bank = random_below(BANKS);
        data = random_data();
        plan_row(tile, bank, table_id, key, data, 0);
      end
    endfunction

    function void set_streams(int rate, int tables [$]);
      for (int p = 0; p < PORTS; p++) begin
        stream_rate[p] = rate;
        stream_alternate[p] = 1'b0;
        stream_tables[p] = tables;
      end
    endfunction

  endclass

endpackage
