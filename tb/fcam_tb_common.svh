  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real period_ns = 0.909;
  int clk_high_ps = 455;
  int clk_low_ps = 454;
  int pclk_offset_ps = 1300;
  int pclk_stretch_ps = 0;
  longint unsigned apb_idle_random = 64'h2545_F491_4F6C_DD1D;

  // ports
  logic        search_valid [PORTS];
  logic        search_ready [PORTS];
  logic [5:0]  search_table [PORTS];
  logic [95:0] search_key [PORTS];
  logic        write_valid;
  logic        write_ready;
  logic [1:0]  write_op;
  logic [2:0]  write_tile;
  logic [11:0] write_addr;
  logic [5:0]  write_table;
  logic [95:0] write_key;
  logic [95:0] write_mask;
  logic [63:0] write_data;
  logic        result_valid [PORTS];
  logic        result_hit [PORTS];
  logic [14:0] result_index [PORTS];
  logic [63:0] result_data [PORTS];
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  fcam dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .search0_valid (search_valid[0]),
    .search0_ready (search_ready[0]),
    .search0_table (search_table[0]),
    .search0_key   (search_key[0]),
    .search1_valid (search_valid[1]),
    .search1_ready (search_ready[1]),
    .search1_table (search_table[1]),
    .search1_key   (search_key[1]),
    .search2_valid (search_valid[2]),
    .search2_ready (search_ready[2]),
    .search2_table (search_table[2]),
    .search2_key   (search_key[2]),
    .search3_valid (search_valid[3]),
    .search3_ready (search_ready[3]),
    .search3_table (search_table[3]),
    .search3_key   (search_key[3]),
    .write_valid   (write_valid),
    .write_ready   (write_ready),
    .write_op      (write_op),
    .write_tile    (write_tile),
    .write_addr    (write_addr),
    .write_table   (write_table),
    .write_key     (write_key),
    .write_mask    (write_mask),
    .write_data    (write_data),
    .result0_valid (result_valid[0]),
    .result0_hit   (result_hit[0]),
    .result0_index (result_index[0]),
    .result0_data  (result_data[0]),
    .result1_valid (result_valid[1]),
    .result1_hit   (result_hit[1]),
    .result1_index (result_index[1]),
    .result1_data  (result_data[1]),
    .result2_valid (result_valid[2]),
    .result2_hit   (result_hit[2]),
    .result2_index (result_index[2]),
    .result2_data  (result_data[2]),
    .result3_valid (result_valid[3]),
    .result3_hit   (result_hit[3]),
    .result3_index (result_index[3]),
    .result3_data  (result_data[3]),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  fcam_tb_env env;

  // run control
  string       test_name = "";
  int          seed = 1;
  longint      watchdog_cycles = 100000;
  int          error_limit = 60;
  bit          finished = 1'b0;
  bit          more_tests = 1'b0;

  // at a falling edge the counters hold the number of the rising edge just passed
  longint cycle = 0;
  longint pcycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge pclk)
    pcycle <= pcycle + 1;

  event observed;
  event apb_observed;

  // ready outputs are exact, held low after a reset or sweep, or may fall for a mode change
  typedef enum int {READY_RUN, READY_HELD, READY_MODE} ready_phase_t;

  ready_phase_t ready_phase = READY_HELD;
  longint       rise_earliest = 0;
  longint       rise_latest = 64'h7FFF_FFFF_FFFF;
  bit           rise_write_too = 1'b1;
  longint       last_rise = -1;
  bit           ready_last [PORTS];
  bit           write_ready_last = 1'b0;
  longint       core_fall = 0;
  longint       core_rise = -1;
  longint       core_release_at = -1;
  bit           core_logic_reset = 1'b0;
  bit           judging = 1'b0;
  int           write_low_run = 0;
  int           write_stall_limit = 3000;
  bit           expect_write_ready_high = 1'b0;
  bit           search_accept_now [PORTS];
  bit           write_accept_now = 1'b0;
  int           mode_step = 3;
  longint       mode_fall = -1;
  longint       mode_quiet_edge = -10;
  bit           mode_sweep = 1'b0;
  bit           apb_after_core_reset = 1'b0;

  // read-first as the top takes it, and the phase of an alternating port order once it has been seen
  // (PORT_ORDER_ALTERNATES and READ_FIRST_WRITABLE are declared by the bench ahead of this file)
  bit     read_first = 1'b0;
  bit     read_first_either = 1'b0;
  int     order_phase = -1;
  longint order_probe = -1;
  longint order_origin = 0;

  // same-edge pairs and port order coverage
  longint count_pair_together = 0;
  longint count_pair_held = 0;
  longint count_pair_search_first = 0;
  longint count_pair_distinct = 0;
  longint count_pair_accepted = 0;
  longint count_pair_old = 0;
  longint count_pair_new = 0;
  longint count_either_kept = 0;
  longint count_either_swapped = 0;
  longint count_contend01 = 0;
  longint port_wins [PORTS];
  longint port_lost [PORTS];
  longint trailing_starved = 0;

  // 1 when ports 0 and 1 swap at edge k, counted from the edge at which rst_n last rose. That edge is kept when rst_n
  // falls, because the arbiter runs on for three edges until the synchronized reset reaches it.
  function automatic bit ports_swapped(longint k);
    if (order_phase < 0)
      return 1'b0;
    return ((k - order_origin + longint'(order_phase)) % 2) == 1;
  endfunction

  function automatic bit ordered_before(search_entry_t search, write_entry_t write);
    return search.accepted < write.accepted || (search.accepted == write.accepted && search.beside_next);
  endfunction

  // issue and acceptance at the rising edge just passed
  function automatic void core_step();
    longint k;
    bit logic_reset;
    bit write_base;
    bit write_alone;
    bit write_issue;
    bit swapped;
    logic [3:0] pair_ports;
    logic [3:0] eligible;
    logic [3:0] issued;
    logic [7:0] taken;
    int order [PORTS];
    search_entry_t issued_heads [PORTS];
    k = cycle;
    write_accept_now = 1'b0;
    for (int p = 0; p < PORTS; p++)
      search_accept_now[p] = 1'b0;

    if (k == core_fall + 3)
      ready_phase = READY_HELD;
    logic_reset = (k >= core_fall + 4) && (core_rise < 0 || k <= core_rise + 3);
    if (logic_reset) begin
      if (!core_logic_reset)
        env.flush_core();
      core_logic_reset = 1'b1;
      read_first = 1'b0;
      return;
    end
    core_logic_reset = 1'b0;

    // head write, and the same-edge searches ordered before it that it may issue with
    write_base = 1'b0;
    pair_ports = '0;
    if (env.write_queue.size() > 0 && env.write_queue[0].accepted < k) begin
      write_entry_t head_write;
      head_write = env.write_queue[0];
      write_base = 1'b1;
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < env.search_queue[p].size(); i++) begin
          search_entry_t queued;
          queued = env.search_queue[p][i];
          if (!queued.tiles[head_write.tile] || !ordered_before(queued, head_write))
            continue;
          if (head_write.discarded) begin
            env.count_discard_passed++;
          end else if (i == 0 && queued.beside_next && read_first && queued.accepted == head_write.accepted) begin
            pair_ports[p] = 1'b1;
          end else begin
            write_base = 1'b0;
            if (i > 0)
              env.count_write_waited_second++;
          end
        end
      if (!write_base)
        env.count_write_waited++;
    end
    write_alone = write_base && pair_ports == '0;

    // search heads that rule 3 lets issue
    eligible = '0;
    for (int p = 0; p < PORTS; p++) begin
      search_entry_t head;
      bit allowed;
      if (env.search_queue[p].size() == 0 || env.search_queue[p][0].accepted >= k)
        continue;
      head = env.search_queue[p][0];
      allowed = 1'b1;
      for (int i = 0; i < head.earlier; i++) begin
        if (!head.tiles[env.write_queue[i].tile])
          continue;
        if (env.write_queue[i].discarded)
          env.count_discard_passed++;
        else if (!(head.beside && head.earlier == 1 && write_alone))
          allowed = 1'b0;
      end
      if (!allowed)
        env.count_search_waited++;
      eligible[p] = allowed;
    end

    // the first contest of ports 0 and 1 fixes the phase, taken as port 0 first and turned round with the results
    if (PORT_ORDER_ALTERNATES && eligible[0] && eligible[1] && (env.search_queue[0][0].tiles & env.search_queue[1][0].tiles) != '0) begin
      count_contend01++;
      if (order_phase < 0) begin
        order_phase = int'((k - order_origin) % 2);
        order_probe = k;
      end
    end

    // port order 0, 1, 2, 3, or alternating with 1, 0, 2, 3
    swapped = ports_swapped(k);
    order = swapped ? '{1, 0, 2, 3} : '{0, 1, 2, 3};
    taken = '0;
    issued = '0;
    for (int n = 0; n < PORTS; n++) begin
      search_entry_t head;
      result_entry_t result;
      int p;
      p = order[n];
      if (!eligible[p])
        continue;
      head = env.search_queue[p][0];
      if ((head.tiles & taken) != '0) begin
        env.count_lost_overlap++;
        port_lost[p]++;
        if (p >= 2 && (env.search_queue[0].size() > 0 || env.search_queue[1].size() > 0))
          trailing_starved++;
        continue;
      end
      taken |= head.tiles;
      issued[p] = 1'b1;
      issued_heads[p] = head;
      port_wins[p]++;
      if (head.tiles == '0)
        env.count_empty_mask++;
      if (head.beside && head.earlier == 1 && write_alone && head.tiles[env.write_queue[0].tile])
        env.count_beside_with++;
      if (head.beside && k > head.accepted + 1)
        env.count_beside_after++;
      if (k > head.accepted + 1)
        env.count_late_issue++;
      result.due = k + ISSUE_TO_RESULT;
      result.accepted = head.accepted;
      result.issued = k;
      result.id = head.id;
      result.table_id = head.table_id;
      result.key = head.key;
      result.hit = head.hit;
      result.index = head.index;
      result.data = head.data;
      result.either = head.either;
      result.other_hit = head.other_hit;
      result.other_index = head.other_index;
      result.other_data = head.other_data;
      env.expected[p].push_back(result);
      if (k >= env.trace_from && k <= env.trace_to)
        $display("edge %0d: port %0d issues search accepted at %0d, tiles 0x%02h%s", k, p, head.accepted, head.tiles,
                 head.beside_next ? " (ordered before the write beside it)" : "");
      void'(env.search_queue[p].pop_front());
    end

    // the head write goes with the searches ordered before it only when they all issue now
    write_issue = write_base && (pair_ports & ~issued) == '0;
    for (int p = 0; p < PORTS; p++)
      if (pair_ports[p]) begin
        if (write_issue)
          count_pair_together++;
        else
          count_pair_held++;
      end
    for (int p = 0; p < PORTS; p++)
      if (issued[p] && issued_heads[p].beside_next)
        for (int i = 0; i < env.write_queue.size(); i++)
          if (env.write_queue[i].accepted == issued_heads[p].accepted && !env.write_queue[i].discarded
              && issued_heads[p].tiles[env.write_queue[i].tile] && (i > 0 || !write_issue))
            count_pair_search_first++;

    if (write_issue) begin
      write_entry_t written;
      written = env.write_queue.pop_front();
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < env.search_queue[p].size(); i++)
          if (env.search_queue[p][i].earlier > 0)
            env.search_queue[p][i].earlier--;
      if (!written.discarded) begin
        credit_hold_t hold;
        hold.tile = written.tile;
        hold.free_after = k + ((written.op < OP_SET_ROW) ? TERNARY_HOLD : HASHED_HOLD);
        env.credit_holds.push_back(hold);
      end
      if (k >= env.trace_from && k <= env.trace_to)
        $display("edge %0d: write accepted at %0d to tile %0d issues", k, written.accepted, written.tile);
    end

    accept_requests(k, write_issue);
  endfunction

  // acceptance, where under read-first the searches of this edge see the contents before the write accepted with them
  function automatic void accept_requests(longint k, bit write_issue);
    bit write_taken;
    bit write_counts;
    write_entry_t entry;
    search_entry_t fresh [PORTS];
    write_taken = write_valid === 1'b1 && write_ready_last;
    write_accept_now = write_taken;
    if (write_taken) begin
      entry.accepted = k;
      entry.op = write_op;
      entry.tile = write_tile;
      entry.addr = write_addr;
      entry.discarded = env.model.is_discarded(write_op, write_tile, write_addr);
    end
    write_counts = write_taken && !entry.discarded;

    for (int p = 0; p < PORTS; p++) begin
      if (!(search_valid[p] === 1'b1 && ready_last[p]))
        continue;
      search_accept_now[p] = 1'b1;
      fresh[p].id = env.next_search_id++;
      fresh[p].accepted = k;
      fresh[p].table_id = search_table[p];
      fresh[p].key = search_key[p];
      fresh[p].tiles = env.desc_valid[search_table[p]] ? env.desc_tiles[search_table[p]] : 8'h00;
      fresh[p].earlier = env.write_queue.size() + ((write_taken && !read_first) ? 1 : 0);
      fresh[p].beside = write_taken && !read_first;
      fresh[p].beside_next = write_taken && read_first;
      fresh[p].either = 1'b0;
      fresh[p].other_hit = 1'b0;
      fresh[p].other_index = '0;
      fresh[p].other_data = '0;
      env.model.search(fresh[p].tiles, fresh[p].table_id, fresh[p].key, fresh[p].other_hit, fresh[p].other_index, fresh[p].other_data);
      if (last_rise >= 0 && k == last_rise + 1)
        env.count_first_cycle_accept++;
    end

    if (write_taken) begin
      if (entry.discarded) begin
        env.count_discarded++;
      end else begin
        env.model.apply_write(write_op, write_tile, write_addr, write_table, write_key, write_mask, write_data);
        env.note_write(write_tile, k);
      end
      env.write_accept_edges.push_back(k);
      if (k >= env.trace_from && k <= env.trace_to)
        $display("edge %0d: write accepted op %0d tile %0d addr 0x%03h table %0d key 0x%024h mask 0x%024h data 0x%016h%s%s", k, write_op,
                 write_tile, write_addr, write_table, write_key, write_mask, write_data, entry.discarded ? " (discarded)" : "",
                 read_first ? " after the searches beside it" : "");
      env.write_queue.push_back(entry);
      env.count_write_accepted++;
    end

    // old contents are in other_*, new ones in the result fields, and read-first swaps them
    for (int p = 0; p < PORTS; p++) begin
      bit new_hit;
      logic [14:0] new_index;
      logic [63:0] new_data;
      bit distinct;
      int tiles_hit;
      int winner_matches;
      if (!search_accept_now[p])
        continue;
      for (int i = 0; i < fresh[p].earlier; i++)
        if (fresh[p].tiles[env.write_queue[i].tile])
          env.count_write_before++;
      env.model.search(fresh[p].tiles, fresh[p].table_id, fresh[p].key, new_hit, new_index, new_data);
      distinct = new_hit != fresh[p].other_hit || new_index != fresh[p].other_index || new_data != fresh[p].other_data;
      if (read_first) begin
        fresh[p].hit = fresh[p].other_hit;
        fresh[p].index = fresh[p].other_index;
        fresh[p].data = fresh[p].other_data;
        fresh[p].other_hit = new_hit;
        fresh[p].other_index = new_index;
        fresh[p].other_data = new_data;
      end else begin
        fresh[p].hit = new_hit;
        fresh[p].index = new_index;
        fresh[p].data = new_data;
      end
      if (write_counts && read_first && fresh[p].tiles[entry.tile])
        count_pair_accepted++;
      if (write_counts && distinct) begin
        count_pair_distinct++;
        if (read_first)
          count_pair_old++;
        else
          count_pair_new++;
        fresh[p].either = read_first_either;
      end
      if (env.measure_matches) begin
        env.model.count_matches(fresh[p].tiles, fresh[p].table_id, fresh[p].key, tiles_hit, winner_matches);
        if (tiles_hit > 1)
          env.count_multi_tile++;
        if (winner_matches > 1)
          env.count_multi_entry++;
      end
      if (fresh[p].hit && env.model.hashed[fresh[p].index[14:12]]) begin
        env.count_hashed_hits++;
        if (fresh[p].index[11:8] >= 4'd7)
          env.count_high_bank_hits++;
      end
      if (k >= env.trace_from && k <= env.trace_to)
        $display("edge %0d: port %0d accepts table %0d key 0x%024h tiles 0x%02h, expects %s%s", k, p, fresh[p].table_id, fresh[p].key,
                 fresh[p].tiles, env.describe_result(fresh[p].hit, fresh[p].index, fresh[p].data), fresh[p].either ? " or the other order" : "");
      env.search_queue[p].push_back(fresh[p]);
      env.count_search_accepted++;
    end

    if (k >= env.trace_from && k <= env.trace_to) begin
      string line;
      line = $sformatf("edge %0d:", k);
      for (int p = 0; p < PORTS; p++) begin
        line = {line, $sformatf(" p%0d[v%b r%b acc%b q%0d rv%b", p, search_valid[p], ready_last[p], search_accept_now[p],
                                env.search_queue[p].size(), result_valid[p])};
        if (env.search_queue[p].size() > 0)
          line = {line, $sformatf(" head %0d:%02h/%0d%s", env.search_queue[p][0].accepted, env.search_queue[p][0].tiles,
                                  env.search_queue[p][0].earlier, env.search_queue[p][0].beside ? "b" : "")};
        line = {line, "]"};
      end
      line = {line, $sformatf(" w[v%b r%b acc%b q%0d issue%b", write_valid, write_ready_last, write_accept_now, env.write_queue.size(), write_issue)};
      for (int i = 0; i < env.write_queue.size(); i++)
        line = {line, $sformatf(" %0d:t%0d%s", env.write_queue[i].accepted, env.write_queue[i].tile, env.write_queue[i].discarded ? "d" : "")};
      line = {line, "]"};
      $display("%s", line);
    end

    // a write accepted just after a search of its tile, still queued
    if (write_taken)
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < env.search_queue[p].size(); i++)
          if (env.search_queue[p][i].accepted == k - 1 && env.search_queue[p][i].tiles[write_tile])
            env.count_write_after++;
  endfunction

  function automatic bit credit_may_be_short();
    for (int t = 0; t < env.tiles; t++)
      if (env.unsettled_writes(t) >= 2)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_write_ready_run(longint k);
    if (write_ready === 1'b1) begin
      int holds [MAX_TILES];
      write_low_run = 0;
      if (env.write_queue.size() > 1)
        env.fail("write_ready is high although the write queue holds two writes after this edge");
      for (int t = 0; t < env.tiles; t++)
        holds[t] = 0;
      for (int i = 0; i < env.write_queue.size(); i++)
        if (!env.write_queue[i].discarded)
          holds[env.write_queue[i].tile]++;
      for (int i = 0; i < env.credit_holds.size(); i++)
        if (k < env.credit_holds[i].free_after)
          holds[env.credit_holds[i].tile]++;
      for (int t = 0; t < env.tiles; t++)
        if (holds[t] >= 2)
          env.fail($sformatf("write_ready is high although tile %0d has two writes that cannot have released their bypass slots yet", t));
    end else if (write_ready === 1'b0) begin
      write_low_run++;
      if (write_low_run == write_stall_limit)
        env.fail($sformatf("write_ready has been low for %0d cycles", write_stall_limit));
      if (expect_write_ready_high)
        env.fail("write_ready is low although every tile should have a free bypass slot");
      else if (env.write_queue.size() <= 1 && !credit_may_be_short())
        env.fail($sformatf("write_ready is low although the write queue holds %0d after this edge and no tile can have two incomplete writes",
                           env.write_queue.size()));
    end else begin
      env.fail($sformatf("write_ready is %b", write_ready));
    end
  endfunction

  function automatic void check_ready_run(longint k);
    for (int p = 0; p < PORTS; p++)
      if (search_ready[p] !== env.search_ready_model(p))
        env.fail($sformatf("port %0d: search_ready is %b, expected %b (queue holds %0d after this edge)",
                       p, search_ready[p], env.search_ready_model(p), env.search_queue[p].size()));
    check_write_ready_run(k);
  endfunction

  function automatic void check_ready_held(longint k, bit all_low);
    if (all_low) begin
      if (k == rise_latest)
        env.fail($sformatf("ready outputs still low at edge %0d, the clearing sweep should have ended", k));
    end else if (core_logic_reset || (core_rise < 0 && k >= core_fall + 3)) begin
      env.fail("a ready output is not low while the core is in reset");
    end else begin
      if (k < rise_earliest)
        env.fail($sformatf("ready outputs rose at edge %0d, before the clearing sweep could end (edge %0d at the earliest)", k, rise_earliest));
      for (int p = 0; p < PORTS; p++)
        if (search_ready[p] !== env.search_ready_model(p))
          env.fail($sformatf("port %0d: search_ready is %b when the ports open, expected %b", p, search_ready[p], env.search_ready_model(p)));
      if (rise_write_too && write_ready !== 1'b1)
        env.fail("write_ready did not rise with the search ready outputs after reset");
      ready_phase = READY_RUN;
      last_rise = k;
      write_low_run = 0;
      check_write_ready_run(k);
    end
  endfunction

  // Every TILE_MODE write holds the ready outputs low after the two edges that follow the cycle in which it is
  // taken. That cycle is not seen at the ports, so the first edge with every ready low where the model has one
  // high marks it. An edge that the model holds all low anyway may be the first of the two.
  function automatic void check_ready_mode(longint k, bit all_low, bit any_wrong);
    case (mode_step)
      0: begin
        if (all_low && any_wrong) begin
          mode_step = 1;
          mode_fall = k;
        end else if (any_wrong) begin
          env.fail("ready outputs did not fall together for the TILE_MODE write");
        end else begin
          if (all_low)
            mode_quiet_edge = k;
          check_write_ready_run(k);
        end
      end
      1: begin
        if (all_low) begin
          mode_step = 2;
        end else if (mode_quiet_edge == mode_fall - 1) begin
          mode_fall = mode_fall - 1;
          mode_step = 2;
          leave_ready_mode(k, all_low);
        end else begin
          env.fail($sformatf("ready outputs low after edge %0d only, a TILE_MODE write holds them low after two edges", mode_fall));
          mode_step = 2;
          leave_ready_mode(k, all_low);
        end
      end
      default: leave_ready_mode(k, all_low);
    endcase
  endfunction

  // edge c + 3, where an accepted change keeps the ports closed until its sweep ends after edge c + 262
  function automatic void leave_ready_mode(longint k, bit all_low);
    mode_step = 3;
    env.count_mode_windows++;
    if (mode_sweep) begin
      ready_phase = READY_HELD;
      rise_earliest = mode_fall + 261;
      rise_latest = mode_fall + 261;
      rise_write_too = 1'b0;
      check_ready_held(k, all_low);
    end else begin
      ready_phase = READY_RUN;
      check_ready_run(k);
    end
  endfunction

  // the probe search of port 0 came one edge after that of port 1, so the phase is the other one
  function automatic void settle_order_probe(longint k);
    if (order_probe < 0 || k != order_probe + ISSUE_TO_RESULT)
      return;
    order_probe = -1;
    if (result_valid[0] === 1'b1 && result_valid[1] === 1'b0)
      return;
    if (result_valid[0] === 1'b0 && result_valid[1] === 1'b1 && env.expected[0].size() > 0 && env.expected[1].size() > 0
        && env.expected[0][0].due == k && env.expected[1][0].due == k + 1) begin
      order_phase = 1 - order_phase;
      env.expected[0][0].due = k + 1;
      env.expected[0][0].issued = k - ISSUE_TO_RESULT + 1;
      env.expected[1][0].due = k;
      env.expected[1][0].issued = k - ISSUE_TO_RESULT;
      return;
    end
    env.fail($sformatf("ports 0 and 1 contending for one tile at edge %0d: result_valid %b and %b at edge %0d, expected one of them",
                       k - ISSUE_TO_RESULT, result_valid[0], result_valid[1], k));
  endfunction

  function automatic bit result_is(int p, bit hit, logic [14:0] index, logic [63:0] data);
    return result_hit[p] === hit && result_index[p] === index && result_data[p] === data;
  endfunction

  function automatic void check_core_outputs();
    longint k;
    bit all_low;
    bit any_wrong;
    k = cycle;
    settle_order_probe(k);

    // results
    for (int p = 0; p < PORTS; p++) begin
      if (env.expected[p].size() > 0 && env.expected[p][0].due < k) begin
        env.fail($sformatf("port %0d: internal, result due at edge %0d was skipped", p, env.expected[p][0].due));
        void'(env.expected[p].pop_front());
      end
      if (env.expected[p].size() > 0 && env.expected[p][0].due == k) begin
        result_entry_t want;
        want = env.expected[p].pop_front();
        if (result_valid[p] !== 1'b1) begin
          env.fail($sformatf("port %0d: no result (valid=%b); the search accepted at edge %0d and issued at edge %0d (table %0d, key 0x%024h) is due now, expected %s",
                         p, result_valid[p], want.accepted, want.issued, want.table_id, want.key, env.describe_result(want.hit, want.index, want.data)));
        end else begin
          if (want.either && result_is(p, want.other_hit, want.other_index, want.other_data) && !result_is(p, want.hit, want.index, want.data)) begin
            count_either_swapped++;
          end else if (!result_is(p, want.hit, want.index, want.data)) begin
            env.fail($sformatf("port %0d: search accepted at edge %0d (table %0d, key 0x%024h) returned %s, expected %s%s",
                           p, want.accepted, want.table_id, want.key, env.describe_result(result_hit[p], result_index[p], result_data[p]),
                           env.describe_result(want.hit, want.index, want.data),
                           want.either ? $sformatf(" or %s", env.describe_result(want.other_hit, want.other_index, want.other_data)) : ""));
          end else if (want.either) begin
            count_either_kept++;
          end
          env.count_results[p]++;
          if (want.hit)
            env.count_hits++;
          else
            env.count_misses++;
          if (k - want.accepted < env.min_latency)
            env.min_latency = k - want.accepted;
          if (k - want.accepted > env.max_wait_latency)
            env.max_wait_latency = k - want.accepted;
          if (k >= env.window_start && k < env.window_end)
            env.window_results++;
        end
      end else if (result_valid[p] !== 1'b0) begin
        env.fail($sformatf("port %0d: result_valid is %b but no search result is due", p, result_valid[p]));
      end
    end

    // ready outputs
    all_low = write_ready === 1'b0;
    any_wrong = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (search_ready[p] !== 1'b0)
        all_low = 1'b0;
      if (search_ready[p] !== env.search_ready_model(p))
        any_wrong = 1'b1;
    end
    if (write_ready === 1'b0 && (expect_write_ready_high || (env.write_queue.size() <= 1 && !credit_may_be_short())))
      any_wrong = 1'b1;
    case (ready_phase)
      READY_RUN: check_ready_run(k);
      READY_MODE: check_ready_mode(k, all_low, any_wrong);
      default: check_ready_held(k, all_low);
    endcase
  endfunction

  function automatic void drive_core();
    longint next_edge;
    next_edge = cycle + 1;
    // idle ports carry random payload
    for (int p = 0; p < PORTS; p++) begin
      bit present;
      if (search_accept_now[p])
        void'(env.search_plan[p].pop_front());
      search_valid[p] = 1'b0;
      search_table[p] = 6'(env.random_below(64));
      search_key[p] = env.random_key();
      present = env.search_plan[p].size() > 0 && env.search_plan[p][0].not_before <= next_edge && !env.table_locked[env.search_plan[p][0].table_id];
      if (present) begin
        search_valid[p] = 1'b1;
        search_table[p] = env.search_plan[p][0].table_id;
        search_key[p] = env.search_plan[p][0].key;
      end
    end
    if (write_accept_now)
      void'(env.write_plan.pop_front());
    write_valid = 1'b0;
    write_op = 2'(env.random_below(4));
    write_tile = 3'(env.random_below(8));
    write_addr = 12'(env.random_below(4096));
    write_table = 6'(env.random_below(64));
    write_key = env.random_key();
    write_mask = env.random_key();
    write_data = env.random_data();
    if (env.write_plan.size() > 0 && env.write_plan[0].not_before <= next_edge) begin
      write_valid = 1'b1;
      write_op = env.write_plan[0].op;
      write_tile = env.write_plan[0].tile;
      write_addr = env.write_plan[0].addr;
      write_table = env.write_plan[0].table_id;
      write_key = env.write_plan[0].key;
      write_mask = env.write_plan[0].mask;
      write_data = env.write_plan[0].data;
    end
  endfunction

  int core_reset_request = 0;

  always @(negedge clk) begin
    env.now = cycle;
    if (cycle >= 6)
      judging = 1'b1;
    core_step();
    if (judging)
      check_core_outputs();
    for (int p = 0; p < PORTS; p++)
      ready_last[p] = search_ready[p] === 1'b1;
    write_ready_last = write_ready === 1'b1;
    if (core_reset_request > 0) begin
      rst_n = 1'b0;
      core_fall = cycle;
      core_rise = -1;
      core_release_at = cycle + core_reset_request;
      rise_latest = 64'h7FFF_FFFF_FFFF;
      core_reset_request = 0;
    end else if (cycle == core_release_at) begin
      rst_n = 1'b1;
      core_rise = cycle;
      order_origin = cycle;
      rise_earliest = cycle + 256;
      rise_latest = cycle + 420;
      rise_write_too = 1'b1;
    end
    env.generate_traffic();
    drive_core();
    if (cycle > watchdog_cycles && !finished) begin
      env.fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (env.error_count > error_limit && !finished)
      finish_run();
    -> observed;
  end

  // APB master and its checks in the pclk domain, judging the commands that tests post
  typedef enum int {APB_IDLE, APB_SETUP, APB_ACCESS, APB_FINISH} apb_state_t;

  apb_state_t   apb_state = APB_IDLE;
  apb_command_t apb_current;
  int           apb_wait = 0;
  longint       apb_fall = 0;
  longint       apb_rise = -1;
  longint       apb_release_at = -1;
  int           apb_reset_request = 0;
  bit           apb_abandon = 1'b0;
  longint       apb_resume_at = 0;
  bit           apb_judging = 1'b0;
  longint       apb_held_transfers = 0;
  bit           apb_hold_known = 1'b0;
  logic [31:0]  apb_hold_data = '0;
  logic         apb_hold_error = 1'b0;
  bit           apb_hold_reset = 1'b1;

  function automatic void apb_step();
    longint k;
    bit held;
    k = pcycle;
    if (apb_reset_request > 0) begin
      presetn = 1'b0;
      apb_fall = k;
      apb_rise = -1;
      apb_release_at = k + apb_reset_request;
      apb_reset_request = 0;
    end else if (k == apb_release_at) begin
      presetn = 1'b1;
      apb_rise = k;
    end
    held = (k >= apb_fall + 3) && (apb_rise < 0 || k <= apb_rise + 3);
    if (k >= 5)
      apb_judging = 1'b1;

    // a master reset with the bridge drops its transfer and retries it a while after the reset
    if (apb_abandon && presetn !== 1'b1 && (apb_state == APB_SETUP || apb_state == APB_ACCESS)) begin
      env.apb_commands.push_front(apb_current);
      apb_state = APB_IDLE;
      apb_resume_at = apb_release_at + 20;
    end

    // prdata and pslverr keep the last response until the next pready, and read 0 from edge 4 of presetn
    if (k > apb_fall && (apb_rise < 0 || k <= apb_rise + 3)) begin
      apb_hold_known = k >= apb_fall + 4;
      apb_hold_data = '0;
      apb_hold_error = 1'b0;
      apb_hold_reset = 1'b1;
    end else if (apb_pready === 1'b1) begin
      apb_hold_known = 1'b1;
      apb_hold_reset = 1'b0;
      apb_hold_data = apb_prdata;
      apb_hold_error = apb_pslverr;
    end
    if (apb_judging && apb_hold_known && (apb_prdata !== apb_hold_data || apb_pslverr !== apb_hold_error)) begin
      env.fail($sformatf("apb_prdata 0x%08h and apb_pslverr %b between transfers (pclk edge %0d), expected 0x%08h and %b, %s", apb_prdata,
                         apb_pslverr, k, apb_hold_data, apb_hold_error, apb_hold_reset ? "as reset by presetn" : "as last returned"));
      apb_hold_data = apb_prdata;
      apb_hold_error = apb_pslverr;
    end

    if (apb_judging) begin
      if (held && apb_pready !== 1'b0)
        env.fail($sformatf("apb_pready is %b while the APB bridge is in reset (pclk edge %0d)", apb_pready, k));
      if (!held && apb_pready !== 1'b0 && apb_pready !== 1'b1)
        env.fail($sformatf("apb_pready is %b", apb_pready));
      if (apb_pready === 1'b1 && apb_state != APB_SETUP && apb_state != APB_ACCESS && !(apb_rise < 0 && k <= apb_fall + 2))
        env.fail("apb_pready is high outside the access phase of a transfer (it must pulse for one pclk cycle)");
    end

    case (apb_state)
      APB_IDLE: begin
        if (env.apb_commands.size() > 0 && presetn === 1'b1 && k >= apb_resume_at && (!apb_after_core_reset || rst_n === 1'b1)) begin
          apb_current = env.apb_commands.pop_front();
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = apb_current.write;
          apb_paddr = apb_current.addr;
          apb_pwdata = apb_current.wdata;
          apb_state = APB_SETUP;
          env.apb_setup_cycle[apb_current.ticket] = cycle;
        end else begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          apb_idle_random ^= apb_idle_random << 13;
          apb_idle_random ^= apb_idle_random >> 7;
          apb_idle_random ^= apb_idle_random << 17;
          apb_pwrite = apb_idle_random[63];
          apb_paddr = apb_idle_random[43:32];
          apb_pwdata = apb_idle_random[31:0];
        end
      end
      APB_SETUP: begin
        apb_penable = 1'b1;
        apb_wait = 0;
        apb_state = APB_ACCESS;
        if (apb_pready === 1'b1 && !held) begin
          env.apb_complete(apb_current, apb_prdata, apb_pslverr);
          apb_state = APB_FINISH;
        end
      end
      APB_ACCESS: begin
        if (apb_pready === 1'b1 && !held) begin
          env.apb_complete(apb_current, apb_prdata, apb_pslverr);
          apb_state = APB_FINISH;
        end else if (held || presetn !== 1'b1) begin
          apb_wait = 0;
          apb_held_transfers++;
        end else begin
          apb_wait++;
          if (apb_wait == 200) begin
            env.fail($sformatf("APB %s of %s (0x%03h) got no apb_pready within 200 pclk cycles", apb_current.write ? string'("write") : string'("read"),
                           apb_current.what, apb_current.addr));
            apb_current.polls = 0;
            apb_current.want_error = -1;
            apb_current.care = '0;
            env.apb_complete(apb_current, '0, 1'b1);
            apb_state = APB_FINISH;
          end
        end
      end
      default: begin
        apb_idle_random ^= apb_idle_random << 13;
        apb_idle_random ^= apb_idle_random >> 7;
        apb_idle_random ^= apb_idle_random << 17;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_state = APB_IDLE;

        // half of the transfers follow the previous one with no idle cycle between them
        if (env.apb_commands.size() > 0 && presetn === 1'b1 && k >= apb_resume_at && (!apb_after_core_reset || rst_n === 1'b1) && apb_idle_random[5]) begin
          apb_current = env.apb_commands.pop_front();
          apb_psel = 1'b1;
          apb_pwrite = apb_current.write;
          apb_paddr = apb_current.addr;
          apb_pwdata = apb_current.wdata;
          apb_state = APB_SETUP;
          env.apb_setup_cycle[apb_current.ticket] = cycle;
        end
      end
    endcase
  endfunction

  always @(negedge pclk) begin
    apb_step();
    -> apb_observed;
  end


  // tests resume on a falling clk edge, so that their random draws keep one order in every simulator
  task automatic apb_sync();
    while (env.apb_commands.size() > 0 || apb_state != APB_IDLE)
      @(apb_observed);
    @(observed);
  endtask

  // waits
  task automatic wait_cycles(int count);
    repeat (count)
      @(observed);
  endtask

  task automatic wait_quiet();
    env.stop_traffic();
    while (!env.core_quiet())
      @(observed);
    wait_cycles(2);
  endtask

  task automatic wait_ready();
    while (ready_phase != READY_RUN)
      @(observed);
  endtask

  // slots released in every tile
  task automatic wait_writes_done();
    longint idle_from;
    while (env.write_plan.size() > 0 || env.write_queue.size() > 0)
      @(observed);
    idle_from = cycle;
    wait_cycles(WRITES_SETTLE);
    env.settle_writes(idle_from + 1);
  endtask

  task automatic pulse_core_reset(int low_cycles);
    core_reset_request = low_cycles;
    while (core_reset_request != 0 || rst_n !== 1'b1)
      @(observed);
  endtask

  task automatic pulse_apb_reset(int low_cycles);
    apb_reset_request = low_cycles;
    while (apb_reset_request != 0 || presetn !== 1'b1)
      @(apb_observed);
    @(observed);
  endtask

  // presetn while the next transfer is in its access phase
  task automatic apb_reset_in_access(int low_cycles);
    while (apb_state != APB_ACCESS)
      @(apb_observed);
    @(apb_observed);
    pulse_apb_reset(low_cycles);
    apb_sync();
  endtask

  task automatic set_descriptor(int table_id, bit valid, logic [7:0] tiles);
    env.table_locked[table_id] = 1'b1;
    wait_cycles(2);
    env.expect_write(REG_DESC + 12'(4 * table_id), {valid, 23'b0, tiles}, 0, $sformatf("DESC[%0d]", table_id));
    apb_sync();
    env.desc_valid[table_id] = valid;
    env.desc_tiles[table_id] = tiles & env.tile_mask;
    env.table_locked[table_id] = 1'b0;
  endtask

  // The next APB transfer starts its setup phase near clk cycle setup_at. The master waits for the last pclk cycle that
  // starts before it and stretches that cycle by whole clk periods, so the phase within a clk cycle is kept.
  task automatic apb_align(longint setup_at);
    int period_ps;
    int step;
    longint gap;
    period_ps = clk_high_ps + clk_low_ps;
    step = 10000 / period_ps;
    apb_sync();
    @(apb_observed);
    gap = setup_at - cycle;
    while (gap >= 2 * step) begin
      @(apb_observed);
      gap = setup_at - cycle;
    end
    if (gap < step)
      env.fail($sformatf("internal, an APB transfer aimed at cycle %0d can start at cycle %0d at the earliest", setup_at, cycle + step));
    else
      pclk_stretch_ps = int'(gap - step) * period_ps;
  endtask

  task automatic write_tile_mode(logic [7:0] value, bit expect_accept, longint setup_at = -1, bit read_back = 1'b1);
    int ticket;
    logic error;
    logic [7:0] previous;
    bit watched;
    bit overlaps;
    longint latest_before;
    string what;
    previous = env.tile_mode;
    value &= env.tile_mask;
    what = !expect_accept ? "TILE_MODE, changing a busy tile" : (value == previous) ? "TILE_MODE, unchanged" : "TILE_MODE, changing idle tiles";
    if (setup_at >= 0)
      apb_align(setup_at);
    watched = ready_phase == READY_RUN;
    if (watched) begin
      ready_phase = READY_MODE;
      mode_step = 0;
      mode_quiet_edge = -10;
      mode_sweep = expect_accept && value != previous;
    end

    // A change taken while the ports are held for another clear holds them until its own clear ends, 262 edges after
    // the cycle in which the core takes it. That cycle lies between the posting and the response.
    overlaps = ready_phase == READY_HELD && !core_logic_reset && expect_accept && value != previous;
    latest_before = rise_latest;
    if (overlaps) begin
      if (rise_earliest < cycle + 262)
        rise_earliest = cycle + 262;
      rise_latest = 64'h7FFF_FFFF_FFFF;
    end
    ticket = env.apb_post(1'b1, REG_TILE_MODE, {24'h0, value}, expect_accept ? 0 : 1, '0, '0, what);
    apb_sync();
    error = env.apb_result_error[ticket];
    if (overlaps)
      rise_latest = (latest_before > env.apb_result_cycle[ticket] + 262) ? latest_before : env.apb_result_cycle[ticket] + 262;
    if (watched && mode_step < 3) begin
      env.fail($sformatf("ready outputs did not stay low for two edges after the TILE_MODE write 0x%02h (%s)", value, what));
      mode_step = 3;
      if (ready_phase == READY_MODE)
        ready_phase = READY_RUN;
    end
    if (expect_accept && error === 1'b0 && value != previous) begin
      for (int t = 0; t < env.tiles; t++)
        if (value[t] != previous[t]) begin
          env.model.clear_tile(t);
          env.model.hashed[t] = value[t];
        end
      env.tile_mode = value;
    end
    if (read_back)
      env.expect_read(REG_TILE_MODE, {24'h0, env.tile_mode}, 0, "TILE_MODE");
  endtask

  // answer of a read-back already taken
  task automatic expect_readback_answer(int tile, logic [11:0] addr, string what);
    bit valid;
    logic [5:0] table_id;
    logic [95:0] key;
    logic [95:0] mask;
    logic [63:0] data;
    env.model.readback(3'(tile), addr, valid, table_id, key, mask, data);
    env.expect_poll(REG_STATUS, 32'h5, 32'h3, 30, {"STATUS during read-back, ", what});
    env.expect_read(REG_RB_KEY0, key[31:0], 0, {"RB_KEY0, ", what});
    env.expect_read(REG_RB_KEY0 + 4, key[63:32], 0, {"RB_KEY1, ", what});
    env.expect_read(REG_RB_KEY0 + 8, key[95:64], 0, {"RB_KEY2, ", what});
    env.expect_read(REG_RB_MASK0, mask[31:0], 0, {"RB_MASK0, ", what});
    env.expect_read(REG_RB_MASK0 + 4, mask[63:32], 0, {"RB_MASK1, ", what});
    env.expect_read(REG_RB_MASK0 + 8, mask[95:64], 0, {"RB_MASK2, ", what});
    env.expect_read(REG_RB_DATA0, data[31:0], 0, {"RB_DATA0, ", what});
    env.expect_read(REG_RB_DATA0 + 4, data[63:32], 0, {"RB_DATA1, ", what});
    env.expect_read(REG_RB_INFO, {23'b0, valid, 2'b0, table_id}, 0, {"RB_INFO, ", what});
    apb_sync();
  endtask

  task automatic check_readback(int tile, logic [11:0] addr, string what);
    env.readback_lock = 1'b1;
    env.readback_lock_tile = tile;
    env.readback_lock_addr = addr;
    while (env.writes_pending_to(tile))
      @(observed);
    env.expect_write(REG_RB_CMD, {17'b0, 3'(tile), addr}, 0, {"RB_CMD, ", what});
    apb_sync();
    expect_readback_answer(tile, addr, what);
    env.readback_lock = 1'b0;
    env.count_readbacks++;
  endtask

  // ports 0 and 1 on one tile at one edge, whose results show which of them went first
  task automatic learn_port_order();
    logic [95:0] key;
    longint base;
    if (order_phase >= 0)
      return;
    set_descriptor(63, 1'b1, 8'h01);
    key = env.random_key();
    base = cycle + 3;
    env.push_search(0, 63, key, base);
    env.push_search(1, 63, key, base);
    wait_quiet();
    if (order_phase < 0)
      env.fail("ports 0 and 1 did not contend, so the phase of the port order is unknown");
    else
      $display("port order 1, 0, 2, 3 at the %s edges after rst_n rises", ports_swapped(order_origin + 1) ? string'("odd") : string'("even"));
    set_descriptor(63, 1'b0, 8'h00);
  endtask

  task automatic start_bench();
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(70);
    core_release_at = cycle + 1;
    apb_release_at = pcycle + 1;
    wait_ready();
    while (presetn !== 1'b1)
      @(apb_observed);
    @(observed);
    read_tile_count();
    if (PORT_ORDER_ALTERNATES)
      learn_port_order();
  endtask

  task automatic read_tile_count();
    int ticket;
    int count;
    ticket = env.apb_post(1'b0, REG_ID, '0, 0, '0, '0, "ID");
    apb_sync();
    count = env.apb_result_data[ticket] - ID_BASE;
    if (count < 6 || count > 8) begin
      env.fail($sformatf("ID reads 0x%08h, which gives no tile count from 6 to 8", env.apb_result_data[ticket]));
      count = MAX_TILES;
    end
    env.set_tiles(count);
  endtask

  task automatic finish_run();
    finished = 1'b1;
    env.print_figures();
    if (env.error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches", env.error_count);
    $finish;
  endtask

  // drain what is in flight and stop
  task automatic end_run();
    int waited;
    env.stop_traffic();
    waited = 0;
    while (!env.core_quiet() && waited < 5000) begin
      @(observed);
      waited++;
    end
    if (!env.core_quiet())
      env.fail("traffic did not drain at the end of the run");
    apb_sync();

    // every slot has been released, so one more write to each tile keeps the port ready
    if (ready_phase == READY_RUN) begin
      wait_writes_done();
      expect_write_ready_high = 1'b1;
      for (int t = 0; t < env.tiles; t++) begin
        int bank;
        int row;
        bank = env.random_below(BANKS);
        row = env.random_below(256);
        if (env.model.hashed[t])
          env.push_drawn_write(OP_CLEAR_ROW, t, {4'(bank), 8'(row)}, 0, 1'b0, 0);
        else
          env.push_drawn_write(OP_CLEAR_ENTRY, t, 12'(row), 0, 1'b0, 0);
      end
      while (!env.core_quiet())
        @(observed);
      wait_cycles(2);
      expect_write_ready_high = 1'b0;
    end
    wait_cycles(20);
    if (!more_tests)
      finish_run();
  endtask

  task automatic wait_plans_sent();
    while (env.write_plan.size() > 0)
      @(observed);
  endtask

  longint last_write_to [MAX_TILES];

  task automatic wait_tile_free(int tile);
    while (env.write_plan.size() > 0 || env.write_queue.size() > 0 || cycle < last_write_to[tile] + WRITES_SETTLE
           || ready_phase != READY_RUN || !write_ready_last)
      @(observed);
    env.settle_tile(tile, last_write_to[tile] + 1);
  endtask

  // tables of the ordering runs
  task automatic ordering_tables();
    write_tile_mode(8'(3 << (env.tiles - 2)), 1'b1);
    wait_ready();
    for (int t = 0; t < 8; t++)
      set_descriptor(20 + t, 1'b1, 8'(1 << t));
    set_descriptor(28, 1'b1, 8'h18);
    for (int t = 0; t < 6; t++) begin
      env.entry_next[t] = 4;
      for (int i = 0; i < 2; i++)
        env.push_drawn_write(OP_SET_ENTRY, t, 12'(env.take_entry(t)), 20 + t, 1'b1, 0);
    end
    for (int t = 6; t < 8; t++)
      for (int i = 0; i < 3; i++)
        env.plant_hashed_key(20 + t, 1);
    wait_plans_sent();
    for (int t = 0; t < env.tiles; t++)
      last_write_to[t] = cycle;
  endtask

  // every port on its own pair of tiles, searching every cycle
  bit workload_running = 1'b0;
  bit workload_readback_busy = 1'b0;

  task automatic workload_readbacks();
    workload_readback_busy = 1'b1;
    while (workload_running) begin
      int tile;
      int bank;
      int row;
      wait_cycles(150);
      if (!workload_running)
        break;
      tile = env.random_below(env.tiles);
      bank = env.random_below(BANKS);
      row = env.random_below(256);
      if (env.model.hashed[tile])
        check_readback(tile, {4'(bank), 8'(row)}, "workload, hashed");
      else
        check_readback(tile, 12'(row % 24), "workload, ternary");
    end
    workload_readback_busy = 1'b0;
  endtask

  task automatic workload_tables();
    write_tile_mode(8'hAA, 1'b1);
    wait_ready();
    for (int p = 0; p < PORTS; p++) begin
      set_descriptor(8 + 3 * p, 1'b1, 8'(1 << (2 * p)));
      set_descriptor(9 + 3 * p, 1'b1, 8'(1 << (2 * p + 1)));
      set_descriptor(10 + 3 * p, 1'b1, 8'(3 << (2 * p)));
    end
    for (int i = 0; i < 10; i++)
      for (int p = 0; p < PORTS; p++)
        env.plant_hashed_key((i % 2) ? 9 + 3 * p : 10 + 3 * p, 1);
    for (int i = 0; i < 3; i++)
      for (int p = 0; p < PORTS; p++)
        env.plant_ternary_key((i % 2) ? 8 + 3 * p : 10 + 3 * p, 1);
    wait_plans_sent();
  endtask

  task automatic workload_measure();
    int tables [$];
    longint start;
    for (int p = 0; p < PORTS; p++) begin
      tables = '{8 + 3 * p, 9 + 3 * p, 8 + 3 * p, 9 + 3 * p, 10 + 3 * p};
      env.stream_tables[p] = tables;
      env.stream_rate[p] = 100;
    end
    env.hit_percent = 70;
    env.write_tiles = '{1, 3, 5, 7, 1, 3, 5, 7, 0, 2, 4, 6};
    env.write_discard_percent = 5;
    env.write_entry_span = 24;
    env.write_rate = 3;
    wait_cycles(20);
    start = cycle;
    env.window_start = start + LATENCY;
    env.window_end = start + LATENCY + 4000;
    workload_running = 1'b1;
    fork
      workload_readbacks();
    join_none
    wait_cycles(4000);
    workload_running = 1'b0;
    wait_cycles(LATENCY + 2);
    while (workload_readback_busy)
      @(observed);
    $display("FIGURE results_per_cycle %0.3f", real'(env.window_results) / 4000.0);
    $display("FIGURE latency_cycles %0d", env.min_latency);
    env.require(env.count_readbacks >= 2, "read-backs during the workload");
  endtask

  // state at time 0 and the plusargs, ahead of the test that the bench names
  function automatic void prepare_run();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    new_reference();
    for (int p = 0; p < PORTS; p++) begin
      search_valid[p] = 1'b0;
      search_table[p] = '0;
      search_key[p] = '0;
      ready_last[p] = 1'b0;
      search_accept_now[p] = 1'b0;
    end
    write_valid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    $display("test %s seed %0d", test_name, seed);
  endfunction

  // reference model, stimulus and coverage counts of one test, drawn from the seed
  function automatic void new_reference();
    env = new();
    for (int p = 0; p < PORTS; p++) begin
      env.stream_rate[p] = 0;
      env.stream_alternate[p] = 1'b0;
      env.count_results[p] = 0;
      port_wins[p] = 0;
      port_lost[p] = 0;
    end
    for (int t = 0; t < TABLES; t++) begin
      env.desc_valid[t] = 1'b0;
      env.desc_tiles[t] = '0;
      env.table_locked[t] = 1'b0;
    end
    for (int t = 0; t < MAX_TILES; t++) begin
      env.entry_next[t] = 0;
      last_write_to[t] = 0;
    end
    void'($value$plusargs("trace_from=%d", env.trace_from));
    void'($value$plusargs("trace_to=%d", env.trace_to));
    void'($value$plusargs("print_limit=%d", env.print_limit));
    env.trace_apb = $test$plusargs("trace_apb");
    env.trace_draws = $test$plusargs("trace_draws");
    env.random_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    for (int i = 0; i < 8; i++)
      void'(env.next_random());
  endfunction

  // The next test of a run that chains several starts as a run of its own would, from both resets with a new
  // reference. Both resets fall here, where the checks take them as the fall at time 0, and start_bench releases them.
  // A failure so far ends the run.
  task automatic next_test();
    if (env.error_count > 0)
      finish_run();
    env.print_figures();
    wait_ready();
    wait_writes_done();
    new_reference();
    write_stall_limit = 3000;
    write_low_run = 0;
    expect_write_ready_high = 1'b0;
    apb_after_core_reset = 1'b0;
    apb_abandon = 1'b0;
    apb_resume_at = 0;
    apb_held_transfers = 0;
    read_first_either = 1'b0;
    count_pair_together = 0;
    count_pair_held = 0;
    count_pair_search_first = 0;
    count_pair_distinct = 0;
    count_pair_accepted = 0;
    count_pair_old = 0;
    count_pair_new = 0;
    count_either_kept = 0;
    count_either_swapped = 0;
    count_contend01 = 0;
    trailing_starved = 0;
    rst_n = 1'b0;
    core_fall = cycle;
    core_rise = -1;
    core_release_at = -1;
    rise_latest = 64'h7FFF_FFFF_FFFF;
    presetn = 1'b0;
    apb_fall = pcycle;
    apb_rise = -1;
    apb_release_at = -1;
    $display("test %s seed %0d", test_name, seed);
  endtask

  task automatic unknown_test();
    env.fail($sformatf("unknown test '%s'", test_name));
    finish_run();
  endtask

  // clock generation
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_high_ps = $rtoi(period_ns * 500.0 + 0.5);
      clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    end
    forever begin
      #(clk_low_ps);
      clk = 1'b1;
      #(clk_high_ps);
      clk = 1'b0;
    end
  end

  initial begin
    if ($value$plusargs("seed=%d", pclk_offset_ps))
      pclk_offset_ps = 300 + (pclk_offset_ps * 7919) % 9000;
    #(pclk_offset_ps);

    // a test may lengthen one cycle to move the APB clock against clk, as an asynchronous clock may drift
    forever begin
      #5000;
      pclk = 1'b1;
      #5000;
      if (pclk_stretch_ps > 0) begin
        #(pclk_stretch_ps);
        pclk_stretch_ps = 0;
      end
      pclk = 1'b0;
    end
  end
