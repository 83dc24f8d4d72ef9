module fcam_b1_tb;

  // delays in whole picoseconds, so that no simulator rounds a clock period
  timeunit 1ps;
  timeprecision 1ps;

  import fcam_tb_pkg::*;

  localparam bit PORT_ORDER_ALTERNATES = 1'b1;
  localparam bit READ_FIRST_WRITABLE = 1'b1;

  `include "fcam_tb_common.svh"
  `include "fcam_tb_tests.svh"

  // CONTROL[0] written while no search is accepted beside a write, so the edge it lands on does not matter
  task automatic set_read_first(bit value);
    env.expect_write(REG_CONTROL, {31'b0, value}, 0, "CONTROL");
    apb_sync();
    read_first = value;
    env.expect_read(REG_CONTROL, {31'b0, value}, 0, "CONTROL after a write");
    apb_sync();
  endtask

  // a write of the entry one edge before a write and search of it accepted together, on tile 0
  task automatic pair_probe(string what);
    logic [95:0] key;
    longint base;
    longint old_before;
    longint new_before;
    wait_writes_done();
    key = env.random_key();
    old_before = count_pair_old;
    new_before = count_pair_new;
    base = cycle + 4;
    env.push_write(OP_SET_ENTRY, 0, 12'd3, 62, key, '1, env.random_data(), base);
    env.push_write(OP_SET_ENTRY, 0, 12'd3, 62, key, '1, env.random_data(), base + 1);
    env.push_search(2, 62, key, base + 1);
    env.push_search(3, 62, key, base + 2);
    wait_quiet();
    if (read_first)
      env.require(count_pair_old > old_before, {"a search taking the old contents beside a write, ", what});
    else
      env.require(count_pair_new > new_before, {"a search taking the new contents beside a write, ", what});
  endtask

  // CONTROL over APB and through both resets
  task automatic run_control();
    start_bench();
    set_descriptor(62, 1'b1, 8'h01);
    env.expect_read(REG_CONTROL, 32'h0, 0, "CONTROL after both resets");
    env.expect_read(REG_CONTROL | 12'h3, 32'h0, 0, "CONTROL with paddr[1:0] set");
    env.expect_write(REG_CONTROL, 32'hFFFF_FFFF, 0, "CONTROL, every bit set");
    env.expect_read(REG_CONTROL, 32'h1, 0, "CONTROL after every bit was written 1");
    env.expect_write(REG_CONTROL, 32'hFFFF_FFFE, 0, "CONTROL, every bit but 0 set");
    env.expect_read(REG_CONTROL, 32'h0, 0, "CONTROL after bit 0 was written 0");
    env.expect_write(REG_CONTROL | 12'h2, 32'h1, 0, "CONTROL with paddr[1:0] set");
    env.expect_read(REG_CONTROL, 32'h1, 0, "CONTROL after a write with paddr[1:0] set");
    apb_sync();
    read_first = 1'b1;
    pair_probe("CONTROL[0] written 1");
    set_read_first(1'b0);
    pair_probe("CONTROL[0] written 0");
    set_read_first(1'b1);

    // presetn alone keeps the bit
    pulse_apb_reset(4);
    env.expect_read(REG_CONTROL, 32'h1, 0, "CONTROL after presetn alone");
    apb_sync();
    pair_probe("after presetn alone");

    // rst_n alone clears it
    pulse_core_reset(6);
    wait_ready();
    if (read_first)
      env.fail("internal, the read-first bit of the bench survived a core reset");
    env.expect_read(REG_CONTROL, 32'h0, 0, "CONTROL after rst_n alone");
    apb_sync();
    set_descriptor(62, 1'b1, 8'h01);
    pair_probe("after rst_n alone");

    // both resets at once
    set_read_first(1'b1);
    apb_reset_request = 5;
    pulse_core_reset(6);
    while (presetn !== 1'b1)
      @(observed);
    wait_ready();
    env.expect_read(REG_CONTROL, 32'h0, 0, "CONTROL after both resets at once");
    apb_sync();

    // an access while the core is in reset is refused and changes nothing
    core_reset_request = 400;
    wait_cycles(20);
    env.expect_write(REG_CONTROL, 32'h1, 1, "CONTROL while the core is in reset");
    env.expect_read(REG_CONTROL, 32'h0, 1, "CONTROL while the core is in reset");
    apb_sync();
    pulse_core_reset(0);
    wait_ready();
    env.expect_read(REG_CONTROL, 32'h0, 0, "CONTROL after a write refused in reset");
    apb_sync();
    set_descriptor(62, 1'b1, 8'h01);
    pair_probe("after a write refused in reset");
    set_read_first(1'b1);
    pair_probe("CONTROL[0] written 1 again");
    end_run();
  endtask

  // the entry or row that the key hits in the tile now, so that a write of it changes the result, else a low one
  function automatic logic [11:0] entry_of(int tile, int table_id, logic [95:0] key, int pick);
    bit hit;
    logic [14:0] index;
    logic [63:0] data;
    env.model.search(8'(1 << tile), 6'(table_id), key, hit, index, data);
    if (env.model.hashed[tile])
      return hit ? index[11:0] : {4'(pick % 3), probe_row(key, 6'(table_id), pick % 3)};
    return {5'(env.random_below(32)), hit ? index[6:0] : 7'(pick % 4)};
  endfunction

  function automatic logic [1:0] set_op(int tile);
    return env.model.hashed[tile] ? OP_SET_ROW : OP_SET_ENTRY;
  endfunction

  // a write one edge before, at the same edge as, or one edge after a search of its entry
  task automatic relation_case(int tile, int port, int relation, bit contend);
    logic [95:0] key;
    logic [11:0] addr;
    longint base;
    wait_tile_free(tile);
    key = env.pool_key[20 + tile][env.random_below(env.pool_key[20 + tile].size())];
    addr = entry_of(tile, 20 + tile, key, env.random_below(4));
    base = cycle + 4;
    env.push_write(set_op(tile), tile, addr, 20 + tile, key, '1, env.random_data(), (relation > 0) ? base + 1 : base);
    env.push_search(port, 20 + tile, key, (relation < 0) ? base + 1 : base);
    if (contend)
      env.push_search(port ^ 1, 20 + tile, key, (relation < 0) ? base + 1 : base);
    last_write_to[tile] = base + 2;
    wait_cycles(20);
  endtask

  // the pair of a second write to the entry and a search of it, some edges after the first write
  task automatic delayed_pair(int tile, bit same_entry, int delay, int port);
    logic [95:0] key;
    logic [11:0] addr;
    logic [11:0] other;
    longint base;
    wait_quiet();
    wait_tile_free(tile);
    key = env.pool_key[20 + tile][env.random_below(env.pool_key[20 + tile].size())];
    addr = entry_of(tile, 20 + tile, key, 1);
    other = env.model.hashed[tile] ? {4'd11, 8'(env.random_below(256))} : 12'd100;
    base = cycle + 4;
    env.push_write(set_op(tile), tile, same_entry ? addr : other, 20 + tile, key, '1, env.random_data(), base);
    env.push_write(set_op(tile), tile, addr, 20 + tile, key, '1, env.random_data(), base + delay);
    env.push_search(port, 20 + tile, key, base + delay);
    env.push_search((port + 1) % PORTS, 20 + tile, key, base + delay + 1);
    last_write_to[tile] = base + delay;
    wait_quiet();
  endtask

  int ternary_delays [8] = '{1, 2, 5, 300, 770, 776, 782, 790};

  // same-edge pairs and the delayed cases of the ordering tables
  task automatic run_read_first();
    logic [95:0] key;
    longint base;
    start_bench();
    ordering_tables();

    // before, beside and after, alone and with ports 0 and 1 both on the tile, in both settings
    for (int setting = 1; setting >= 0; setting--) begin
      wait_quiet();
      set_read_first(setting);
      for (int relation = -1; relation <= 1; relation++)
        for (int contend = 0; contend < 2; contend++)
          for (int t = 0; t < env.tiles; t++)
            relation_case(t, (t + relation + 1) % 4, relation, contend);
    end
    env.require(count_pair_old >= 8, "same-edge pairs returning the old contents");
    env.require(count_pair_new >= 8, "same-edge pairs returning the new contents");
    wait_quiet();
    set_read_first(1'b1);

    // a pair behind an earlier write to its tile that waits for a search starved by port 1
    for (int variant = 0; variant < 2; variant++) begin
      logic [63:0] first;
      wait_quiet();
      wait_tile_free(3);
      wait_tile_free(4);
      key = env.pool_key[23][0];
      first = env.random_data();
      env.stream_tables[1] = '{24};
      env.stream_rate[1] = 100;
      wait_cycles(8);
      base = cycle + 2;
      env.push_search(3, 28, env.random_key(), base);
      if (variant == 0)
        env.push_write(OP_SET_ENTRY, 3, 12'd1, 23, key, '1, first, base + 1);
      else
        env.push_drawn_write(OP_SET_ROW, 4, 12'h321, 24, 1'b1, base + 1);
      env.push_write(OP_SET_ENTRY, 3, 12'd1, 23, key, '1, env.random_data(), base + 2);
      env.push_search(0, 23, key, base + 2);
      env.push_search(2, 23, key, base + 4);
      last_write_to[3] = base + 2;
      last_write_to[4] = base + 1;
      wait_cycles(40);
      env.stop_traffic();
      wait_quiet();
    end
    env.require(count_pair_search_first > 0, "a search issued ahead of the write accepted beside it");

    // a pair whose search is held at its queue head by a stream on port 0, on ports 1 to 3
    for (int p = 1; p < PORTS; p++)
      for (int t = 0; t < env.tiles; t += 2) begin
        int tile;
        tile = (t + p) % env.tiles;
        wait_quiet();
        wait_tile_free(tile);
        key = env.pool_key[20 + tile][0];
        env.stream_tables[0] = '{20 + tile};
        env.stream_rate[0] = 100;
        wait_cycles(8);
        base = cycle + 2;
        env.push_write(set_op(tile), tile, entry_of(tile, 20 + tile, key, 0), 20 + tile, key, '1, env.random_data(), base);
        env.push_search(p, 20 + tile, key, base);
        env.push_search(p, 20 + tile, key, base + 1);
        last_write_to[tile] = base;
        wait_cycles(30);
        env.stop_traffic();
      end
    env.require(count_pair_held > 0, "a write waiting for the search accepted beside it");

    // the tile idle or busy with a write to another entry, and a second write to the entry mid-sweep
    foreach (ternary_delays[i]) begin
      delayed_pair(i % 4, 1'b0, ternary_delays[i], i % PORTS);
      delayed_pair(i % 4, 1'b1, ternary_delays[i], (i + 1) % PORTS);
    end
    for (int delay = 1; delay <= 14; delay++) begin
      delayed_pair(4 + delay % 2, 1'b0, delay, delay % PORTS);
      delayed_pair(4 + delay % 2, 1'b1, delay, (delay + 2) % PORTS);
    end
    env.require(count_pair_together > 20, "writes issued together with the search accepted beside them");
    env.require(env.count_search_waited > 0, "a search held behind an earlier write to its tile");
    env.require(env.count_write_waited > 0, "a write held behind a search");
    $display("same-edge pairs: %0d old, %0d new, %0d issued together, %0d with the write held, %0d with the search first",
             count_pair_old, count_pair_new, count_pair_together, count_pair_held, count_pair_search_first);
    end_run();
  endtask

  // ports 0 and 1 contending for one tile, with ports 2 and 3 behind them
  task automatic run_port_alternation();
    longint wins [PORTS];
    longint contests;
    start_bench();
    set_descriptor(40, 1'b1, 8'h04);
    set_descriptor(41, 1'b1, 8'h0C);
    set_descriptor(42, 1'b1, 8'h08);
    set_descriptor(43, 1'b1, 8'h01);
    env.entry_next[2] = 0;
    for (int i = 0; i < 12; i++)
      env.plant_ternary_key(40, 1);
    env.plant_ternary_key(41, 2);
    env.plant_ternary_key(42, 2);
    env.plant_ternary_key(43, 2);
    wait_plans_sent();
    wait_writes_done();
    set_read_first(1'b1);

    // every port on tile 2, and port 3 also on tile 3 with a write to it behind its search
    env.hit_percent = 95;
    env.stream_tables[0] = '{40};
    env.stream_tables[1] = '{40};
    env.stream_tables[2] = '{40};
    env.stream_tables[3] = '{41};
    for (int p = 0; p < PORTS; p++)
      env.stream_rate[p] = 100;
    write_stall_limit = 1000000;
    wait_cycles(20);
    for (int p = 0; p < PORTS; p++)
      wins[p] = port_wins[p];
    contests = count_contend01;
    env.push_drawn_write(OP_SET_ENTRY, 3, 12'd9, 42, 1'b1, 0);
    wait_cycles(2000);
    for (int p = 0; p < PORTS; p++)
      wins[p] = port_wins[p] - wins[p];
    contests = count_contend01 - contests;
    $display("ports 0 and 1 contending: %0d contests, wins %0d %0d %0d %0d", contests, wins[0], wins[1], wins[2], wins[3]);
    if (wins[0] - wins[1] > 2 || wins[1] - wins[0] > 2)
      env.fail($sformatf("ports 0 and 1 won %0d and %0d of %0d contests, they should alternate", wins[0], wins[1], contests));
    if (wins[2] != 0 || wins[3] != 0)
      env.fail($sformatf("ports 2 and 3 issued %0d and %0d searches while ports 0 and 1 streamed to their tile", wins[2], wins[3]));
    env.require(contests >= 1900, "ports 0 and 1 contending on every edge");

    // port 1 alone ahead of 2 and 3, then port 2 ahead of 3
    env.stream_rate[0] = 0;
    wait_cycles(200);
    env.stream_rate[1] = 0;
    wait_cycles(200);
    env.stop_traffic();
    wait_quiet();
    write_stall_limit = 3000;
    write_low_run = 0;
    wait_writes_done();

    // Random rates with writes to the contended tiles, in both settings. The streams search tile 2 in nearly every
    // cycle, so two writes to it hold write_ready low until they stop, and the stall limit applies from then on.
    for (int setting = 0; setting < 2; setting++) begin
      env.set_streams(70, '{40, 41, 43, 40});
      env.stream_rate[2] = 40;
      env.stream_rate[3] = 40;
      env.hit_percent = 85;
      env.write_tiles = '{0, 2, 3};
      env.write_entry_span = 12;
      env.write_rate = 2;
      write_stall_limit = 1000000;
      wait_cycles(2500);
      env.stop_traffic();
      write_stall_limit = 3000;
      write_low_run = 0;
      wait_quiet();
      set_read_first(setting);
    end
    env.require(env.count_lost_overlap > 1000, "searches losing arbitration");
    $display("wins %0d %0d %0d %0d, losses %0d %0d %0d %0d", port_wins[0], port_wins[1], port_wins[2], port_wins[3],
             port_lost[0], port_lost[1], port_lost[2], port_lost[3]);
    end_run();
  endtask

  // same-edge pairs on one port, a write of a key of the table and a search of it, while the flag is up
  bit pairs_running [PORTS];

  task automatic pair_stream(int port, int table_id, int tile, int spacing, int offset);
    longint next_edge;
    next_edge = cycle + spacing + offset - cycle % spacing;
    while (pairs_running[port]) begin
      if (env.search_plan[port].size() == 0 && env.write_plan.size() == 0 && env.pool_key[table_id].size() > 0) begin
        logic [95:0] key;
        int pick;
        if (next_edge < cycle + 2)
          next_edge += spacing * ((cycle + 2 - next_edge + spacing - 1) / spacing);
        pick = env.random_below(4);
        key = env.pool_key[table_id][env.random_below(env.pool_key[table_id].size())];
        env.push_write(set_op(tile), tile, entry_of(tile, table_id, key, pick), table_id, key, '1, env.random_data(), next_edge);
        env.push_search(port, table_id, key, next_edge);
        next_edge += spacing;
      end
      @(observed);
    end
  endtask

  task automatic start_pairs(int port, int table_id, int tile, int spacing, int offset);
    pairs_running[port] = 1'b1;
    fork
      pair_stream(port, table_id, tile, spacing, offset);
    join_none
  endtask

  task automatic stop_pairs();
    for (int p = 0; p < PORTS; p++)
      pairs_running[p] = 1'b0;
  endtask

  // each reset alone in mid-traffic with read-first set
  task automatic run_read_first_resets();
    int tables [$];
    longint old_before;
    longint new_before;
    start_bench();
    write_tile_mode(8'h08, 1'b1);
    wait_ready();
    tables = '{1, 2, 3};
    set_descriptor(1, 1'b1, 8'h03);
    set_descriptor(2, 1'b1, 8'h34);
    set_descriptor(3, 1'b1, 8'(3 << (env.tiles - 2)));
    set_descriptor(4, 1'b1, 8'h08);
    env.plant_ternary_key(1, 2);
    env.plant_ternary_key(2, 2);
    env.plant_ternary_key(3, 2);
    env.plant_hashed_key(4, 3);
    wait_plans_sent();
    set_read_first(1'b1);
    env.set_streams(100, tables);
    env.stream_rate[3] = 0;
    start_pairs(3, 4, 3, 10, 0);
    write_stall_limit = 1000000;
    wait_cycles(150 + env.random_below(40));
    env.require(count_pair_old > 0, "same-edge pairs with read-first set before the core reset");

    // rst_n alone: the searches in flight are lost, CONTROL reads 0 from the first access after the reset
    stop_pairs();
    apb_after_core_reset = 1'b1;
    core_reset_request = 6;
    wait_cycles(2);
    env.expect_read(REG_CONTROL, 32'h0, 0, "CONTROL in the first cycle after rst_n rises");
    while (rst_n !== 1'b1)
      @(observed);
    apb_sync();
    apb_after_core_reset = 1'b0;
    wait_ready();
    wait_cycles(30);
    env.expect_read(REG_DESC + 12'd16, 32'h0, 0, "DESC[4] after a core reset");

    // with the bit back at 0 the pairs return the new contents
    write_tile_mode(8'h08, 1'b1);
    wait_ready();
    set_descriptor(4, 1'b1, 8'h08);
    env.plant_hashed_key(4, 3);
    wait_plans_sent();
    new_before = count_pair_new;
    start_pairs(3, 4, 3, 10, 0);
    wait_cycles(400);
    env.require(count_pair_new > new_before, "same-edge pairs returning the new contents after a core reset");
    stop_pairs();
    env.stop_traffic();
    wait_quiet();

    // presetn alone: CONTROL and the core keep going, with a read of it in its access phase
    wait_writes_done();
    write_tile_mode(8'h08, 1'b1);
    wait_ready();
    set_descriptor(1, 1'b1, 8'h03);
    set_descriptor(2, 1'b1, 8'h34);
    set_descriptor(4, 1'b1, 8'h08);
    env.plant_ternary_key(1, 1);
    env.plant_ternary_key(2, 1);
    env.plant_hashed_key(4, 3);
    wait_plans_sent();
    set_read_first(1'b1);
    env.set_streams(100, tables);
    env.stream_rate[3] = 0;
    start_pairs(3, 4, 3, 10, 0);
    wait_cycles(100);
    env.expect_read(REG_CONTROL, 32'h1, 0, "CONTROL read across an APB reset");
    apb_reset_in_access(5);
    old_before = count_pair_old;
    apb_reset_request = 4;
    while (presetn !== 1'b0)
      @(apb_observed);
    env.expect_read(REG_CONTROL, 32'h1, 0, "CONTROL in the first cycle after presetn");
    apb_sync();
    wait_cycles(300);
    env.require(count_pair_old > old_before, "same-edge pairs returning the old contents after presetn");
    env.require(apb_held_transfers > 0, "an APB transfer held across presetn");

    // the shortest core reset, during a write burst, with a search in the first cycle that the ports open
    env.write_tiles = '{0, 1, 2};
    env.write_entry_span = 8;
    env.write_rate = 60;
    wait_cycles(17);
    pulse_core_reset(4);
    wait_ready();
    env.expect_read(REG_CONTROL, 32'h0, 0, "CONTROL after the second core reset");
    apb_sync();
    env.write_rate = 0;
    wait_cycles(100);
    stop_pairs();
    env.require(env.count_lost_in_reset > 0, "searches lost in a core reset");
    env.require(env.count_first_cycle_accept > 0, "a search accepted in the first cycle the port is ready after reset");
    end_run();
  endtask

  // CONTROL[0] changed with pairs in flight, where only a pair beside the change may take either contents
  task automatic change_read_first(bit value);
    read_first_either = 1'b1;
    env.expect_write(REG_CONTROL, {31'b0, value}, 0, "CONTROL under traffic");
    apb_sync();
    read_first = value;
    wait_cycles(4);
    read_first_either = 1'b0;
  endtask

  task automatic run_control_change();
    start_bench();
    write_tile_mode(8'h30, 1'b1);
    wait_ready();
    for (int t = 0; t < 6; t++)
      set_descriptor(20 + t, 1'b1, 8'(1 << t));
    set_descriptor(29, 1'b1, 8'h33);
    for (int t = 0; t < 4; t++)
      for (int i = 0; i < 3; i++)
        env.plant_ternary_key(20 + t, 1);
    for (int t = 4; t < 6; t++)
      for (int i = 0; i < 4; i++)
        env.plant_hashed_key(20 + t, 1);
    wait_plans_sent();
    wait_writes_done();
    write_stall_limit = 1000000;

    for (int round = 0; round < 10; round++) begin
      bit value;
      value = (round % 2) == 0;

      // pairs under contention, judged exactly with the bit known
      env.set_streams(50, '{20, 21, 29, 24, 25});
      env.hit_percent = 90;
      start_pairs(0, 24, 4, 12, 0);
      start_pairs(1, 25, 5, 12, 6);
      wait_cycles(300);
      stop_pairs();
      env.stop_traffic();
      wait_quiet();

      // pairs alone on their tiles, one edge of twelve each, while the bit changes
      start_pairs(0, 24, 4, 12, 0);
      start_pairs(1, 25, 5, 12, 6);
      start_pairs(2, 23, 3, 600, 3);
      wait_cycles(20 + round);
      change_read_first(value);
      wait_cycles(30);
      stop_pairs();
      wait_quiet();
      env.expect_read(REG_CONTROL, {31'b0, value}, 0, "CONTROL after a change under traffic");
      apb_sync();
    end
    $display("pairs beside a change of CONTROL[0]: %0d in the order taken, %0d in the other; same-edge pairs %0d old, %0d new",
             count_either_kept, count_either_swapped, count_pair_old, count_pair_new);
    env.require(count_either_kept + count_either_swapped > 0, "same-edge pairs beside a change of CONTROL[0]");
    env.require(count_pair_old > 20 && count_pair_new > 20, "same-edge pairs in both settings");
    end_run();
  endtask

  // Read-first pairing. Tile y is searched by ports 0 and 1 at every edge, which holds a search S of tiles x and y on
  // port 2, accepted beside a write Wa to tile z. A write Wb to S's entry in tile x, accepted three edges later, must
  // wait until S has issued, and the searches of tile x that ports 0 and 1 switch to wait for Wb.
  bit          pairing_running = 1'b0;
  int          pairing_table = 0;
  longint      pairing_accepted = -1;
  longint      pairing_result = -1;
  bit          pairing_hit;
  logic [14:0] pairing_index;
  logic [63:0] pairing_data;
  longint      pairing_results [2][$];

  task automatic pairing_stream(int port, logic [95:0] key);
    while (pairing_running) begin
      if (env.search_plan[port].size() < 2)
        env.push_search(port, pairing_table, key, 0);
      @(observed);
    end
  endtask

  task automatic pairing_monitor();
    while (pairing_running) begin
      @(observed);
      if (search_accept_now[2] && pairing_accepted < 0)
        pairing_accepted = cycle;
      if (result_valid[2] === 1'b1 && pairing_result < 0) begin
        pairing_result = cycle;
        pairing_hit = result_hit[2];
        pairing_index = result_index[2];
        pairing_data = result_data[2];
      end
      for (int p = 0; p < 2; p++)
        if (result_valid[p] === 1'b1)
          pairing_results[p].push_back(cycle);
    end
  endtask

  // the ports switch from tile y to tile x after the edges that remain queued
  task automatic pairing_switch(int table_id);
    pairing_table = table_id;
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < env.search_plan[p].size(); i++)
        env.search_plan[p][i].table_id = 6'(table_id);
  endtask

  localparam int PAIRING_TILE_X = 1;
  localparam int PAIRING_TILE_Y = 2;
  localparam int PAIRING_TILE_Z = 3;
  localparam int PAIRING_ENTRY = 9;

  int pairing_landings [$];

  // One case, where a write of 0 to CONTROL starts at edge a + 5 and the ports switch `lead` edges after the edge at
  // which the core applies it, or with CONTROL[0] left at 1 `lead` edges after edge a + 5. The clk cycles from an APB
  // setup phase to the core drift by one every few cases as pclk slides against clk, so the switch is placed from the
  // edge that a TILE_MODE write of the current value shows just before.
  task automatic pairing_case(int lead, bit change, logic [95:0] key, inout logic [63:0] old_data);
    longint base;
    longint switch_at;
    longint landing;
    longint apb_delay;
    logic [63:0] new_data;
    int other_entry;
    logic [95:0] other_key;
    logic [63:0] other_data;
    int ticket;
    int accepted;
    int late;
    string what;
    what = change ? $sformatf("CONTROL written 0 from edge a + 5, ports switching at edge %0d from the one at which the core takes it", lead)
                  : $sformatf("CONTROL left at 1, ports switching at edge a + %0d", 5 + lead);
    wait_quiet();
    wait_tile_free(PAIRING_TILE_X);
    wait_tile_free(PAIRING_TILE_Z);
    apb_delay = 0;
    if (change) begin
      ticket = env.apb_next_ticket;
      write_tile_mode(env.tile_mode, 1'b1);
      apb_sync();
      apb_delay = mode_fall - 1 - env.apb_setup_cycle[ticket];
    end
    if (!read_first)
      set_read_first(1'b1);
    new_data = env.random_data();

    // tile y taken at every edge by ports 0 and 1
    pairing_accepted = -1;
    pairing_result = -1;
    pairing_results[0].delete();
    pairing_results[1].delete();
    pairing_table = 50;
    pairing_running = 1'b1;
    fork
      pairing_stream(0, key);
      pairing_stream(1, key);
      pairing_monitor();
    join_none
    wait_cycles(8);

    // S and Wa at edge a, Wb at edge a + 3, where a is counted from a pclk falling edge when CONTROL is written
    other_entry = 20 + env.random_below(16);
    other_key = env.random_key();
    other_data = env.random_data();
    accepted = env.write_accept_edges.size();
    base = cycle + 2;
    if (change) begin
      apb_sync();
      @(apb_observed);
      base = cycle + 26;
    end
    env.push_search(2, 52, key, base);
    env.push_write(OP_SET_ENTRY, PAIRING_TILE_Z, 12'(other_entry), 53, other_key, '1, other_data, base);
    env.push_write(OP_SET_ENTRY, PAIRING_TILE_X, 12'(PAIRING_ENTRY), 52, key, '1, new_data, base + 3);
    last_write_to[PAIRING_TILE_Z] = base;
    last_write_to[PAIRING_TILE_X] = base + 3;
    if (change) begin
      apb_align(base + 5);
      ticket = env.apb_post(1'b1, REG_CONTROL, 32'h0, 0, '0, '0, "CONTROL, read-first cleared while a search waits");
      while (!env.apb_setup_cycle.exists(ticket))
        @(observed);
      switch_at = env.apb_setup_cycle[ticket] + apb_delay + 1 + lead;
    end else begin
      while (cycle < base + 5)
        @(observed);
      switch_at = base + 5 + lead;
    end
    while (cycle < switch_at)
      @(observed);
    pairing_switch(51);
    wait_cycles(40);
    pairing_running = 1'b0;
    wait_quiet();
    if (change) begin
      apb_sync();
      read_first = 1'b0;
    end

    // S returns the old contents, and the searches of tile x return at least two edges after it
    if (env.write_accept_edges.size() != accepted + 2 || pairing_accepted != base || env.write_accept_edges[accepted] != base
        || env.write_accept_edges[accepted + 1] != base + 3) begin
      env.fail($sformatf("read_first_pairing, %s: S and the writes were not accepted at edges %0d and %0d", what, base, base + 3));
      return;
    end
    if (pairing_result < 0) begin
      env.fail($sformatf("read_first_pairing, %s: no result for the search accepted at edge %0d", what, base));
      return;
    end
    if (pairing_result - ISSUE_TO_RESULT <= base + 3)
      env.fail($sformatf("read_first_pairing, %s: the search issued at edge %0d, before the write to its entry was accepted",
                         what, pairing_result - ISSUE_TO_RESULT));
    if (pairing_hit !== 1'b1 || pairing_index !== {3'(PAIRING_TILE_X), 5'b0, 7'(PAIRING_ENTRY)} || pairing_data !== old_data)
      env.fail($sformatf("read_first_pairing, %s: the search accepted at edge %0d beside a write to tile %0d returned %s, expected %s",
                         what, base, PAIRING_TILE_Z, env.describe_result(pairing_hit, pairing_index, pairing_data),
                         env.describe_result(1'b1, {3'(PAIRING_TILE_X), 5'b0, 7'(PAIRING_ENTRY)}, old_data)));
    late = 0;
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < pairing_results[p].size(); i++) begin
        if (pairing_results[p][i] == pairing_result || pairing_results[p][i] == pairing_result + 1)
          env.fail($sformatf("read_first_pairing, %s: port %0d returned at edge %0d, so a search of tile %0d issued at edge %0d, not after edge %0d at which the write accepted at edge %0d can issue at the earliest",
                             what, p, pairing_results[p][i], PAIRING_TILE_X, pairing_results[p][i] - ISSUE_TO_RESULT,
                             pairing_result - ISSUE_TO_RESULT + 1, base + 3));
        if (pairing_results[p][i] > pairing_result + 1)
          late++;
      end
    env.require(late > 0, $sformatf("searches of tile %0d behind the write to its entry, %s", PAIRING_TILE_X, what));

    // the core takes CONTROL in the cycle after which it applies the bit
    if (change) begin
      landing = env.apb_setup_cycle[ticket] + apb_delay + 1;
      pairing_landings.push_back(int'(landing - (pairing_result - ISSUE_TO_RESULT)));
    end
    old_data = new_data;
  endtask

  task automatic run_read_first_pairing();
    logic [95:0] key;
    logic [63:0] old_data;
    bit seen [int];
    string text;
    start_bench();
    set_descriptor(50, 1'b1, 8'(1 << PAIRING_TILE_Y));
    set_descriptor(51, 1'b1, 8'(1 << PAIRING_TILE_X));
    set_descriptor(52, 1'b1, 8'((1 << PAIRING_TILE_X) | (1 << PAIRING_TILE_Y)));
    key = env.random_key();
    old_data = env.random_data();
    env.push_write(OP_SET_ENTRY, PAIRING_TILE_X, 12'(PAIRING_ENTRY), 52, key, '1, old_data, 0);
    wait_writes_done();
    write_stall_limit = 1000000;

    // switching 12 to 35 edges after the setup phase of the CONTROL write, about 20 edges before the core takes it
    for (int lead = -8; lead <= 15; lead++)
      pairing_case(lead, 1'b1, key, old_data);
    for (int lead = 0; lead < 4; lead++)
      pairing_case(7 * lead, 1'b0, key, old_data);

    text = "";
    foreach (pairing_landings[i]) begin
      seen[pairing_landings[i]] = 1'b1;
      text = {text, $sformatf(" %0d", pairing_landings[i])};
    end
    $display("read_first_pairing: CONTROL taken at edges%s from the edge at which the search issues", text);
    env.require(seen.exists(0) && seen.exists(1), "CONTROL taken at the edge at which the search issues and at the next");
    end_run();
  endtask

  // every port on its own pair of tiles, searching every cycle, with read-first set
  task automatic run_workload();
    start_bench();
    workload_tables();
    set_read_first(1'b1);
    workload_measure();
    env.require(count_pair_accepted > 0, "searches accepted beside a write to their tiles during the workload");
    end_run();
  endtask

  // the tests of the A0 bench with CONTROL[0] left at 0, one or more to a run with + between their names
  task automatic run_a0_tests();
    string names [$];
    int from;
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == "+") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    foreach (names[i]) begin
      test_name = names[i];
      if (i > 0)
        next_test();
      more_tests = i < names.size() - 1;
      watchdog_cycles = cycle + ((test_name == "a0_ordering" || test_name == "a0_fill" || test_name == "a0_readback") ? 150000 : 100000);
      case (test_name)
        "a0_ternary": run_ternary();
        "a0_hashed": run_hashed();
        "a0_ordering": run_ordering();
        "a0_contention": run_contention();
        "a0_alternate": run_alternate();
        "a0_readback": run_readback();
        "a0_apb_core_reset": run_apb_core_reset();
        "a0_resets": run_resets();
        "a0_mode": run_mode();
        "a0_fill": run_fill();
        "a0_mode_change_overlap": run_mode_change_overlap();
        default: unknown_test();
      endcase
    end
  endtask

  initial begin
    prepare_run();
    for (int p = 0; p < PORTS; p++)
      pairs_running[p] = 1'b0;
    case (test_name)
      "control": run_control();
      "read_first": begin
        watchdog_cycles = 150000;
        run_read_first();
      end
      "alternate": run_port_alternation();
      "resets": run_read_first_resets();
      "control_change": run_control_change();
      "read_first_pairing": begin
        watchdog_cycles = 150000;
        run_read_first_pairing();
      end
      "mode_change_overlap": run_mode_change_overlap();
      "workload": begin
        watchdog_cycles = 20000;
        run_workload();
      end
      default: run_a0_tests();
    endcase
  end

endmodule
