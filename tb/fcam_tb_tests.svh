  logic [11:0] unmapped_addresses [10] = '{12'h00C, 12'h014, 12'h018, 12'h024, 12'h03C, 12'h064, 12'h0FC, 12'h200, 12'h7F0, 12'hFFC};

  // A read-back waits for an empty write queue, so it can reach its tile one cycle after the last write, as the tile
  // takes that write up. Discarded writes hold the queue until the RB_CMD is taken, and the write after them must
  // still land in its own entry, not in the one that the tile wrote before.
  task automatic readback_behind_write();
    for (int t = 0; t < env.tiles; t++) begin
      env.push_drawn_write(OP_SET_ENTRY, t, 12'd122, 3, 1'b0, 0);
      env.push_drawn_write(OP_SET_ENTRY, t, 12'd120, 3, 1'b0, 0);
    end
    wait_writes_done();
    for (int t = 0; t < env.tiles; t++) begin
      int ticket;
      logic [95:0] key;
      ticket = env.apb_post(1'b1, REG_RB_CMD, {17'b0, 3'(t), 12'd122}, 0, '0, '0, "RB_CMD, read-back behind a write");
      while (!env.apb_result_cycle.exists(ticket)) begin
        if (env.write_plan.size() < 2)
          env.push_write(OP_CLEAR_ROW, t, 12'(env.random_below(4096)), 3, '0, '0, '0, 0);
        @(observed);
      end
      key = env.random_key();
      env.push_write(OP_SET_ENTRY, t, 12'd121, 3, key, '1, env.random_data(), 0);
      apb_sync();
      expect_readback_answer(t, 12'd122, "read-back behind a write");
      env.count_readbacks++;
      env.push_search(t % PORTS, 3, key, 0);
      check_readback(t, 12'd121, "entry written just ahead of a read-back");
      check_readback(t, 12'd120, "entry written before it");
      wait_quiet();
    end
  endtask

  // ternary and binary tables across several tiles
  task automatic run_ternary();
    int tables [$];
    start_bench();
    env.measure_matches = 1'b1;
    set_descriptor(1, 1'b1, 8'h07);
    set_descriptor(2, 1'b1, 8'h18);
    set_descriptor(3, 1'b1, 8'hFF);
    set_descriptor(4, 1'b1, 8'h00);
    set_descriptor(5, 1'b0, 8'h0F);
    set_descriptor(6, 1'b1, 8'hE0);
    set_descriptor(7, 1'b1, 8'h20);
    for (int t = 0; t < env.tiles; t++)
      env.entry_next[t] = env.random_below(8);
    for (int i = 0; i < 4; i++) begin
      env.plant_ternary_key(1, 3);
      env.plant_ternary_key(3, 3);
      env.plant_ternary_key(6, 2);
    end
    // binary table
    for (int i = 0; i < 6; i++) begin
      int tile;
      tile = 3 + env.random_below(2);
      env.push_drawn_write(OP_SET_ENTRY, tile, 12'(env.take_entry(tile)), 2, 1'b1, 0);
    end
    // the same key under two tables in one tile
    begin
      logic [95:0] key;
      key = env.random_key();
      env.plan_entry(5, 40, 7, key, '1, env.random_data(), 0);
      env.plan_entry(5, 41, 6, key, '1, env.random_data(), 0);
    end
    tables = '{1, 2, 3, 4, 5, 6, 7};
    env.set_streams(70, tables);
    env.hit_percent = 75;
    env.write_tiles = '{0, 1, 2, 3, 4, 5, 6, 7};
    env.write_discard_percent = 0;
    env.write_entry_span = 48;
    env.write_rate = 4;
    wait_cycles(3000);

    // discarded writes take no credit, so the port stays ready while they stream
    wait_quiet();
    wait_writes_done();
    expect_write_ready_high = 1'b1;
    for (int i = 0; i < 24; i++) begin
      int tile;
      int op;
      int addr;
      int table_id;
      tile = env.random_below(env.tiles);
      op = 2 + env.random_below(2);
      addr = env.random_below(4096);
      table_id = 1 + env.random_below(7);
      env.push_write(2'(op), tile, 12'(addr), table_id, env.pool_key[3][0], '1, env.random_data(), 0);
      if (i % 4 == 0)
        env.push_search(0, 3, env.pick_key(3), cycle + 2 * i);
    end
    wait_quiet();
    expect_write_ready_high = 1'b0;
    env.set_streams(60, tables);
    env.write_rate = 3;
    wait_cycles(800);
    wait_quiet();
    readback_behind_write();
    env.require(env.count_multi_tile > 0, "a key hitting in several tiles");
    env.require(env.count_multi_entry > 0, "a key hitting several entries of one tile");
    env.require(env.count_empty_mask > 0, "searches of an invalid table or empty mask");
    env.require(env.count_discarded >= 24, "discarded writes");
    end_run();
  endtask

  // hashed tables, and a table across ternary and hashed tiles
  task automatic run_hashed();
    int tables [$];
    logic [95:0] key;
    start_bench();
    env.measure_matches = 1'b1;
    write_tile_mode(8'hF4, 1'b1);
    wait_ready();
    set_descriptor(10, 1'b1, 8'h70);
    set_descriptor(11, 1'b1, 8'h86);
    set_descriptor(12, 1'b1, 8'hF0);
    set_descriptor(13, 1'b1, 8'h40);
    set_descriptor(14, 1'b0, 8'h40);
    set_descriptor(15, 1'b1, 8'h00);
    for (int t = 0; t < env.tiles; t++)
      env.entry_next[t] = env.random_below(8);

    // one key in two banks of tile 5 and in tile 6, where bank 3 of tile 5 must win
    key = env.random_key();
    env.remember_key(10, key, '1);
    env.plan_row(5, 9, 10, key, env.random_data(), 0);
    env.plan_row(5, 3, 10, key, env.random_data(), 0);
    env.plan_row(6, 0, 10, key, env.random_data(), 0);
    // high banks use the second hash
    key = env.random_key();
    env.remember_key(10, key, '1);
    env.plan_row(6, 12, 10, key, env.random_data(), 0);
    env.plan_row(6, 7, 10, key, env.random_data(), 0);
    // a row away from its hash is never probed by its key
    key = env.random_key();
    env.remember_key(10, key, '1);
    env.push_write(OP_SET_ROW, 4, {4'd2, probe_row(key, 10, 2) ^ 8'h5A}, 10, key, '0, env.random_data(), 0);
    // the same row and key under another table
    key = env.random_key();
    env.plan_row(6, 4, 13, key, env.random_data(), 0);
    env.remember_key(10, key, '1);
    // ternary tile 1 ahead of hashed tile 2 and 7
    key = env.random_key();
    env.plan_entry(1, 17, 11, key, '1, env.random_data(), 0);
    env.plan_row(2, 5, 11, key, env.random_data(), 0);
    env.plan_row(7, 11, 11, key, env.random_data(), 0);
    key = env.random_key();
    env.plan_row(2, 10, 11, key, env.random_data(), 0);
    env.plan_row(7, 1, 11, key, env.random_data(), 0);
    for (int i = 0; i < 12; i++) begin
      env.plant_hashed_key(10, 2);
      env.plant_hashed_key(12, 1 + env.random_below(3));
      env.plant_hashed_key(11, 1);
    end
    for (int i = 0; i < 4; i++)
      env.plant_ternary_key(11, 1);
    wait_plans_sent();

    tables = '{10, 11, 12, 13, 14, 15, 10, 12};
    env.set_streams(70, tables);
    env.hit_percent = 80;
    env.write_tiles = '{1, 2, 4, 5, 6, 7, 4, 5, 6, 7};
    env.write_discard_percent = 0;
    env.write_clear_percent = 25;
    env.write_entry_span = 32;
    env.write_rate = 8;
    wait_cycles(2500);

    // discarded writes to banks above 12, ternary operations on hashed tiles and hashed ones on tile 1
    env.stop_traffic();
    wait_quiet();
    for (int i = 0; i < 16; i++) begin
      int tile;
      int choice;
      int address;
      tile = 4 + env.random_below(4);
      choice = env.random_below(2);
      address = env.random_below(4096);
      if (i % 4 == 3)
        env.push_drawn_write(2'(2 + choice), 1, 12'(address), 11, 1'b1, 0);
      else if (i % 2 == 0)
        env.push_drawn_write(OP_SET_ROW, tile, {4'(13 + choice + address % 2), 8'(address)}, 12, 1'b1, 0);
      else
        env.push_drawn_write(2'(choice), tile, 12'(address), 12, 1'b1, 0);
      if (i % 3 == 0)
        env.push_search(0, 12, env.pick_key(12), cycle + 4 * i);
    end
    wait_quiet();

    // one key in two banks of one hash, written back to back and searched in every cycle meanwhile
    for (int i = 0; i < 6; i++) begin
      int tile;
      int low_bank;
      longint base;
      tile = 4 + i % 3;
      low_bank = (i < 3) ? env.random_below(3) : 7 + env.random_below(3);
      key = env.random_key();
      base = cycle + 3;
      env.plan_row(tile, low_bank, 10, key, env.random_data(), base);
      env.plan_row(tile, low_bank + 3, 10, key, env.random_data(), base + 1);
      for (int edge_offset = 1; edge_offset < 16; edge_offset++)
        env.push_search(edge_offset % PORTS, 10, key, base + edge_offset);
      wait_quiet();
    end

    // clear planted rows and search them again
    for (int i = 0; i < 6; i++) begin
      int slot;
      if (env.pool_key[12].size() == 0)
        break;
      slot = env.random_below(env.pool_key[12].size());
      key = env.pool_key[12][slot];
      for (int b = 0; b < BANKS; b++)
        for (int t = 4; t < 8; t++)
          if (env.model.row_valid[t][b][probe_row(key, 12, b)] && env.model.row_key[t][b][probe_row(key, 12, b)] == key)
            env.push_drawn_write(OP_CLEAR_ROW, t, {4'(b), probe_row(key, 12, b)}, 12, 1'b0, 0);
      env.push_search(i % PORTS, 12, key, cycle + 30 + 3 * i);
    end
    wait_quiet();
    env.set_streams(60, tables);
    env.write_rate = 5;
    wait_cycles(800);
    env.require(env.count_multi_tile > 0, "a key hitting in several tiles");
    env.require(env.count_multi_entry > 0, "a key hitting in several banks of one tile");
    env.require(env.count_high_bank_hits > 0, "hits in banks probed by the second hash");
    env.require(env.count_hashed_hits > 20, "hashed hits");
    env.require(env.count_discarded > 0, "discarded writes");
    end_run();
  endtask

  // a write one cycle before, in the same cycle as, and one cycle after a search of its entry
  task automatic ordering_case(int tile, int table_id, int port, int relation, logic [1:0] op, bit contend);
    logic [95:0] key;
    logic [11:0] addr;
    longint base;
    int bank;
    int upper;
    int entry;
    wait_tile_free(tile);
    key = env.pool_key[table_id][env.random_below(env.pool_key[table_id].size())];
    bank = env.random_below(BANKS);
    upper = env.random_below(32);
    entry = env.random_below(8);
    addr = {5'(upper), 7'(entry)};
    if (env.model.hashed[tile])
      addr = {4'(bank), probe_row(key, table_id, bank)};
    base = cycle + 4;
    env.push_write(op, tile, addr, table_id, key, '1, env.random_data(), (relation > 0) ? base + 1 : base);
    env.push_search(port, table_id, key, (relation < 0) ? base + 1 : base);
    if (contend)
      env.push_search((port + 1) % PORTS, table_id, key, (relation < 0) ? base + 1 : base);
    last_write_to[tile] = base + 2;
    wait_cycles(20);
  endtask

  // searches of one key on even edges from base + 2 to base + length
  task automatic plan_even_searches(int table_id, logic [95:0] key, longint base, int length);
    for (int edge_offset = 2; edge_offset <= length; edge_offset += 2)
      env.push_search(0, table_id, key, base + edge_offset);
  endtask

  task automatic wait_write_ready(int limit, string what);
    int waited;
    waited = 0;
    while (write_ready !== 1'b1 && waited < limit) begin
      @(observed);
      waited++;
    end
    if (write_ready !== 1'b1)
      env.fail($sformatf("%s: write_ready still low %0d cycles after the searches stopped", what, limit));
  endtask

  localparam int RELEASE_STREAM = 2800;

  // protocol model scenario: two slots of tile 0 that could free at one edge after an every-other-cycle stream
  task automatic release_pair();
    logic [95:0] first_key;
    logic [95:0] second_key;
    longint base;
    int accepted;
    wait_quiet();
    wait_writes_done();
    set_descriptor(1, 1'b1, 8'h01);
    set_descriptor(2, 1'b1, 8'h02);
    first_key = env.random_key();
    second_key = env.random_key();
    base = cycle + 4;
    env.push_write(OP_SET_ENTRY, 0, 12'd5, 1, first_key, '1, env.random_data(), base);
    env.push_write(OP_SET_ENTRY, 0, 12'd6, 1, second_key, '1, env.random_data(), base + 1);
    plan_even_searches(1, first_key, base, RELEASE_STREAM);
    while (cycle < base + 1)
      @(observed);
    if (write_ready !== 1'b0)
      env.fail("release_pair: write_ready is high with two writes to tile 0 accepted");
    wait_quiet();
    wait_write_ready(60, "release_pair");
    env.settle_tile(0, cycle);

    // both credits are back, so two writes to tile 0 go in on consecutive edges
    accepted = env.write_accept_edges.size();
    base = cycle + 3;
    env.push_drawn_write(OP_SET_ENTRY, 0, 12'd7, 1, 1'b1, base);
    env.push_drawn_write(OP_SET_ENTRY, 0, 12'd8, 1, 1'b1, base + 1);
    wait_plans_sent();
    if (env.write_accept_edges.size() != accepted + 2 || env.write_accept_edges[accepted] != base || env.write_accept_edges[accepted + 1] != base + 1)
      env.fail($sformatf("release_pair: two writes to tile 0 presented at edges %0d and %0d were not accepted at once", base, base + 1));
    wait_writes_done();
  endtask

  // protocol model scenario: a newer write to the same entry must keep its slot until the older one has freed
  task automatic release_order();
    logic [95:0] key;
    longint base;
    longint last_search;
    longint release_offset;
    key = env.random_key();
    release_offset = -1;
    for (int pass = 0; pass < 2; pass++) begin
      wait_quiet();
      wait_writes_done();
      base = cycle + 4;
      env.push_write(OP_SET_ENTRY, 0, 12'd5, 1, key, '1, env.random_data(), base);
      env.push_write(OP_SET_ENTRY, 0, 12'd5, 1, key, '1, env.random_data(), base + 1);
      plan_even_searches(1, key, base, RELEASE_STREAM);
      last_search = base + RELEASE_STREAM;

      // The first pass finds the edge at which write_ready rises after the stream, two edges after the first
      // write_release. The second pass sends searches that reach T0 in the cycles after that pulse.
      if (pass == 1 && release_offset > 0)
        for (int i = 0; i < 3; i++)
          env.push_search(1 + i, 1, key, last_search + release_offset - 4 + i);
      while (cycle < last_search)
        @(observed);
      wait_write_ready(2000, "release_order");
      if (pass == 0)
        release_offset = cycle - last_search;
      else if (cycle - last_search != release_offset)
        $display("release_order: write_ready rose %0d edges after the stream in the second pass, %0d in the first",
                 cycle - last_search, release_offset);
      wait_quiet();
      env.settle_tile(0, cycle);
      check_readback(0, 12'd5, "release_order, entry written twice");
    end
  endtask

  // The core takes an RB_CMD write about 20 cycles after its APB setup phase, so the writes start a little before
  // that and step one edge at a time past the read-back.
  localparam int TEAR_FIRST = 14;
  localparam int TEAR_STEPS = 30;

  // protocol model scenario: a write to the entry that a read-back is reading from the memories
  task automatic readback_tear();
    logic [95:0] key;
    logic [95:0] mask;
    logic [63:0] data;
    int old_answers;
    int new_answers;
    string pattern;
    pattern = "";
    old_answers = 0;
    new_answers = 0;
    wait_quiet();
    wait_writes_done();
    set_descriptor(1, 1'b1, 8'h01);
    set_descriptor(2, 1'b1, 8'h02);
    for (int d = 0; d < TEAR_STEPS; d++) begin
      key = env.random_key();
      mask = env.random_mask();
      data = env.random_data();
      env.push_write(OP_SET_ENTRY, 0, 12'(40 + d), 1, key, mask, data, 0);
    end
    wait_writes_done();

    for (int d = 0; d < TEAR_STEPS; d++) begin
      int ticket;
      longint setup;
      logic [95:0] new_key;
      logic [95:0] new_mask;
      logic [63:0] new_data;
      bit valid;
      logic [5:0] table_id;
      logic [95:0] old_key;
      logic [95:0] old_mask;
      logic [63:0] old_data;
      logic [31:0] want [9];
      logic [31:0] fresh [9];
      int reads [9];
      bit is_old;
      bit is_new;
      new_key = env.random_key();
      new_mask = env.random_mask();
      new_data = env.random_data();
      env.model.readback(3'd0, 12'(40 + d), valid, table_id, old_key, old_mask, old_data);
      want = '{old_key[31:0], old_key[63:32], old_key[95:64], old_mask[31:0], old_mask[63:32], old_mask[95:64],
               old_data[31:0], old_data[63:32], {23'b0, valid, 2'b0, table_id}};
      fresh = '{new_key[31:0], new_key[63:32], new_key[95:64], new_mask[31:0], new_mask[63:32], new_mask[95:64],
                new_data[31:0], new_data[63:32], {23'b0, 1'b1, 2'b0, 6'd2}};

      // searches on even edges only, so that the read-back takes several idle cycles
      env.pool_key[1].delete();
      env.pool_mask[1].delete();
      env.remember_key(1, old_key, old_mask);
      env.stream_tables[0] = '{1};
      env.stream_rate[0] = 100;
      env.stream_alternate[0] = 1'b1;
      wait_cycles(6);
      ticket = env.apb_post(1'b1, REG_RB_CMD, {17'b0, 3'd0, 12'(40 + d)}, 0, '0, '0, "RB_CMD, readback_tear");
      while (!env.apb_setup_cycle.exists(ticket))
        @(observed);
      setup = env.apb_setup_cycle[ticket];
      env.push_write(OP_SET_ENTRY, 0, 12'(40 + d), 2, new_key, new_mask, new_data, setup + TEAR_FIRST + d);
      apb_sync();
      env.expect_poll(REG_STATUS, 32'h5, 32'h3, 30, "STATUS during read-back, readback_tear");
      apb_sync();
      env.stream_rate[0] = 0;
      for (int i = 0; i < 9; i++)
        reads[i] = env.apb_post(1'b0, (i < 8) ? REG_RB_KEY0 + 12'(4 * i) : REG_RB_INFO, '0, 0, '0, '0, "RB_*, readback_tear");
      apb_sync();

      // the answer holds the contents before the write or after it, never a mix
      is_old = 1'b1;
      is_new = 1'b1;
      for (int i = 0; i < 9; i++) begin
        if (env.apb_result_data[reads[i]] !== want[i])
          is_old = 1'b0;
        if (env.apb_result_data[reads[i]] !== fresh[i])
          is_new = 1'b0;
      end
      if (is_old) begin
        old_answers++;
        pattern = {pattern, "o"};
      end else if (is_new) begin
        new_answers++;
        pattern = {pattern, "n"};
      end else begin
        env.fail($sformatf("readback_tear: read-back of entry %0d with a write accepted %0d edges after the RB_CMD setup phase mixes two contents",
                           40 + d, TEAR_FIRST + d));
      end
      wait_quiet();
    end
    $display("readback_tear: %0d answers before the write, %0d after it (%s by write edge from setup + %0d)", old_answers, new_answers,
             pattern, TEAR_FIRST);
    env.require(old_answers > 0 && new_answers > 0, "read-backs on both sides of a write");
    env.stream_alternate[0] = 1'b0;
    wait_writes_done();
  endtask

  // discarded writes neither wait for a search of their tile nor hold one back
  task automatic discarded_beside_waits();
    logic [95:0] key;
    longint base;
    wait_quiet();
    wait_tile_free(2);
    wait_tile_free(4);
    key = env.pool_key[24][0];

    // behind a starved search of its tile, with a write and a search of another tile after it
    env.stream_tables[0] = '{22};
    env.stream_rate[0] = 100;
    wait_cycles(8);
    base = cycle + 2;
    env.push_search(1, 22, env.random_key(), base);
    env.push_drawn_write(OP_SET_ROW, 2, 12'h123, 22, 1'b1, base + 1);
    env.push_write(OP_SET_ENTRY, 4, 12'd3, 24, key, '1, env.random_data(), base + 2);
    env.push_search(2, 24, key, base + 3);
    env.push_search(3, 22, env.random_key(), base + 3);
    last_write_to[4] = base + 2;
    wait_cycles(24);
    env.stop_traffic();
    wait_quiet();
    wait_tile_free(2);
    wait_tile_free(4);

    // queued behind a write that waits, while searches of its own tile pass it, one of them beside it
    env.stream_tables[0] = '{22};
    env.stream_rate[0] = 100;
    wait_cycles(8);
    base = cycle + 2;
    env.push_search(1, 22, env.random_key(), base);
    env.push_drawn_write(OP_SET_ENTRY, 2, 12'd5, 22, 1'b1, base + 1);
    env.push_write(OP_SET_ROW, 4, {4'd3, 8'd9}, 24, key, '1, env.random_data(), base + 2);
    env.push_search(2, 24, key, base + 2);
    env.push_search(3, 24, key, base + 3);
    env.push_write(OP_CLEAR_ROW, 7, 12'd0, 24, key, '1, env.random_data(), base + 3);
    env.push_search(2, 24, key, base + 4);
    last_write_to[2] = base + 1;
    wait_cycles(24);
    env.stop_traffic();
    wait_quiet();
  endtask

  // protocol model scenario: a write must wait for a search in the second entry of a queue
  task automatic write_behind_second_entry();
    logic [95:0] key;
    longint base;
    longint waited;
    int loser;
    wait_quiet();
    wait_tile_free(0);
    wait_tile_free(1);
    set_descriptor(1, 1'b1, 8'h01);
    set_descriptor(2, 1'b1, 8'h02);
    key = env.random_key();
    env.push_write(OP_SET_ENTRY, 0, 12'd5, 1, key, '1, env.random_data(), 0);
    wait_plans_sent();
    last_write_to[0] = cycle;
    wait_tile_free(0);
    waited = env.count_write_waited_second;

    // port 1 loses every contest with port 0 only where the port order does not alternate, else port 2 is held
    loser = PORT_ORDER_ALTERNATES ? 2 : 1;
    base = cycle + 3;
    env.push_search(0, 2, env.random_key(), base);
    env.push_search(loser, 2, env.random_key(), base);
    env.push_search(0, 2, env.random_key(), base + 1);
    env.push_search(loser, 1, key, base + 1);
    env.push_search(0, 2, env.random_key(), base + 2);
    env.push_write(OP_SET_ENTRY, 0, 12'd5, 1, key, '1, env.random_data(), base + 2);
    last_write_to[0] = base + 2;
    wait_quiet();
    env.require(env.count_write_waited_second > waited, "a write held by a search in the second entry of a queue");
  endtask

  task automatic run_ordering();
    logic [95:0] key;
    longint base;
    start_bench();
    ordering_tables();

    // set, clear and set lower, each before, beside and after the search, alone and with a losing port
    for (int relation = -1; relation <= 1; relation++)
      for (int contend = 0; contend < 2; contend++)
        for (int t = 0; t < env.tiles; t++) begin
          logic [1:0] op;
          if (env.model.hashed[t])
            op = ((relation + contend + t) % 3 == 0) ? OP_CLEAR_ROW : OP_SET_ROW;
          else
            op = ((relation + contend + t) % 3 == 0) ? OP_CLEAR_ENTRY : OP_SET_ENTRY;
          ordering_case(t, 20 + t, (t + relation + 1) % 3, relation, op, contend);
        end

    // two writes to one entry or row with searches between them, where the newest slot wins
    for (int t = 0; t < env.tiles; t++) begin
      logic [11:0] addr;
      logic [1:0] op;
      logic [63:0] first;
      logic [63:0] second;
      wait_tile_free(t);
      key = env.pool_key[20 + t][0];
      first = env.random_data();
      second = env.random_data();
      addr = 12'd30;
      op = OP_SET_ENTRY;
      if (env.model.hashed[t]) begin
        addr = {4'd9, probe_row(key, 6'(20 + t), 9)};
        op = OP_SET_ROW;
      end
      base = cycle + 4;
      env.push_write(op, t, addr, 20 + t, key, '1, first, base);
      env.push_search(t % PORTS, 20 + t, key, base + 1);
      env.push_write(op, t, addr, 20 + t, key, '1, second, base + 1);
      env.push_search((t + 1) % PORTS, 20 + t, key, base + 1);
      env.push_search((t + 2) % PORTS, 20 + t, key, base + 2);
      env.push_search((t + 3) % PORTS, 20 + t, key, base + 40);
      last_write_to[t] = base + 2;
      wait_cycles(50);
    end

    // a search that loses to a stream on port 0, and a write to its entry behind it
    for (int p = 1; p < PORTS; p++) begin
      int t;
      logic [63:0] data;
      t = (2 * p) % (env.tiles - 2);
      wait_quiet();
      wait_tile_free(t);
      key = env.pool_key[20 + t][0];
      data = env.random_data();
      env.stream_tables[0] = '{20 + t};
      env.stream_rate[0] = 100;
      wait_cycles(8);
      base = cycle + 2;
      env.push_search(p, 20 + t, key, base);
      env.push_write(OP_SET_ENTRY, t, 12'd0, 20 + t, key, '1, data, base + 1);
      last_write_to[t] = base + 2;
      wait_cycles(40);
      env.stop_traffic();
    end

    // port 0 held behind a write that waits for a starved search of two tiles, then a write to its entry behind it
    begin
      logic [63:0] data;
      logic [63:0] later;
      wait_quiet();
      wait_tile_free(3);
      key = env.pool_key[23][0];
      data = env.random_data();
      later = env.random_data();
      env.stream_tables[1] = '{24};
      env.stream_rate[1] = 100;
      wait_cycles(8);
      base = cycle + 2;
      env.push_search(3, 28, key, base);
      env.push_write(OP_SET_ENTRY, 3, 12'd1, 23, key, '1, data, base + 1);
      env.push_search(0, 23, key, base + 2);
      env.push_write(OP_SET_ENTRY, 3, 12'd0, 23, key, '1, later, base + 3);
      env.push_search(0, 23, key, base + 4);
      last_write_to[3] = base + 4;
      wait_cycles(30);
      env.stop_traffic();
      wait_quiet();
    end

    // a search beside a write to another tile, behind an earlier write to its own tile that waits for a starved search
    for (int variant = 0; variant < 2; variant++) begin
      wait_quiet();
      wait_tile_free(3);
      wait_tile_free(1);
      key = env.pool_key[23][0];
      env.stream_tables[0] = '{24};
      env.stream_rate[0] = 100;
      wait_cycles(8);
      base = cycle + 2;
      env.push_search(3, 28, key, base);
      env.push_drawn_write(OP_SET_ENTRY, 3, 12'd2, 23, 1'b1, base + 1);
      env.push_search(2, 23, key, base + 2);
      if (variant == 0)
        env.push_drawn_write(OP_SET_ENTRY, 1, 12'd2, 21, 1'b1, base + 2);
      else
        env.push_write(OP_SET_ENTRY, 3, 12'd0, 23, key, '1, env.random_data(), base + 2);
      last_write_to[1] = base + 2;
      last_write_to[3] = base + 2;
      wait_cycles(20);
      env.stop_traffic();
      wait_quiet();
    end

    discarded_beside_waits();
    write_behind_second_entry();

    env.require(env.count_beside_with > 0, "a search issued with the write accepted beside it");
    env.require(env.count_beside_after > 0, "a search accepted beside a write that lost arbitration");
    env.require(env.count_write_waited > 0, "a write held behind an earlier search of its tile");
    env.require(env.count_search_waited > 0, "a search held behind an earlier write to its tile");
    env.require(env.count_write_before > 0, "a search accepted after a write to its tile");
    env.require(env.count_write_after > 0, "a write accepted one cycle after a search of its tile");
    env.require(env.count_discard_passed > 0, "a discarded write passing a search of its tile");
    end_run();
  endtask

  // losing ports presenting every cycle
  task automatic run_contention();
    int tables [$];
    longint base;
    start_bench();
    env.measure_matches = 1'b1;
    write_tile_mode(8'(3 << (env.tiles - 2)), 1'b1);
    wait_ready();
    set_descriptor(30, 1'b1, 8'h03);
    set_descriptor(31, 1'b1, 8'h06);
    set_descriptor(32, 1'b1, 8'h0F);
    set_descriptor(33, 1'b1, 8'h04);
    set_descriptor(34, 1'b1, 8'h30);
    set_descriptor(35, 1'b1, 8'hFF);
    set_descriptor(36, 1'b1, 8'h00);
    set_descriptor(37, 1'b0, 8'hFF);
    set_descriptor(38, 1'b1, 8'(3 << (env.tiles - 2)));
    set_descriptor(39, 1'b1, 8'(3 << (env.tiles - 3)));
    for (int t = 0; t < env.tiles; t++)
      env.entry_next[t] = env.random_below(4);
    for (int i = 0; i < 3; i++) begin
      env.plant_ternary_key(30, 2);
      env.plant_ternary_key(31, 2);
      env.plant_ternary_key(32, 2);
      env.plant_ternary_key(33, 1);
      env.plant_ternary_key(34, 2);
      env.plant_ternary_key(35, 3);
      env.plant_hashed_key(38, 2);
      env.plant_hashed_key(39, 1);
      env.plant_ternary_key(39, 1);
    end
    wait_plans_sent();

    tables = '{30, 31, 32, 33, 34, 35, 36, 37, 38, 39};
    env.set_streams(100, tables);
    env.hit_percent = 70;
    env.write_tiles = '{0, 1, 2, 3, 4, 5, 6, 7};
    env.write_discard_percent = 40;
    env.write_entry_span = 24;
    env.write_rate = 6;
    wait_cycles(2000);

    // port 3 behind port 0 on one tile, without bound until port 0 stops
    env.stop_traffic();
    env.stream_tables[0] = '{33};
    env.stream_tables[3] = '{33};
    env.stream_rate[0] = 100;
    env.stream_rate[3] = 100;
    wait_cycles(200);
    env.stream_rate[0] = 0;
    wait_cycles(40);

    tables = '{30, 31, 32, 33};
    env.set_streams(100, tables);
    env.stream_tables[2] = '{36, 37, 33, 35};
    env.write_rate = 4;
    wait_cycles(1200);

    // A discarded write to tile 2 passes the searches of it that a stream on port 0 holds on ports 2 and 3. The
    // random writes above wait for a free slot most of the time, so they may bring no discarded write beside a search.
    env.stop_traffic();
    wait_quiet();
    wait_writes_done();
    env.stream_tables[0] = '{33};
    env.stream_rate[0] = 100;
    wait_cycles(8);
    base = cycle + 2;
    env.push_search(3, 33, env.pick_key(33), base);
    env.push_drawn_write(OP_CLEAR_ROW, 2, 12'h045, 33, 1'b0, base + 1);
    env.push_search(2, 33, env.pick_key(33), base + 1);
    wait_cycles(24);
    env.stop_traffic();
    wait_quiet();
    env.require(env.count_lost_overlap > 100, "searches losing arbitration");
    env.require(env.count_late_issue > 100, "searches issued later than the cycle after acceptance");
    env.require(env.count_empty_mask > 0, "searches of an invalid table or empty mask under contention");
    env.require(env.count_search_waited > 0, "searches held behind writes");
    env.require(env.count_discard_passed > 0, "discarded writes passing searches of their tiles");
    end_run();
  endtask

  // searches on two edges of every four while the flag is up, drawing nothing
  bit paired_search = 1'b0;

  task automatic search_two_of_four(int port, int table_id, logic [95:0] keys [$]);
    longint next_edge;
    int count;
    next_edge = cycle + 8 - cycle % 4;
    count = 0;
    while (paired_search) begin
      if (env.search_plan[port].size() < 2) begin
        env.push_search(port, table_id, keys[count % keys.size()], next_edge);
        next_edge += (count % 2 == 0) ? 1 : 3;
        count++;
      end
      @(observed);
    end
  endtask

  localparam int HASHED_UNDER_SEARCH = 100;

  // Every tile hashed and searched on two edges of every four, so that each idle cycle comes two cycles after a search and
  // the row bus is never free in the cycle before it. A hashed write must still complete, because its row waits in the
  // capture register for the next idle cycle.
  task automatic hashed_two_of_four();
    logic [95:0] keys [$];
    logic [95:0] written [$];
    longint slowest;
    wait_quiet();
    wait_writes_done();
    write_tile_mode(env.tile_mask, 1'b1);
    wait_ready();
    set_descriptor(43, 1'b1, env.tile_mask);
    for (int t = 0; t < env.tiles; t++) begin
      logic [95:0] key;
      key = env.random_key();
      keys.push_back(key);
      env.plan_row(t, env.random_below(BANKS), 43, key, env.random_data(), 0);
    end
    keys.push_back(env.random_key());
    wait_plans_sent();
    paired_search = 1'b1;
    fork
      search_two_of_four(0, 43, keys);
    join_none
    wait_cycles(20);

    // two writes hold every credit of the tile, and write_ready returns only when one of them completes
    slowest = 0;
    for (int t = 0; t < env.tiles; t++) begin
      longint accepted;
      for (int i = 0; i < 2; i++) begin
        logic [95:0] key;
        int bank;
        key = env.random_key();
        bank = env.random_below(BANKS);
        written.push_back(key);
        env.plan_row(t, bank, 43, key, env.random_data(), 0);
      end
      wait_plans_sent();
      accepted = cycle;
      while (write_ready !== 1'b1 && cycle < accepted + HASHED_UNDER_SEARCH)
        @(observed);
      if (write_ready !== 1'b1)
        env.fail($sformatf("no hashed write to tile %0d completed within %0d cycles while the tile was searched on two edges of every four",
                           t, HASHED_UNDER_SEARCH));
      if (cycle - accepted > slowest)
        slowest = cycle - accepted;
    end
    $display("hashed_two_of_four: write_ready back at most %0d edges after the second write to a tile", slowest);
    paired_search = 1'b0;
    wait_quiet();
    for (int i = 0; i < written.size(); i++)
      env.push_search(i % PORTS, 43, written[i], 0);
    wait_quiet();
  endtask

  // a tile searched every other cycle still completes its writes
  task automatic run_alternate();
    int tables [$];
    logic [95:0] key;
    start_bench();
    write_tile_mode(8'h20, 1'b1);
    wait_ready();
    set_descriptor(40, 1'b1, 8'h10);
    set_descriptor(41, 1'b1, 8'h20);
    set_descriptor(42, 1'b1, 8'h03);
    for (int t = 0; t < env.tiles; t++)
      env.entry_next[t] = 1;
    env.plant_ternary_key(40, 1);
    env.plant_hashed_key(41, 1);
    env.plant_ternary_key(42, 1);
    wait_plans_sent();

    env.stream_tables[0] = '{40};
    env.stream_tables[1] = '{41};
    env.stream_tables[2] = '{42};
    env.stream_rate[0] = 100;
    env.stream_rate[1] = 100;
    env.stream_rate[2] = 50;
    env.stream_alternate[0] = 1'b1;
    env.stream_alternate[1] = 1'b1;
    env.hit_percent = 90;
    wait_cycles(20);
    for (int i = 0; i < 6; i++) begin
      env.plant_ternary_key(40, 1);
      env.plant_hashed_key(41, 1);
      if (i % 2 == 0)
        env.plant_ternary_key(42, 1);
    end
    wait_plans_sent();
    wait_writes_done();

    // the same tile searched in every cycle keeps both slots, and so the port, held
    write_stall_limit = 1000000;
    env.stream_alternate[0] = 1'b0;
    wait_cycles(10);
    env.plant_ternary_key(40, 1);
    env.plant_ternary_key(40, 1);
    env.plant_ternary_key(42, 1);
    wait_cycles(1500);
    if (write_ready !== 1'b0 || env.write_plan.size() == 0)
      env.fail("write_ready rose while tile 4, searched in every cycle, held two writes");
    env.stream_alternate[0] = 1'b1;
    write_stall_limit = 3000;
    write_low_run = 0;
    wait_plans_sent();
    wait_writes_done();
    env.stop_traffic();
    wait_quiet();

    // the rows and small memories hold what the bypass showed
    for (int e = 0; e < 6; e++)
      check_readback(4, 12'(1 + 2 * e), "tile searched every other cycle");
    for (int i = 0; i < env.pool_key[41].size() && i < 3; i++) begin
      key = env.pool_key[41][i];
      for (int b = 0; b < BANKS; b++)
        if (env.model.row_valid[5][b][probe_row(key, 41, b)])
          check_readback(5, {4'(b), probe_row(key, 41, b)}, "hashed tile searched every other cycle");
    end
    env.stop_traffic();
    release_pair();
    release_order();
    hashed_two_of_four();
    tables = '{40, 41, 42};
    env.set_streams(50, tables);
    wait_cycles(300);
    end_run();
  endtask

  // searches of one key on every edge while the flag is up, drawing nothing, so the stimulus stays the same in every simulator
  bit steady_search = 1'b0;

  task automatic search_every_edge(int port, int table_id, logic [95:0] key);
    while (steady_search) begin
      if (env.search_plan[port].size() < 2)
        env.push_search(port, table_id, key, 0);
      @(observed);
    end
  endtask

  // Two sets of one entry that differ in the ignored address bits [11:7] are held in both slots of every tile, where the
  // newer one must hide the older. The entry is then read back while the tile is searched on every edge, so that a search
  // meets the read-back command at T0 and must still see the held write.
  task automatic held_slot_readbacks();
    for (int t = 0; t < env.tiles; t++)
      set_descriptor(20 + t, 1'b1, 8'(1 << t));
    for (int t = 0; t < env.tiles; t++) begin
      logic [95:0] first_key;
      logic [95:0] second_key;
      logic [95:0] second_mask;
      int upper;
      int other_upper;
      longint base;
      first_key = env.random_key();
      second_key = env.random_key();
      second_mask = env.random_mask();
      upper = env.random_below(32);
      other_upper = (upper + 1 + env.random_below(31)) % 32;
      second_key[7:0] = first_key[7:0] ^ 8'h5A;
      second_mask[7:0] = 8'hFF;
      env.push_write(OP_SET_ENTRY, t, {5'(upper), 7'd12}, 20 + t, first_key, env.random_mask(), env.random_data(), 0);
      env.push_write(OP_SET_ENTRY, t, {5'(other_upper), 7'd12}, 20 + t, second_key, second_mask, env.random_data(), 0);
      wait_plans_sent();
      base = cycle;
      env.push_search(1, 20 + t, first_key, base + 2);
      env.push_search(2, 20 + t, second_key, base + 2);
      env.push_search(3, 20 + t, first_key, base + 3);
      wait_cycles(6);
      steady_search = 1'b1;
      fork
        search_every_edge(0, 20 + t, second_key);
      join_none
      check_readback(t, 12'd12, "entry written twice, held in both slots and searched on every edge");
      steady_search = 1'b0;
      env.push_search(1, 20 + t, first_key, 0);
      env.push_search(2, 20 + t, second_key, 0);
      wait_quiet();
    end
    wait_writes_done();
  endtask

  // read-back of set, cleared and held entries, and the register map
  task automatic run_readback();
    logic [95:0] key;
    start_bench();
    env.expect_read(REG_ID, ID_BASE + env.tiles, 1'b0, "ID");
    env.expect_read(REG_ID | 12'h3, ID_BASE + env.tiles, 1'b0, "ID with paddr[1:0] set");
    env.expect_read(REG_STATUS, 32'h1, 1'b0, "STATUS after reset");
    env.expect_read(REG_CONTROL, 32'h0, 1'b0, "CONTROL");
    env.expect_write(REG_CONTROL, 32'hFFFF_FFFF, 0, "CONTROL");
    env.expect_read(REG_CONTROL, {31'b0, READ_FIRST_WRITABLE}, 1'b0, "CONTROL after a write");
    if (READ_FIRST_WRITABLE)
      env.expect_write(REG_CONTROL, 32'h0, 0, "CONTROL, back to write-first");
    env.expect_write(REG_ID, 32'h1234_5678, -1, "ID");
    env.expect_read(REG_ID, ID_BASE + env.tiles, 1'b0, "ID after a write");
    env.expect_read(REG_TILE_MODE, 32'h0, 1'b0, "TILE_MODE after reset");
    foreach (unmapped_addresses[i]) begin
      env.expect_read(unmapped_addresses[i], 32'h0, 1'b1, "an unmapped address");
      env.expect_write(unmapped_addresses[i], 32'hA5A5_5A5A, 1, "an unmapped address");
    end
    env.expect_write(REG_DESC + 12'd4 * 12'd63, 32'hFFFF_FFFF, 0, "DESC[63]");
    env.expect_read(REG_DESC + 12'd4 * 12'd63, {24'h80_0000, env.tile_mask}, 1'b0, "DESC[63] (unused bits read zero)");
    if (env.tiles < MAX_TILES)
      env.expect_write(REG_RB_CMD, {17'b0, 3'(env.tiles), 12'd0}, 1, "RB_CMD to a tile beyond the last");
    env.expect_write(REG_DESC + 12'd4 * 12'd62 + 12'd2, 32'h0000_0F5A, 0, "DESC[62] with paddr[1:0] set");
    env.expect_read(REG_DESC + 12'd4 * 12'd62, {24'h0, 8'h5A & env.tile_mask}, 1'b0, "DESC[62]");
    env.expect_write(REG_DESC + 12'd4 * 12'd62, 32'h0, 0, "DESC[62]");
    env.expect_write(REG_DESC + 12'd4 * 12'd63, 32'h0, 0, "DESC[63]");

    held_slot_readbacks();
    // every tile answers from its key, mask and result memories, with every field bit at 1 and then at 0
    for (int t = 0; t < env.tiles; t++) begin
      env.push_write(OP_SET_ENTRY, t, 12'd13, 20 + t, '1, '1, '1, 0);
      env.push_write(OP_SET_ENTRY, t, 12'd14, 20 + t, '0, '0, '0, 0);
    end
    wait_plans_sent();
    wait_writes_done();
    for (int t = 0; t < env.tiles; t++) begin
      check_readback(t, 12'd13, "entry with every field bit at 1");
      check_readback(t, 12'd14, "entry with every field bit at 0");
    end
    write_tile_mode(8'h02, 1'b1);
    wait_ready();
    set_descriptor(7, 1'b1, 8'h01);
    set_descriptor(8, 1'b1, 8'h01);
    set_descriptor(9, 1'b1, 8'h03);
    set_descriptor(50, 1'b1, 8'h04);
    for (int e = 3; e < 12; e++)
      env.push_drawn_write(OP_SET_ENTRY, 0, 12'(e), 7 + (e % 3), 1'b0, 0);
    key = env.random_key();
    env.plan_row(1, 2, 9, key, env.random_data(), 0);
    env.plan_drawn_row(1, 11, 9);
    env.plan_drawn_row(1, 6, 9);
    env.push_drawn_write(OP_CLEAR_ENTRY, 0, 12'd4, 0, 1'b0, 0);
    env.push_write(OP_CLEAR_ROW, 1, {4'd6, probe_row(env.pool_key[9][env.pool_key[9].size() - 1], 9, 6)}, 0, '0, '0, '0, 0);
    wait_plans_sent();
    wait_writes_done();

    check_readback(0, 12'd3, "set entry");
    check_readback(0, 12'd4, "cleared entry");
    check_readback(0, 12'd20, "entry never written");
    check_readback(0, {5'h15, 7'd5}, "set entry with address bits 11:7 set");
    check_readback(1, {4'd2, probe_row(key, 9, 2)}, "set hashed row");
    check_readback(1, {4'd6, probe_row(env.pool_key[9][env.pool_key[9].size() - 1], 9, 6)}, "cleared hashed row");
    check_readback(1, {4'd12, 8'd77}, "hashed row never written");

    // entries still held in bypass slots
    env.push_drawn_write(OP_SET_ENTRY, 0, 12'd6, 8, 1'b0, 0);
    wait_plans_sent();
    check_readback(0, 12'd6, "entry held in a slot");
    wait_writes_done();
    env.push_drawn_write(OP_SET_ENTRY, 0, 12'd7, 7, 1'b0, 0);
    env.push_drawn_write(OP_SET_ENTRY, 0, 12'd7, 9, 1'b0, 0);
    wait_plans_sent();
    check_readback(0, 12'd7, "entry held twice, newest slot");
    wait_writes_done();
    env.push_drawn_write(OP_CLEAR_ENTRY, 0, 12'd8, 0, 1'b0, 0);
    wait_plans_sent();
    check_readback(0, 12'd8, "clear held in a slot");
    wait_writes_done();
    check_readback(0, 12'd7, "entry after its slots released");

    // a tile searched in every cycle never answers, so the command stays busy
    env.stream_tables[0] = '{50};
    env.stream_rate[0] = 100;
    wait_cycles(10);
    env.expect_write(REG_RB_CMD, {17'b0, 3'd2, 12'd9}, 0, "RB_CMD to a tile searched in every cycle");
    env.expect_read(REG_STATUS, 32'h3, 0, "STATUS with a read-back waiting");
    env.expect_write(REG_RB_CMD, {17'b0, 3'd0, 12'd3}, 1, "RB_CMD while a read-back is busy");
    env.expect_read(REG_STATUS, 32'h3, 0, "STATUS with a read-back waiting");
    apb_sync();
    env.stream_rate[0] = 0;
    wait_quiet();
    env.expect_poll(REG_STATUS, 32'h5, 32'h3, 10, "STATUS after the searched tile went idle");
    env.expect_read(REG_RB_INFO, 32'h0, 0, "RB_INFO of an empty entry");
    apb_sync();
    check_readback(0, 12'd9, "set entry after a busy read-back");
    readback_tear();

    env.set_streams(40, '{7, 8, 9});
    env.write_tiles = '{0, 1};
    env.write_rate = 2;
    wait_cycles(400);
    end_run();
  endtask

  // an APB write that crosses a core reset at several phases
  task automatic run_apb_core_reset();
    int written;
    int refused;
    start_bench();
    written = 0;
    refused = 0;
    for (int phase = 0; phase < 36; phase++) begin
      int write_ticket;
      int read_ticket;
      logic error;
      logic [31:0] value;
      logic [31:0] got;
      int table_id;
      table_id = 16 + phase;
      value = {1'b1, 23'b0, 8'(env.next_random())};
      write_ticket = env.apb_post(1'b1, REG_DESC + 12'(4 * table_id), value, -1, '0, '0, "DESC across a core reset");
      wait_cycles(4 * phase);
      pulse_core_reset(4 + phase % 5);
      apb_sync();
      wait_cycles(8);
      read_ticket = env.apb_post(1'b0, REG_DESC + 12'(4 * table_id), '0, 0, '0, '0, "DESC after a core reset");
      apb_sync();
      error = env.apb_result_error[write_ticket];
      got = env.apb_result_data[read_ticket];
      if (error === 1'b1 && got[31] !== 1'b0)
        env.fail($sformatf("DESC[%0d] holds 0x%08h although its write returned pslverr (reset at phase %0d)", table_id, got, phase));
      value[7:0] &= env.tile_mask;
      if (error === 1'b0 && got[31] === 1'b1 && got !== value)
        env.fail($sformatf("DESC[%0d] holds 0x%08h, written 0x%08h (reset at phase %0d)", table_id, got, value, phase));
      if (error === 1'b1)
        refused++;
      if (error === 1'b0 && got === value)
        written++;
    end

    // reads across the reset, where an error reads zero
    for (int phase = 0; phase < 12; phase++) begin
      int ticket;
      logic error;
      logic [31:0] got;
      ticket = env.apb_post(1'b0, REG_ID, '0, -1, '0, '0, "ID across a core reset");
      wait_cycles(6 * phase);
      pulse_core_reset(6);
      apb_sync();
      error = env.apb_result_error[ticket];
      got = env.apb_result_data[ticket];
      if (error === 1'b1 && got !== 32'h0)
        env.fail($sformatf("ID read refused during a core reset returned prdata 0x%08h, expected 0", got));
      if (error === 1'b0 && got !== ID_BASE + env.tiles)
        env.fail($sformatf("ID read across a core reset returned 0x%08h", got));
      if (error === 1'b1)
        refused++;
    end
    env.require(refused > 0, "an APB access refused because the core was in reset");

    // presetn at each phase of a transfer, the master holding it or dropping it as a reset master would
    for (int phase = 0; phase < 20; phase++) begin
      apb_abandon = phase % 2;
      env.expect_read(REG_ID, ID_BASE + env.tiles, 0, "ID across an APB reset");
      while (apb_state != APB_SETUP)
        @(apb_observed);
      repeat (phase / 2)
        @(apb_observed);
      pulse_apb_reset(4);
      apb_sync();
      wait_cycles(40);
    end
    apb_abandon = 1'b0;
    env.require(written > 0, "an APB write landing after the core reset ended");

    // A write whose response comes more than 40 cycles after rst_n fell was performed after the reset began. With
    // pslverr 0 it was performed after the reset ended, so it must have taken effect.
    for (int phase = 0; phase < 24; phase++) begin
      int ticket;
      logic [31:0] value;
      longint fall;
      value = {1'b1, 23'b0, 8'(env.next_random())};
      value[7:0] &= env.tile_mask;
      core_reset_request = 60;
      @(observed);
      fall = cycle;
      wait_cycles(25 + phase);
      ticket = env.apb_post(1'b1, REG_DESC + 12'(4 * phase), value, -1, '0, '0, "DESC as a core reset ends");
      apb_sync();
      wait_ready();
      env.expect_read(REG_DESC + 12'(4 * phase), (env.apb_result_error[ticket] === 1'b0 && env.apb_result_cycle[ticket] > fall + 40) ? value : 32'h0,
                      0, "DESC written as a core reset ends");
      apb_sync();
    end
    wait_ready();

    // the core works after the last reset
    set_descriptor(3, 1'b1, 8'h81);
    env.plant_ternary_key(3, 2);
    wait_plans_sent();
    env.set_streams(50, '{3});
    wait_cycles(200);
    end_run();
  endtask

  // each reset alone in mid-traffic, valid held high
  task automatic run_resets();
    int tables [$];
    logic [31:0] got;
    logic error;
    start_bench();
    tables = '{1, 2, 3};
    set_descriptor(1, 1'b1, 8'h03);
    set_descriptor(2, 1'b1, 8'h3C);
    set_descriptor(3, 1'b1, 8'(3 << (env.tiles - 2)));
    env.plant_ternary_key(1, 2);
    env.plant_ternary_key(2, 2);
    env.plant_ternary_key(3, 2);
    wait_plans_sent();
    env.set_streams(100, tables);
    env.write_tiles = '{0, 1, 2, 3, 4, 5, 6, 7};
    env.write_rate = 30;
    env.write_entry_span = 8;
    write_stall_limit = 1000000;
    wait_cycles(150 + env.random_below(40));

    // core reset loses the searches in flight, and the ports reopen after the sweep
    pulse_core_reset(6);
    wait_ready();
    wait_cycles(30);
    void'(env.apb_post(1'b0, REG_DESC + 12'd4, '0, 0, '0, 32'h8000_0000, "DESC[1] after a core reset, invalid"));
    env.expect_read(REG_TILE_MODE, 32'h0, 1'b0, "TILE_MODE after a core reset");

    // keys written before the reset are searched in every tile, where nothing of them may remain
    set_descriptor(1, 1'b1, 8'hFF);
    set_descriptor(2, 1'b1, 8'hFF);
    set_descriptor(3, 1'b1, 8'hFF);
    env.hit_percent = 100;
    wait_cycles(300);
    env.hit_percent = 80;

    // presetn alone with an APB read in its access phase, the core undisturbed
    set_descriptor(1, 1'b1, 8'h03);
    set_descriptor(2, 1'b1, 8'h3C);
    env.plant_ternary_key(1, 1);
    env.plant_ternary_key(2, 1);
    apb_sync();
    env.expect_read(REG_DESC + 12'd8, 32'h8000_003C, 0, "DESC[2] read across an APB reset");
    apb_reset_in_access(5);
    // an access in the first pclk cycle after presetn ends
    apb_reset_request = 4;
    while (presetn !== 1'b0)
      @(apb_observed);
    env.expect_read(REG_DESC + 12'd4, 32'h8000_0003, 0, "DESC[1] in the first cycle after presetn");
    apb_sync();
    env.expect_read(REG_DESC + 12'd8, 32'h8000_003C, 0, "DESC[2] after an APB reset");
    apb_sync();
    env.require(apb_held_transfers > 0, "an APB transfer held across presetn");

    // the master drops its transfer at presetn, so a bridge left out of reset would answer a transfer that is gone
    apb_abandon = 1'b1;
    env.expect_read(REG_DESC + 12'd8, 32'h8000_003C, 0, "DESC[2] retried after an abandoned transfer");
    apb_reset_in_access(4);
    apb_abandon = 1'b0;

    // presetn between transfers clears the pslverr of the last response
    env.expect_read(unmapped_addresses[0], 32'h0, 1, "an unmapped address before an APB reset");
    apb_sync();
    pulse_apb_reset(4);
    wait_cycles(300);

    // an access taken while the core is in reset is refused
    core_reset_request = 400;
    wait_cycles(20);
    env.expect_read(REG_ID, 32'h0, 1, "ID while the core is in reset");
    env.expect_write(REG_TILE_MODE, 32'hFF, 1, "TILE_MODE while the core is in reset");
    apb_sync();
    pulse_core_reset(0);
    wait_ready();
    env.expect_read(REG_TILE_MODE, 32'h0, 1'b0, "TILE_MODE after a refused write");
    set_descriptor(1, 1'b1, 8'h03);
    set_descriptor(3, 1'b1, 8'(3 << (env.tiles - 2)));
    env.plant_ternary_key(1, 1);
    env.plant_ternary_key(3, 2);
    wait_cycles(100);

    // the shortest core reset, during a write burst
    env.write_rate = 90;
    wait_cycles(17);
    pulse_core_reset(4);
    wait_ready();
    env.write_rate = 20;
    wait_cycles(100);
    env.require(env.count_lost_in_reset > 0, "searches lost in a core reset");
    env.require(env.count_first_cycle_accept > 0, "a search accepted in the first cycle the port is ready after reset");
    end_run();
  endtask

  // every entry of every tile, every table on every port, and hashed mode in every tile
  logic [95:0] fill_key [MAX_TILES][ENTRIES];
  int          fill_table [MAX_TILES][ENTRIES];
  logic [95:0] fill_group_key [MAX_TILES][16];
  logic [7:0]  fill_tiles [TABLES];
  bit          fill_valid [TABLES];
  logic [95:0] fill_row_key [MAX_TILES][BANKS];
  int          fill_row_table [MAX_TILES][BANKS];

  int          lowest_entries;

  // a wild entry below an entry of its group hides it from the entry's own key, so one bit that only the entry
  // ignores is flipped in the key, if there is one.
  function automatic logic [95:0] lowest_key(int tile, int entry);
    logic [95:0] key;
    bit hit;
    logic [14:0] index;
    logic [63:0] data;
    for (int i = -1; i < 96; i++) begin
      if (i >= 0 && env.model.entry_mask[tile][entry][i])
        continue;
      key = fill_key[tile][entry];
      if (i >= 0)
        key[i] = ~key[i];
      env.model.search(8'(1 << tile), 6'(fill_table[tile][entry]), key, hit, index, data);
      if (hit && index[6:0] == 7'(entry)) begin
        lowest_entries++;
        return key;
      end
    end
    return fill_key[tile][entry];
  endfunction

  task automatic program_fill_descriptors();
    for (int t = 0; t < TABLES; t++)
      set_descriptor(t, fill_valid[t], fill_tiles[t]);
  endtask

  task automatic run_fill();
    logic [95:0] key;
    logic [95:0] mask;
    logic [63:0] data;
    int group;
    int upper;
    int wild;
    int place;
    int extra;
    start_bench();
    env.measure_matches = 1'b1;
    // the run writes and searches every entry of every tile, so each tile beyond six gives it more time
    watchdog_cycles = watchdog_cycles + 25000 * (env.tiles - 6);

    // table t lives in tiles t/16 and t/16 + 4, and some descriptors leave one of them out or are invalid
    for (int t = 0; t < TABLES; t++) begin
      extra = env.random_below(256);
      place = env.random_below(4);
      fill_tiles[t] = 8'(extra) | (8'h11 << (t / 16));
      if (place == 0)
        fill_tiles[t][t / 16] = 1'b0;
      fill_valid[t] = (t % 8) != 5;
    end

    // Each entry belongs to one of 16 groups of its tile, which is also its table. Entries of a group share the
    // key above the tile and entry bytes, so that an entry that ignores its entry byte hits beside another one.
    for (int t = 0; t < env.tiles; t++)
      for (int g = 0; g < 16; g++)
        fill_group_key[t][g] = env.random_key();
    for (int e = 0; e < ENTRIES; e++)
      for (int t = 0; t < env.tiles; t++) begin
        group = env.random_below(16);
        upper = env.random_below(32);
        wild = env.random_below(100);
        data = env.random_data();
        mask = '1;
        for (int i = 0; i < 3; i++) begin
          place = env.random_below(80);
          mask[16 + place] = 1'b0;
        end
        if (wild < 12)
          mask[7:0] = 8'h00;
        key = {fill_group_key[t][group][95:16], 8'(t), 8'(e)};
        fill_key[t][e] = key;
        fill_table[t][e] = 16 * (t % 4) + group;
        env.push_write(OP_SET_ENTRY, t, {5'(upper), 7'(e)}, fill_table[t][e], key, mask, data, 0);
      end
    fork
      program_fill_descriptors();
    join_none
    wait_plans_sent();
    wait_writes_done();
    while (env.apb_commands.size() > 0 || apb_state != APB_IDLE || env.desc_valid[TABLES - 1] != fill_valid[TABLES - 1])
      @(observed);

    // each entry by its own key, on every port in turn
    for (int e = 0; e < ENTRIES; e++)
      for (int t = 0; t < env.tiles; t++)
        env.push_search((t + e) % PORTS, fill_table[t][e], fill_key[t][e], 0);
    wait_quiet();

    // each entry as the lowest match of its tile, with every table valid in both of its tiles
    for (int t = 0; t < TABLES; t++) begin
      logic [7:0] home;
      home = (8'h11 << (t / 16)) & env.tile_mask;
      if (!fill_valid[t] || (fill_tiles[t] & home) != home)
        set_descriptor(t, 1'b1, fill_tiles[t] | home);
    end
    lowest_entries = 0;
    for (int e = 0; e < ENTRIES; e++)
      for (int t = 0; t < env.tiles; t++)
        env.push_search((t + e + 2) % PORTS, fill_table[t][e], lowest_key(t, e), 0);
    wait_quiet();
    $display("%0d of %0d entries searched as the lowest match of their tile", lowest_entries, ENTRIES * env.tiles);
    env.require(lowest_entries >= ENTRIES * env.tiles - 4, "entries searched as the lowest match of their tile");
    for (int t = 0; t < TABLES; t++)
      if (env.desc_valid[t] != fill_valid[t] || env.desc_tiles[t] != (fill_tiles[t] & env.tile_mask))
        set_descriptor(t, fill_valid[t], fill_tiles[t]);

    // the key of one group under the table of another, and one group with any entry byte
    for (int t = 0; t < env.tiles; t++)
      for (int i = 0; i < 24; i++) begin
        int e;
        int other;
        e = env.random_below(ENTRIES);
        other = env.random_below(ENTRIES);
        group = env.random_below(16);
        key = fill_key[t][e];
        env.push_search(i % PORTS, 16 * (t % 4) + group, key, 0);
        key[7:0] = 8'(other);
        env.push_search((i + 1) % PORTS, fill_table[t][e], key, 0);
      end
    wait_quiet();

    // read-back while the tile is searched, and while it writes another entry
    for (int t = 0; t < env.tiles; t++) begin
      int e;
      int other;
      e = env.random_below(ENTRIES);
      other = env.random_below(ENTRIES);
      key = env.random_key();
      mask = env.random_mask();
      data = env.random_data();
      env.stream_tables[t % PORTS] = '{fill_table[t][e]};
      env.pool_key[fill_table[t][e]].delete();
      env.pool_mask[fill_table[t][e]].delete();
      env.remember_key(fill_table[t][e], fill_key[t][e], '1);
      env.hit_percent = 100;
      env.stream_rate[t % PORTS] = 100;
      fork
        check_readback(t, 12'(e), "filled tile under searches");
        begin
          wait_cycles(200);
          env.stream_rate[t % PORTS] = 70;
        end
      join
      env.stop_traffic();
      wait_quiet();
      env.push_write(OP_SET_ENTRY, t, 12'(other), fill_table[t][other], key, mask, data, 0);
      wait_plans_sent();
      check_readback(t, 12'(e), "filled tile while it writes another entry");
      check_readback(t, 12'(other), "entry written while read back");
    end

    // rewrites under searches in every tile
    for (int t = 0; t < TABLES; t++) begin
      env.pool_key[t].delete();
      env.pool_mask[t].delete();
    end
    for (int t = 0; t < env.tiles; t++)
      for (int i = 0; i < 6; i++) begin
        int e;
        e = env.random_below(ENTRIES);
        env.remember_key(fill_table[t][e], fill_key[t][e], '1);
      end
    for (int p = 0; p < PORTS; p++) begin
      env.stream_tables[p].delete();
      for (int t = 0; t < 16; t++)
        env.stream_tables[p].push_back(16 * p + t);
    end
    env.hit_percent = 90;
    for (int p = 0; p < PORTS; p++)
      env.stream_rate[p] = 40;
    env.write_tiles = '{0, 1, 2, 3, 4, 5, 6, 7};
    env.write_entry_span = ENTRIES;
    env.write_rate = 10;
    wait_cycles(3000);
    wait_quiet();
    wait_writes_done();
    for (int e = 0; e < ENTRIES; e++)
      for (int t = 0; t < env.tiles; t++)
        env.push_search((t + e + 1) % PORTS, fill_table[t][e], fill_key[t][e], 0);
    wait_quiet();

    // hashed rows in every bank of every tile, some written twice and searched as they are written
    write_tile_mode(8'hFF, 1'b1);
    wait_ready();
    for (int t = 0; t < TABLES; t++) begin
      env.pool_key[t].delete();
      env.pool_mask[t].delete();
    end
    for (int b = 0; b < BANKS; b++)
      for (int t = 0; t < env.tiles; t++)
        for (int i = 0; i < 4; i++) begin
          int table_id;
          table_id = env.table_of_tile(t);
          key = env.random_key();
          data = env.random_data();
          env.plan_row(t, b, table_id, key, data, 0);
        end
    wait_plans_sent();
    for (int t = 0; t < TABLES; t++)
      for (int i = 0; i < env.pool_key[t].size() && i < 48; i++)
        env.push_search((t + i) % PORTS, t, env.pool_key[t][i], 0);
    wait_quiet();
    for (int t = 0; t < env.tiles; t++)
      for (int b = 0; b < BANKS; b += 3) begin
        int table_id;
        logic [63:0] later;
        longint base;
        table_id = env.table_of_tile(t);
        key = env.random_key();
        data = env.random_data();
        later = env.random_data();
        base = cycle + 3;
        env.plan_row(t, b, table_id, key, data, base);
        env.push_search((t + b) % PORTS, table_id, key, base);
        env.plan_row(t, b, table_id, key, later, base + 1);
        env.push_search((t + b + 1) % PORTS, table_id, key, base + 1);
        env.push_search((t + b + 2) % PORTS, table_id, key, base + 2);
        env.push_search((t + b + 3) % PORTS, table_id, key, base + 5);
        wait_cycles(12);
      end
    wait_quiet();

    // a row in every bank of every tile cleared, or given another key of the same hashes, as its old key is searched
    for (int t = 0; t < env.tiles; t++)
      for (int b = 0; b < BANKS; b++) begin
        fill_row_table[t][b] = env.table_of_tile(t);
        fill_row_key[t][b] = env.random_key();
        env.plan_row(t, b, fill_row_table[t][b], fill_row_key[t][b], env.random_data(), 0);
      end
    wait_writes_done();
    for (int t = 0; t < env.tiles; t++)
      for (int b = 0; b < BANKS; b++) begin
        logic [11:0] addr;
        logic [7:0] twist;
        longint base;
        key = fill_row_key[t][b];
        addr = {4'(b), probe_row(key, 6'(fill_row_table[t][b]), b)};
        base = cycle + 3;
        if ((t + b) % 2 == 0) begin
          env.push_drawn_write(OP_CLEAR_ROW, t, addr, fill_row_table[t][b], 1'b0, base);
        end else begin
          // bytes 0 and 8 enter both hashes unrotated, so the same change to both keeps the row
          twist = 8'(1 + env.random_below(255));
          key[7:0] ^= twist;
          key[71:64] ^= twist;
          env.push_write(OP_SET_ROW, t, addr, fill_row_table[t][b], key, '1, env.random_data(), base);
          env.push_search((t + b + 3) % PORTS, fill_row_table[t][b], key, base + 3);
        end
        env.push_search((t + b) % PORTS, fill_row_table[t][b], fill_row_key[t][b], base);
        env.push_search((t + b + 1) % PORTS, fill_row_table[t][b], fill_row_key[t][b], base + 1);
        env.push_search((t + b + 2) % PORTS, fill_row_table[t][b], fill_row_key[t][b], base + 2);
        wait_cycles(14);
      end
    wait_quiet();

    // one key in two banks of one hash in every tile, written back to back and searched in every cycle meanwhile
    for (int t = 0; t < env.tiles; t++) begin
      int table_id;
      int low_bank;
      longint base;
      table_id = env.table_of_tile(t);
      low_bank = (t % 2) ? 7 + env.random_below(3) : env.random_below(3);
      key = env.random_key();
      base = cycle + 3;
      env.plan_row(t, low_bank, table_id, key, env.random_data(), base);
      env.plan_row(t, low_bank + 3, table_id, key, env.random_data(), base + 1);
      for (int edge_offset = 1; edge_offset < 16; edge_offset++)
        env.push_search(edge_offset % PORTS, table_id, key, base + edge_offset);
      wait_quiet();
    end

    // rows rewritten while searches probe them
    for (int p = 0; p < PORTS; p++)
      env.stream_rate[p] = 70;
    env.write_clear_percent = 20;
    env.write_rate = 30;
    wait_cycles(2000);
    env.stop_traffic();
    wait_quiet();

    for (int t = 0; t < env.tiles; t++) begin
      int table_id;
      table_id = env.table_of_tile(t);
      key = env.pool_key[table_id][0];
      place = env.random_below(BANKS);
      check_readback(t, {4'(place), probe_row(key, 6'(table_id), place)}, "hashed tile");
    end
    end_run();
  endtask

  // tile mode changes refused while busy and accepted when idle
  task automatic run_mode();
    int ticket;
    bit sweeping;
    start_bench();
    set_descriptor(1, 1'b1, 8'h04);
    set_descriptor(2, 1'b1, 8'h20);
    set_descriptor(3, 1'b1, 8'h08);
    set_descriptor(4, 1'b1, 8'h10);
    set_descriptor(5, 1'b1, 8'h18);
    env.plant_ternary_key(1, 1);
    env.plant_ternary_key(2, 1);
    env.plant_ternary_key(3, 1);
    wait_plans_sent();
    wait_writes_done();

    // a held slot in tile 2 refuses its change, while tile 5 alone may change
    env.plant_ternary_key(1, 1);
    wait_plans_sent();
    write_tile_mode(8'h04, 1'b0);
    write_tile_mode(8'h20, 1'b1);
    wait_ready();
    env.require(env.model.hashed[5], "tile 5 switched to hashed");
    env.plant_hashed_key(2, 2);
    wait_plans_sent();
    env.set_streams(50, '{1, 2});
    wait_cycles(200);
    wait_quiet();

    // a search starved at port 3 and a write behind it keep tiles 3 and 4 busy
    env.stream_tables[0] = '{3};
    env.stream_tables[1] = '{4};
    env.stream_rate[0] = 100;
    env.stream_rate[1] = 100;
    wait_cycles(6);
    env.push_search(3, 5, env.random_key(), 0);
    wait_cycles(4);
    env.push_drawn_write(OP_SET_ENTRY, 3, 12'd9, 3, 1'b1, 0);
    wait_cycles(20);
    write_tile_mode(8'h28, 1'b0);
    write_tile_mode(8'h30, 1'b0);
    env.stream_rate[1] = 0;
    wait_cycles(40);
    env.stop_traffic();
    wait_quiet();
    wait_writes_done();

    // tile 2 idle becomes hashed and loses its entries
    write_tile_mode(8'h24, 1'b1);
    ticket = env.apb_post(1'b0, REG_STATUS, '0, 0, '0, '0, "STATUS during the clearing sweep");
    apb_sync();
    sweeping = ready_phase == READY_HELD;
    wait_cycles(30);
    if (sweeping && ready_phase == READY_HELD && env.apb_result_data[ticket][0] !== 1'b0)
      env.fail($sformatf("STATUS 0x%08h during the clearing sweep, expected bit 0 low", env.apb_result_data[ticket]));
    wait_ready();
    env.expect_read(REG_STATUS, 32'h1, 1'b0, "STATUS after the clearing sweep");
    env.set_streams(60, '{1, 2, 3});
    wait_cycles(100);
    env.plant_hashed_key(1, 1);
    env.plant_hashed_key(1, 1);
    wait_cycles(200);
    wait_quiet();
    check_readback(2, {4'd0, 8'd0}, "hashed row after the mode change");

    // and back to ternary, also clearing tile 5
    wait_writes_done();
    write_tile_mode(8'h00, 1'b1);
    wait_ready();
    check_readback(5, 12'd0, "ternary entry after the mode change");
    env.plant_ternary_key(1, 1);
    env.plant_ternary_key(2, 1);
    env.set_streams(60, '{1, 2, 3});
    wait_cycles(200);
    // the current value under traffic closes the ports for two edges and changes nothing
    write_tile_mode(env.tile_mode, 1'b1);
    wait_cycles(50);
    refusal_matrix();
    env.require(env.count_mode_windows >= 20, "ready outputs held low for TILE_MODE writes");
    end_run();
  endtask

  function automatic bit search_queued_for(int tile);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < env.search_queue[p].size(); i++)
        if (env.search_queue[p][i].tiles[tile])
          return 1'b1;
    return 1'b0;
  endfunction

  // a queued search alone keeps a tile from changing mode, on every port and for every tile
  task automatic refusal_matrix();
    int last;
    int spare;
    last = env.tiles - 1;
    spare = env.tiles - 2;
    wait_quiet();
    wait_writes_done();
    write_tile_mode(8'(1 | (1 << spare)), 1'b1);
    wait_ready();
    for (int t = 0; t < last; t++) begin
      set_descriptor(40 + t, 1'b1, 8'((1 << t) | (1 << last)));
      set_descriptor(56 + t, 1'b1, 8'((1 << t) | (1 << spare)));
    end
    set_descriptor(47, 1'b1, 8'(1 | (1 << last)));
    set_descriptor(48, 1'b1, 8'(1 << last));
    set_descriptor(49, 1'b1, 8'h01);
    set_descriptor(50, 1'b1, 8'((1 << spare) | (1 << last)));
    set_descriptor(51, 1'b1, 8'h03);
    set_descriptor(52, 1'b1, 8'h02);
    set_descriptor(62, 1'b1, 8'(1 | (1 << spare)));

    // ports 1 to 3 behind a stream on port 0, which starves port 1 only where the port order does not alternate
    for (int p = 1; p < PORTS; p++)
      for (int t = 0; t < env.tiles; t++) begin
        logic [95:0] key;
        bit busy;
        key = env.random_key();
        env.stream_tables[0] = (t == last) ? '{49} : '{48};
        env.stream_rate[0] = 100;
        wait_cycles(4);
        env.push_search(p, (t == last) ? 47 : 40 + t, key, 0);
        wait_cycles(6);
        busy = search_queued_for(t);
        write_tile_mode(env.tile_mode ^ 8'(1 << t), !busy);
        wait_quiet();

        // a change that was taken is undone, so that the later cases find the modes they were written for
        if (!busy) begin
          wait_ready();
          write_tile_mode(env.tile_mode ^ 8'(1 << t), 1'b1);
          wait_ready();
        end
      end

    // port 0, then port 1, behind a write that waits for a search on port 3, which the other of the two starves
    for (int held = 0; held < 2; held++)
      for (int t = 0; t < env.tiles; t++) begin
        logic [95:0] key;
        logic [95:0] row_key;
        logic [63:0] data;
        bit near;
        key = env.random_key();
        row_key = env.random_key();
        data = env.random_data();
        near = t < spare;
        env.stream_tables[1 - held] = near ? '{48} : '{52};
        env.stream_rate[1 - held] = 100;
        wait_cycles(4);
        env.push_search(3, near ? 50 : 51, key, 0);
        wait_cycles(4);
        env.plan_row(near ? spare : 0, 0, 50, row_key, data, 0);
        wait_cycles(4);
        env.push_search(held, near ? 56 + t : (t == spare) ? 62 : 47, key, 0);
        wait_cycles(6);
        write_tile_mode(env.tile_mode ^ 8'(1 << t), 1'b0);
        wait_quiet();
      end
  endtask

  // tile mode changes taken while another clear ends, where the ports stay closed until every tile has cleared
  bit     overlap_watching = 1'b0;
  longint overlap_closed_from = 0;
  longint overlap_closed_to = -1;
  int     overlap_tile = 0;
  string  overlap_case = "";
  int     overlap_offsets [$];

  task automatic watch_overlap();
    while (overlap_watching) begin
      @(observed);
      if (cycle >= overlap_closed_from && cycle < overlap_closed_to) begin
        for (int p = 0; p < PORTS; p++)
          if (search_accept_now[p])
            env.fail($sformatf("port %0d accepted a search at edge %0d while tile %0d clears (%s)", p, cycle, overlap_tile, overlap_case));
        if (write_accept_now)
          env.fail($sformatf("a write was accepted at edge %0d while tile %0d clears (%s)", cycle, overlap_tile, overlap_case));
      end
      if (result_valid[0] === 1'b1 && !result_is(0, 1'b0, '0, '0))
        env.fail($sformatf("port 0: search returned %s, expected a miss (%s)",
                           env.describe_result(result_hit[0], result_index[0], result_data[0]), overlap_case));
    end
  endtask

  // rows of a hashed tile where a ternary search of the table and key reads, row K[8s+7:8s] of bank s and row t of
  // bank 12, each with key bit 0 set and away from the probe rows of its own key
  task automatic plant_overlap_rows(int tile, int table_id, logic [95:0] key);
    for (int s = 0; s < BANKS; s++) begin
      logic [95:0] row_key;
      logic [7:0] row;
      row_key = env.random_key();
      row_key[0] = 1'b1;
      row = (s < 12) ? key[8*s +: 8] : 8'(table_id);
      if (probe_row(row_key, 6'(table_id), s) == row)
        row_key[8] = ~row_key[8];
      env.push_write(OP_SET_ROW, tile, {4'(s), row}, table_id, row_key, '1, env.random_data(), 0);
    end
    wait_plans_sent();
  endtask

  // A change of tile `changed` taken `aim` cycles before the edge after which the clear in progress would open the
  // ports, with a search of the table on port 0 and a discarded write waiting meanwhile. delay is the number of clk
  // cycles from an APB setup phase to the cycle in which the core takes the access.
  // A read-back of tile 0 waits too from an aim of 4 on. Taken closer to the end, a change is still being judged when
  // every tile shows init_done, and the command may leave before the change takes effect.
  task automatic overlap_change(int changed, int table_id, logic [95:0] key, longint ready_at, longint delay, int aim,
                                logic [11:0] readback_addr, string what);
    bit readback;
    int ticket;
    longint taken;
    overlap_case = $sformatf("%s, taken about %0d cycles before the clear ends", what, aim);
    overlap_tile = changed;
    overlap_closed_from = cycle;
    overlap_closed_to = 64'h7FFF_FFFF_FFFF;
    readback = aim >= 4;
    if (readback) begin
      env.expect_write(REG_RB_CMD, {17'b0, 3'd0, readback_addr}, 0, {"RB_CMD while a tile clears, ", what});
      apb_sync();
    end

    // tile 0 is ternary, so a set of a hashed row is discarded
    env.push_write(OP_SET_ROW, 0, 12'h0A5, 0, key, '1, '0, ready_at - 12);
    fork
      begin
        while (cycle < ready_at - 12)
          @(observed);
        steady_search = 1'b1;
        search_every_edge(0, table_id, key);
      end
    join_none

    ticket = env.apb_next_ticket;
    write_tile_mode(env.tile_mode ^ 8'(1 << changed), 1'b1, ready_at - aim - delay);
    taken = env.apb_setup_cycle[ticket] + delay;
    overlap_closed_to = env.apb_setup_cycle[ticket] + 262;
    overlap_offsets.push_back(int'(ready_at - taken));
    if (readback)
      env.expect_read(REG_STATUS, 32'h2, 0, {"STATUS while a tile clears with a read-back waiting, ", what});
    apb_sync();
    wait_ready();
    wait_cycles(20);
    steady_search = 1'b0;
    wait_quiet();
    if (readback) begin
      expect_readback_answer(0, readback_addr, what);
      env.count_readbacks++;
    end
  endtask

  // The edge after which the ports reopen from the clear of an accepted TILE_MODE write, and the APB delay it shows.
  // The register is not read back, so that the transfers of the next change still fit into the clear at 833 ps.
  task automatic change_idle_tile(int tile, output longint ready_at, output longint delay);
    int ticket;
    wait_quiet();
    ticket = env.apb_next_ticket;
    write_tile_mode(env.tile_mode ^ 8'(1 << tile), 1'b1, -1, 1'b0);
    if (ready_phase != READY_HELD)
      env.fail($sformatf("ports not held for the clear of tile %0d", tile));
    ready_at = mode_fall + 261;
    delay = mode_fall - 1 - env.apb_setup_cycle[ticket];
  endtask

  function automatic int offset_missing(int low, int high);
    bit seen [int];
    foreach (overlap_offsets[i])
      seen[overlap_offsets[i]] = 1'b1;
    for (int offset = low; offset <= high; offset++)
      if (!seen.exists(offset))
        return offset;
    return -1;
  endfunction

  function automatic string offsets_text();
    string text;
    text = "";
    foreach (overlap_offsets[i])
      text = {text, $sformatf(" %0d", overlap_offsets[i])};
    return text;
  endfunction

  // The change is aimed 2 to 10 cycles ahead of the end of the other clear, so that the edges at which that clear
  // alone would let every tile's init_done be seen high fall into the first cycles of the new change.
  localparam int OVERLAP_AIM_FIRST = 2;
  localparam int OVERLAP_AIM_LAST = 10;
  localparam int OVERLAP_RETRIES = 6;

  int          overlap_ours;
  int          overlap_other;
  int          overlap_tables [2];
  logic [95:0] overlap_key;
  longint      overlap_init_edges;

  function automatic int overlap_table(int tile);
    return (tile == overlap_ours) ? overlap_tables[0] : overlap_tables[1];
  endfunction

  // one change of each kind: beside another tile's clear, a second change of a tile at the end of its own clear, and
  // a change at the end of the initialization after rst_n
  task automatic overlap_step(int kind, int aim);
    longint ready_at;
    longint delay;
    int ticket;
    int hashed;
    int ternary;
    hashed = env.model.hashed[overlap_ours] ? overlap_ours : overlap_other;
    ternary = (hashed == overlap_ours) ? overlap_other : overlap_ours;
    case (kind)
      0: begin
        change_idle_tile(ternary, ready_at, delay);
        overlap_change(hashed, overlap_table(hashed), overlap_key, ready_at, delay, aim, 12'd7, "change beside another clear");
        plant_overlap_rows(ternary, overlap_table(ternary), overlap_key);
      end
      1: begin
        change_idle_tile(ternary, ready_at, delay);
        overlap_change(ternary, overlap_table(ternary), overlap_key, ready_at, delay, aim, 12'd7,
                       "second change of a tile at the end of its own clear");
      end
      default: begin
        wait_quiet();
        ticket = env.apb_next_ticket;
        write_tile_mode(env.tile_mode, 1'b1);
        apb_sync();
        delay = mode_fall - 1 - env.apb_setup_cycle[ticket];
        pulse_core_reset(6);
        ready_at = core_rise + overlap_init_edges;
        set_descriptor(overlap_tables[0], 1'b1, 8'(1 << overlap_ours));
        overlap_change(overlap_ours, overlap_tables[0], overlap_key, ready_at, delay, aim, 12'd7,
                       "change at the end of the initialization after rst_n");
      end
    endcase
  endtask

  // APB drifts against clk by a cycle now and then, so an aim that no change reached is taken again
  task automatic overlap_sweep(int kind, string what);
    overlap_offsets.delete();
    for (int aim = OVERLAP_AIM_FIRST; aim <= OVERLAP_AIM_LAST; aim++)
      overlap_step(kind, aim);
    for (int retry = 0; retry < OVERLAP_RETRIES && offset_missing(4, 5) >= 0; retry++)
      overlap_step(kind, offset_missing(4, 5));
    $display("mode_change_overlap: changes taken%s cycles before %s", offsets_text(), what);
    env.require(offset_missing(4, 5) < 0, {"changes taken 4 and 5 cycles before ", what});
  endtask

  task automatic run_mode_change_overlap();
    start_bench();

    // every byte of the key and the table at least 32, above the rows that the first clearing steps reach
    overlap_key = env.random_key();
    for (int i = 0; i < 12; i++)
      overlap_key[8*i + 5] = 1'b1;
    overlap_ours = 1;
    overlap_other = env.tiles - 2;
    overlap_tables = '{44, 45};
    env.push_write(OP_SET_ENTRY, 0, 12'd7, 3, env.random_key(), env.random_mask(), env.random_data(), 0);
    set_descriptor(overlap_tables[0], 1'b1, 8'(1 << overlap_ours));
    set_descriptor(overlap_tables[1], 1'b1, 8'(1 << overlap_other));
    write_tile_mode(8'(1 << overlap_ours), 1'b1);
    wait_ready();
    plant_overlap_rows(overlap_ours, overlap_tables[0], overlap_key);
    wait_writes_done();
    overlap_watching = 1'b1;
    fork
      watch_overlap();
    join_none

    // the hashed tile with rows becomes ternary as the other tile's clear ends, the two tiles taking turns
    overlap_sweep(0, "another clear ends");
    overlap_sweep(1, "the first clear of the tile ends");

    // the length of the initialization from the first reset
    wait_quiet();
    wait_writes_done();
    pulse_core_reset(6);
    wait_ready();
    overlap_init_edges = last_rise - core_rise;
    overlap_sweep(2, "the initialization ends");
    overlap_watching = 1'b0;
    end_run();
  endtask
