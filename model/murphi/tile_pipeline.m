const
  PORTS: 2;
  ENTRIES: 2;
  KEYS: 1;
  QUEUE: 2;
  SLOTS: 2;
  CREDITS: 2;
  ROWS: 2;

  READ_FIRST: false;
  -- searches may also go to a second tile, modelled for arbitration and order only
  OTHER_TILE: true;
  -- false: every slot whose conditions hold frees at once, all behind one write_release pulse
  ONE_RELEASE_PER_CYCLE: true;
  -- false: a slot leaves the compare once its result SRAM write is done
  COMPARE_UNTIL_FREE: true;

  -- idle cycles within which every queued request issues and every slot frees
  DRAIN_LIMIT: 20;

  -- stages from T0 to E6 that a comparing search still occupies after it leaves T0
  COMPARE_HOLD: 4;

type
  port_t: 0..PORTS-1;
  entry_t: 0..ENTRIES-1;
  winner_t: 0..ENTRIES;
  bit_t: 0..1;
  key_t: 0..KEYS-1;
  row_t: 0..ROWS-1;
  queue_count_t: 0..QUEUE;
  queue_index_t: 0..QUEUE-1;
  slot_count_t: 0..SLOTS;
  slot_index_t: 0..SLOTS-1;
  credit_t: 0..CREDITS;
  hold_t: 0..COMPARE_HOLD;

  -- 0 invalid, else 1 + 2 * key + data
  content_t: 0..2 * KEYS;
  -- 0 miss, else 1 + 2 * index + data
  result_t: 0..2 * ENTRIES;
  -- 0 no term, 1 term that misses, 2 + data term that hits
  term_t: 0..3;

  -- 0 idle, 1 + key for this tile, KEYS + 1 for the other tile
  search_input_t: 0..KEYS + 1;
  -- 0 idle, 1 + entry * (2 * KEYS + 1) + content, or the last value for a write that is discarded
  write_input_t: 0..ENTRIES * (2 * KEYS + 1) + 1;

  search_rec_t: record
    key: key_t;
    here: boolean;
    other: boolean;
    earlier: queue_count_t;
    beside: boolean;
    beside_next: boolean;
    expected: result_t;
  end;

  write_rec_t: record
    discard: boolean;
    entry: entry_t;
    content: content_t;
  end;

  stage_search_t: record
    valid: boolean;
    key: key_t;
    expected: result_t;
  end;

  stage_write_t: record
    valid: boolean;
    command: write_rec_t;
  end;

  e3_kind_t: enum { E3_EMPTY, E3_SEARCH, E3_ROW_READ, E3_ROW_WRITE };
  e3_t: record
    kind: e3_kind_t;
    row: row_t;
    key: key_t;
    term: array [entry_t] of term_t;
    expected: result_t;
  end;

  match_stage_t: record
    valid: boolean;
    winner: winner_t;
    term_data: 0..2;
    expected: result_t;
  end;

  -- row r: read next is 2r, write back next is 2r + 1, then the result write, then done
  phase_t: 0..2 * ROWS + 1;

  slot_rec_t: record
    command: write_rec_t;
    phase: phase_t;
    hold: hold_t;
  end;

var
  search_queue: array [port_t] of array [queue_index_t] of search_rec_t;
  search_count: array [port_t] of queue_count_t;
  write_queue: array [queue_index_t] of write_rec_t;
  write_count: queue_count_t;
  credit: credit_t;
  reference: array [entry_t] of content_t;

  t0_search: stage_search_t;
  t0_write: stage_write_t;
  e3: e3_t;
  e4: match_stage_t;
  e5: match_stage_t;

  key_rows: array [row_t] of array [entry_t] of boolean;
  -- the table bank row of the one table, rewritten in the last row pass
  table_row: array [entry_t] of boolean;
  result_sram: array [entry_t] of bit_t;
  capture_key: array [entry_t] of boolean;
  capture_table: array [entry_t] of boolean;

  slot: array [slot_index_t] of slot_rec_t;
  slot_count: slot_count_t;
  write_release: boolean;

  -- true between the edge's register updates and the inputs sampled at that edge
  accepting: boolean;
  idle_cycles: 0..DRAIN_LIMIT;
  write_ready: boolean;
  search_ready: array [port_t] of boolean;

function content_key(c: content_t): key_t;
begin
  return (c - 1) / 2;
end;

function content_data(c: content_t): bit_t;
begin
  return (c - 1) % 2;
end;

function lookup(memory: array [entry_t] of content_t; key: key_t): result_t;
begin
  for e: entry_t do
    if memory[e] != 0 & content_key(memory[e]) = key then
      return 1 + 2 * e + content_data(memory[e]);
    endif;
  end;
  return 0;
end;

function compare_term(c: content_t; key: key_t): term_t;
begin
  if c != 0 & content_key(c) = key then
    return 2 + content_data(c);
  endif;
  return 1;
end;

function working_slot(): slot_count_t;
begin
  for i: slot_index_t do
    if i < slot_count & slot[i].phase < 2 * ROWS + 1 then return i; endif;
  end;
  return SLOTS;
end;

procedure clear_search(var s: search_rec_t);
begin
  undefine s;
end;

procedure edge();
var
  found: boolean;
  freed: 0..SLOTS;
  work: slot_count_t;
  result: result_t;
  data: bit_t;
  term: term_t;
  write_issue: boolean;
  search_issue: array [port_t] of boolean;
  taken_here: boolean;
  taken_other: boolean;
  head: search_rec_t;
  blocked: boolean;
  e5_busy: boolean;
  e3_row_write: boolean;
  t0_has_search: boolean;
  done_before: array [slot_index_t] of boolean;
begin
  -- ready flops as seen by the senders at this edge
  write_ready := write_count < QUEUE & credit > 0;
  for p: port_t do
    search_ready[p] := search_count[p] < QUEUE;
  end;

  e5_busy := e5.valid;
  e3_row_write := e3.kind = E3_ROW_WRITE;
  t0_has_search := t0_search.valid;

  -- E6: result SRAM read and the check
  if e5.valid then
    if e5.winner = ENTRIES then
      result := 0;
    else
      if e5.term_data < 2 then
        data := e5.term_data;
      else
        data := result_sram[e5.winner];
      endif;
      result := 1 + 2 * e5.winner + data;
    endif;
    if result != e5.expected then
      error "search result differs from the writes ordered before it";
    endif;
  endif;

  -- E5
  e5 := e4;

  -- E4: bank read for a search, or the write engine's row access
  undefine e4;
  e4.valid := false;
  if e3.kind = E3_SEARCH then
    e4.valid := true;
    e4.expected := e3.expected;
    e4.winner := ENTRIES;
    e4.term_data := 2;
    for e: entry_t do
      if e4.winner = ENTRIES then
        if e3.term[e] = 0 then
          found := key_rows[e3.key][e] & table_row[e];
        else
          found := e3.term[e] >= 2;
        endif;
        if found then
          e4.winner := e;
          if e3.term[e] >= 2 then e4.term_data := e3.term[e] - 2; endif;
        endif;
      endif;
    end;
  elsif e3.kind = E3_ROW_READ then
    for e: entry_t do
      capture_key[e] := key_rows[e3.row][e];
      capture_table[e] := table_row[e];
    end;
  elsif e3.kind = E3_ROW_WRITE then
    work := working_slot();
    assert work < SLOTS "row write without a slot";
    for e: entry_t do
      if e = slot[work].command.entry then
        if slot[work].command.content = 0 then
          key_rows[e3.row][e] := false;
          if e3.row = ROWS - 1 then table_row[e] := false; endif;
        else
          key_rows[e3.row][e] := content_key(slot[work].command.content) = e3.row;
          if e3.row = ROWS - 1 then table_row[e] := true; endif;
        endif;
      else
        key_rows[e3.row][e] := capture_key[e];
        if e3.row = ROWS - 1 then table_row[e] := capture_table[e]; endif;
      endif;
    end;
    if e3.row = ROWS - 1 then
      undefine capture_key;
      undefine capture_table;
    endif;
  endif;

  -- result SRAM write, after the last row write has landed
  work := working_slot();
  for i: slot_index_t do
    done_before[i] := i < slot_count & slot[i].phase = 2 * ROWS + 1;
  end;
  if work < SLOTS & slot[work].phase = 2 * ROWS & !e5_busy & !e3_row_write then
    if slot[work].command.content = 0 then
      result_sram[slot[work].command.entry] := 0;
    else
      result_sram[slot[work].command.entry] := content_data(slot[work].command.content);
    endif;
    slot[work].phase := 2 * ROWS + 1;
  endif;

  -- E3: T0 compare against held slots and the same-cycle write, else an idle cycle for the engine
  undefine e3;
  e3.kind := E3_EMPTY;
  if t0_search.valid then
    e3.kind := E3_SEARCH;
    e3.key := t0_search.key;
    e3.expected := t0_search.expected;
    for e: entry_t do
      term := 0;
      for i: slot_index_t do
        if i < slot_count & slot[i].command.entry = e & (COMPARE_UNTIL_FREE | !done_before[i]) then
          term := compare_term(slot[i].command.content, t0_search.key);
        endif;
      end;
      if t0_write.valid & !READ_FIRST & t0_write.command.entry = e then
        term := compare_term(t0_write.command.content, t0_search.key);
      endif;
      e3.term[e] := term;
    end;
  elsif work < SLOTS & slot[work].phase < 2 * ROWS then
    if slot[work].phase % 2 = 0 then e3.kind := E3_ROW_READ; else e3.kind := E3_ROW_WRITE; endif;
    e3.row := slot[work].phase / 2;
    slot[work].phase := slot[work].phase + 1;
  endif;

  -- slot release
  freed := 0;
  for i: slot_index_t do
    if done_before[i] & i = freed & slot[i].hold = 0 & (!t0_has_search | !COMPARE_UNTIL_FREE) then
      if !ONE_RELEASE_PER_CYCLE | freed = 0 then
        freed := freed + 1;
      endif;
    endif;
  end;

  for i: slot_index_t do
    if i < slot_count then
      if t0_has_search & (COMPARE_UNTIL_FREE | !done_before[i]) then
        slot[i].hold := COMPARE_HOLD;
      elsif slot[i].hold > 0 then
        slot[i].hold := slot[i].hold - 1;
      endif;
    endif;
  end;

  if freed > 0 then
    for i: slot_index_t do
      if i + freed < slot_count then slot[i] := slot[i + freed]; endif;
    end;
    for i: slot_index_t do
      if i >= slot_count - freed & i < slot_count then undefine slot[i]; endif;
    end;
    slot_count := slot_count - freed;
  endif;

  -- the write in T0 takes a slot
  if t0_write.valid then
    if slot_count = SLOTS then
      error "write reached the tile with no free slot";
    endif;
    slot[slot_count].command := t0_write.command;
    slot[slot_count].phase := 0;
    if t0_has_search then slot[slot_count].hold := COMPARE_HOLD; else slot[slot_count].hold := 0; endif;
    slot_count := slot_count + 1;
  endif;

  -- top: issue decisions on the state before the edge
  for p: port_t do search_issue[p] := false; end;
  write_issue := false;

  if !READ_FIRST & write_count > 0 then
    write_issue := true;
    for p: port_t do
      for i: queue_index_t do
        if i < search_count[p] & search_queue[p][i].here & search_queue[p][i].earlier = 0 then
          write_issue := false;
        endif;
      end;
    end;
  endif;
  if write_count > 0 & write_queue[0].discard then
    write_issue := true;
  endif;

  taken_here := false;
  taken_other := false;
  for p: port_t do
    if search_count[p] > 0 then
      head := search_queue[p][0];
      blocked := (head.here & taken_here) | (head.other & taken_other);
      for i: queue_index_t do
        if i < head.earlier & head.here & !write_queue[i].discard then
          if !(head.beside & i = 0 & write_issue) then
            blocked := true;
          endif;
        endif;
      end;
      if !blocked then
        search_issue[p] := true;
        taken_here := taken_here | head.here;
        taken_other := taken_other | head.other;
      endif;
    endif;
  end;

  if READ_FIRST & write_count > 0 & !write_queue[0].discard then
    write_issue := true;
    for p: port_t do
      for i: queue_index_t do
        if i < search_count[p] & search_queue[p][i].here & search_queue[p][i].earlier = 0 then
          if !(i = 0 & search_queue[p][i].beside_next & search_issue[p]) then
            write_issue := false;
          endif;
        endif;
      end;
    end;
  endif;

  -- issued commands load T0 directly, since E1 and E1b delay searches and writes alike
  undefine t0_search;
  t0_search.valid := false;
  for p: port_t do
    if search_issue[p] & search_queue[p][0].here then
      t0_search.valid := true;
      t0_search.key := search_queue[p][0].key;
      t0_search.expected := search_queue[p][0].expected;
    endif;
  end;
  undefine t0_write;
  t0_write.valid := false;
  if write_issue & !write_queue[0].discard then
    t0_write.valid := true;
    t0_write.command := write_queue[0];
  endif;

  -- queues leave
  for p: port_t do
    if search_issue[p] then
      for i: queue_index_t do
        if i + 1 < search_count[p] then search_queue[p][i] := search_queue[p][i + 1]; endif;
      end;
      search_count[p] := search_count[p] - 1;
      clear_search(search_queue[p][search_count[p]]);
    endif;
  end;
  if write_issue then
    for i: queue_index_t do
      if i + 1 < write_count then write_queue[i] := write_queue[i + 1]; endif;
    end;
    write_count := write_count - 1;
    undefine write_queue[write_count];
    for p: port_t do
      for i: queue_index_t do
        if i < search_count[p] & search_queue[p][i].earlier > 0 then
          search_queue[p][i].earlier := search_queue[p][i].earlier - 1;
          if search_queue[p][i].earlier = 0 then search_queue[p][i].beside := false; endif;
        endif;
      end;
    end;
  endif;

  -- credits return one edge after the pulse
  if write_release then
    if credit = CREDITS then
      error "write_release with every credit free";
    endif;
    credit := credit + 1;
  endif;
  write_release := freed > 0;
  accepting := true;
end;

function drained(): boolean;
begin
  return write_count = 0 & !t0_write.valid & slot_count = 0 & !write_release
         & forall p: port_t do search_count[p] = 0 end;
end;

-- acceptance, which fixes the order
procedure accept(in0: search_input_t; in1: search_input_t; win: write_input_t);
var
  write_accept: boolean;
  input: search_input_t;
  old_reference: array [entry_t] of content_t;
  search_accepted: array [port_t] of boolean;
begin
  write_accept := win > 0 & write_ready;
  old_reference := reference;
  if write_accept then
    if win = ENTRIES * (2 * KEYS + 1) + 1 then
      write_queue[write_count].discard := true;
    else
      write_queue[write_count].discard := false;
      write_queue[write_count].entry := (win - 1) / (2 * KEYS + 1);
      write_queue[write_count].content := (win - 1) % (2 * KEYS + 1);
      credit := credit - 1;
      reference[(win - 1) / (2 * KEYS + 1)] := (win - 1) % (2 * KEYS + 1);
    endif;
    write_count := write_count + 1;
  endif;

  for p: port_t do
    if p = 0 then input := in0; else input := in1; endif;
    search_accepted[p] := input > 0 & search_ready[p];
    if search_accepted[p] then
      alias entry: search_queue[p][search_count[p]] do
        entry.here := input <= KEYS;
        entry.other := input = KEYS + 1;
        if !entry.here then
          entry.earlier := 0;
          entry.beside := false;
          entry.beside_next := false;
          entry.expected := 0;
        else
          entry.key := input - 1;
          entry.beside := write_accept & !READ_FIRST;
          entry.beside_next := write_accept & READ_FIRST;
          if READ_FIRST then
            entry.earlier := write_count - (write_accept ? 1 : 0);
            entry.expected := lookup(old_reference, entry.key);
          else
            entry.earlier := write_count;
            entry.expected := lookup(reference, entry.key);
          endif;
          if entry.earlier = 0 then entry.beside := false; endif;
        endif;
      end;
      search_count[p] := search_count[p] + 1;
    endif;
  end;
  accepting := false;
  undefine write_ready;
  undefine search_ready;

  if drained() | write_accept | exists p: port_t do search_accepted[p] end then
    idle_cycles := 0;
  elsif idle_cycles + 1 = DRAIN_LIMIT then
    error "requests still queued or slots held after DRAIN_LIMIT idle cycles";
  else
    idle_cycles := idle_cycles + 1;
  endif;
end;

startstate "reset"
begin
  for p: port_t do
    undefine search_queue[p];
    search_count[p] := 0;
  end;
  undefine write_queue;
  write_count := 0;
  credit := CREDITS;
  for e: entry_t do
    reference[e] := 0;
    table_row[e] := false;
    result_sram[e] := 0;
    for r: row_t do key_rows[r][e] := false; end;
  end;
  undefine capture_key;
  undefine capture_table;

  undefine t0_search;
  t0_search.valid := false;
  undefine t0_write;
  t0_write.valid := false;
  undefine e3;
  e3.kind := E3_EMPTY;
  undefine e4;
  e4.valid := false;
  undefine e5;
  e5.valid := false;

  undefine slot;
  slot_count := 0;
  write_release := false;
  accepting := false;
  idle_cycles := 0;
  undefine write_ready;
  undefine search_ready;
end;

rule "clock edge"
  !accepting
==>
begin
  edge();
end;

ruleset in0: search_input_t; in1: search_input_t; win: write_input_t do
  rule "inputs"
    accepting & (OTHER_TILE | (in0 <= KEYS & in1 <= KEYS))
  ==>
  begin
    accept(in0, in1, win);
  end;
end;

function outstanding(): 0..CREDITS * 4;
var n: 0..CREDITS * 4;
begin
  n := slot_count + (t0_write.valid ? 1 : 0) + (write_release ? 1 : 0);
  for i: queue_index_t do
    if i < write_count & !write_queue[i].discard then n := n + 1; endif;
  end;
  return n;
end;

invariant "credits match writes not yet released"
  credit + outstanding() = CREDITS;

invariant "memory holds every write once all are done"
  (write_count = 0 & !t0_write.valid & slot_count = 0)
  -> forall e: entry_t do
       table_row[e] = (reference[e] != 0)
       & forall r: row_t do key_rows[r][e] = (reference[e] != 0 & content_key(reference[e]) = r) end
       & result_sram[e] = (reference[e] = 0 ? 0 : content_data(reference[e]))
     end;
