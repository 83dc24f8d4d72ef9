module fcam_b1_tb;

  // delays in whole picoseconds, so that no simulator rounds a clock period
  timeunit 1ps;
  timeprecision 1ps;

  import fcam_tb_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real period_ns = 0.909;
  int clk_high_ps = 455;
  int clk_low_ps = 454;
  int pclk_offset_ps = 1300;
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

  // issue and acceptance at the rising edge just passed

  // stepping B1: the read-first bit as the top takes it, and the port order phase once it has been seen
  bit     read_first = 1'b0;
  bit     read_first_either = 1'b0;
  int     order_phase = -1;
  longint order_probe = -1;

  // coverage of the B1 cases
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

  // 1 when ports 0 and 1 swap at edge k, counted from the edge at which rst_n rose
  function automatic bit ports_swapped(longint k);
    if (order_phase < 0)
      return 1'b0;
    return ((k - core_rise + longint'(order_phase)) % 2) == 1;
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
    if (eligible[0] && eligible[1] && (env.search_queue[0][0].tiles & env.search_queue[1][0].tiles) != '0) begin
      count_contend01++;
      if (order_phase < 0) begin
        order_phase = int'((k - core_rise) % 2);
        order_probe = k;
      end
    end

    // port order, alternating between 0, 1, 2, 3 and 1, 0, 2, 3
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

    accept_requests(k);
  endfunction

  // acceptance: under read-first the searches of this edge see the contents before the write accepted with them
  function automatic void accept_requests(longint k);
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
      for (int i = 0; i < env.write_queue.size(); i++)
        if (fresh[p].tiles[env.write_queue[i].tile])
          env.count_write_before++;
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
        $display("edge %0d: write accepted op %0d tile %0d addr 0x%03h table %0d key 0x%024h data 0x%016h%s%s", k, write_op, write_tile,
                 write_addr, write_table, write_key, write_data, entry.discarded ? " (discarded)" : "", read_first ? " after the searches beside it" : "");
      env.write_queue.push_back(entry);
      env.count_write_accepted++;
    end

    // old contents are in other_*, new ones in the result fields, and read-first swaps them
    for (int p = 0; p < PORTS; p++) begin
      bit new_hit;
      logic [14:0] new_index;
      logic [63:0] new_data;
      bit distinct;
      if (!search_accept_now[p])
        continue;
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
      if (fresh[p].hit && env.model.hashed[fresh[p].index[14:12]])
        env.count_hashed_hits++;
      if (k >= env.trace_from && k <= env.trace_to)
        $display("edge %0d: port %0d accepts table %0d key 0x%024h tiles 0x%02h, expects %s%s", k, p, fresh[p].table_id, fresh[p].key,
                 fresh[p].tiles, env.describe_result(fresh[p].hit, fresh[p].index, fresh[p].data), fresh[p].either ? " or the other order" : "");
      env.search_queue[p].push_back(fresh[p]);
      env.count_search_accepted++;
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

  task automatic set_descriptor(int table_id, bit valid, logic [7:0] tiles);
    env.table_locked[table_id] = 1'b1;
    wait_cycles(2);
    env.expect_write(REG_DESC + 12'(4 * table_id), {valid, 23'b0, tiles}, 0, $sformatf("DESC[%0d]", table_id));
    apb_sync();
    env.desc_valid[table_id] = valid;
    env.desc_tiles[table_id] = tiles & env.tile_mask;
    env.table_locked[table_id] = 1'b0;
  endtask

  task automatic write_tile_mode(logic [7:0] value, bit expect_accept);
    int ticket;
    logic error;
    logic [7:0] previous;
    bit watched;
    string what;
    previous = env.tile_mode;
    value &= env.tile_mask;
    what = !expect_accept ? "TILE_MODE, changing a busy tile" : (value == previous) ? "TILE_MODE, unchanged" : "TILE_MODE, changing idle tiles";
    watched = ready_phase == READY_RUN;
    if (watched) begin
      ready_phase = READY_MODE;
      mode_step = 0;
      mode_quiet_edge = -10;
      mode_sweep = expect_accept && value != previous;
    end
    ticket = env.apb_post(1'b1, REG_TILE_MODE, {24'h0, value}, expect_accept ? 0 : 1, '0, '0, what);
    apb_sync();
    error = env.apb_result_error[ticket];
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
    env.expect_read(REG_TILE_MODE, {24'h0, env.tile_mode}, 0, "TILE_MODE");
  endtask

  task automatic check_readback(int tile, logic [11:0] addr, string what);
    bit valid;
    logic [5:0] table_id;
    logic [95:0] key;
    logic [95:0] mask;
    logic [63:0] data;
    env.readback_lock = 1'b1;
    env.readback_lock_tile = tile;
    env.readback_lock_addr = addr;
    while (env.writes_pending_to(tile))
      @(observed);
    env.expect_write(REG_RB_CMD, {17'b0, 3'(tile), addr}, 0, {"RB_CMD, ", what});
    apb_sync();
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
    env.readback_lock = 1'b0;
    env.count_readbacks++;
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
    finish_run();
  endtask

  logic [11:0] unmapped_addresses [10] = '{12'h00C, 12'h014, 12'h018, 12'h024, 12'h03C, 12'h064, 12'h0FC, 12'h200, 12'h7F0, 12'hFFC};

  task automatic wait_plans_sent();
    while (env.write_plan.size() > 0)
      @(observed);
  endtask


  // CONTROL[0] written while no search is accepted beside a write, so the edge it lands on does not matter
  task automatic set_read_first(bit value);
    env.expect_write(REG_CONTROL, {31'b0, value}, 0, "CONTROL");
    apb_sync();
    read_first = value;
    env.expect_read(REG_CONTROL, {31'b0, value}, 0, "CONTROL after a write");
    apb_sync();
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
      $display("port order 1, 0, 2, 3 at the %s edges after rst_n rises", ports_swapped(core_rise + 1) ? string'("odd") : string'("even"));
    set_descriptor(63, 1'b0, 8'h00);
  endtask

  task automatic start_b1();
    start_bench();
    learn_port_order();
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
    start_b1();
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

  longint last_write_to [MAX_TILES];

  task automatic wait_tile_free(int tile);
    while (env.write_plan.size() > 0 || env.write_queue.size() > 0 || cycle < last_write_to[tile] + WRITES_SETTLE
           || ready_phase != READY_RUN || !write_ready_last)
      @(observed);
    env.settle_tile(tile, last_write_to[tile] + 1);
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
    start_b1();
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
  task automatic run_alternate();
    longint wins [PORTS];
    longint contests;
    start_b1();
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

    // random rates with writes to the contended tiles, in both settings
    for (int setting = 0; setting < 2; setting++) begin
      env.set_streams(70, '{40, 41, 43, 40});
      env.stream_rate[2] = 40;
      env.stream_rate[3] = 40;
      env.hit_percent = 85;
      env.write_tiles = '{0, 2, 3};
      env.write_entry_span = 12;
      env.write_rate = 2;
      wait_cycles(2500);
      env.stop_traffic();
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
  task automatic run_resets();
    int tables [$];
    longint old_before;
    longint new_before;
    start_b1();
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
    while (apb_state != APB_ACCESS)
      @(apb_observed);
    @(apb_observed);
    pulse_apb_reset(5);
    apb_sync();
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
    start_b1();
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

  // every port on its own pair of tiles, searching every cycle, with read-first set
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

  task automatic run_workload();
    int tables [$];
    longint start;
    start_b1();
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
    set_read_first(1'b1);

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
    env.require(count_pair_accepted > 0, "searches accepted beside a write to their tiles during the workload");
    end_run();
  endtask

  initial begin
    env = new();
    for (int p = 0; p < PORTS; p++) begin
      search_valid[p] = 1'b0;
      search_table[p] = '0;
      search_key[p] = '0;
      env.stream_rate[p] = 0;
      env.stream_alternate[p] = 1'b0;
      env.count_results[p] = 0;
      ready_last[p] = 1'b0;
      search_accept_now[p] = 1'b0;
      port_wins[p] = 0;
      port_lost[p] = 0;
      pairs_running[p] = 1'b0;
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
    write_valid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", env.trace_from));
    void'($value$plusargs("trace_to=%d", env.trace_to));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("print_limit=%d", env.print_limit));
    env.trace_apb = $test$plusargs("trace_apb");
    env.trace_draws = $test$plusargs("trace_draws");
    env.random_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    for (int i = 0; i < 8; i++)
      void'(env.next_random());
    $display("test %s seed %0d", test_name, seed);
    case (test_name)
      "control": run_control();
      "read_first": begin
        watchdog_cycles = 150000;
        run_read_first();
      end
      "alternate": run_alternate();
      "resets": run_resets();
      "control_change": run_control_change();
      "workload": begin
        watchdog_cycles = 20000;
        run_workload();
      end
      default: begin
        env.fail($sformatf("unknown test '%s'", test_name));
        finish_run();
      end
    endcase
  end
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
    forever begin
      #5000;
      pclk = 1'b1;
      #5000;
      pclk = 1'b0;
    end
  end

endmodule
