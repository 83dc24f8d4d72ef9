const
  TILES: 2;
  ENTRIES: 1;
  SLOTS: 2;
  CREDITS: 2;
  QUEUE: 2;
  BUS: CREDITS + 1;
  SEARCHES: 1;
  VALUES: 2;

  -- false: the write engine may start a later write while a read-back reads the SRAMs
  READBACK_HOLDS_ENGINE: true;
  -- false: any slot whose release conditions hold may free, newest included
  RELEASE_OLDEST_FIRST: true;

type
  tile_t: 0..TILES-1;
  target_t: 0..TILES;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  search_t: 0..SEARCHES-1;
  value_t: 0..VALUES-1;
  credit_t: 0..CREDITS;
  count_t: 0..QUEUE;
  queue_index_t: 0..QUEUE-1;
  bus_count_t: 0..BUS;
  bus_index_t: 0..BUS-1;
  release_t: 0..SLOTS;
  value_set_t: array [value_t] of boolean;

  write_t: record
    tile: target_t;
    entry: entry_t;
    value: value_t;
  end;

  message_kind_t: enum { WRITE, READBACK };
  message_t: record
    kind: message_kind_t;
    entry: entry_t;
    value: value_t;
  end;

  slot_state_t: enum { FREE, SWEEPING, ROWS_WRITTEN, RESULT_WRITTEN };
  slot_rec_t: record
    state: slot_state_t;
    entry: entry_t;
    value: value_t;
    after_readback: boolean;
  end;

  search_rec_t: record
    valid: boolean;
    compared: array [slot_t] of boolean;
  end;

  engine_state_t: enum { RB_IDLE, RB_READING };
  readback_engine_t: record
    state: engine_state_t;
    entry: entry_t;
    sram_read: boolean;
    rows_read: boolean;
    sram_value: value_t;
    rows_value: value_t;
  end;

  tile_rec_t: record
    slot: array [slot_t] of slot_rec_t;
    older: slot_t;
    search: array [search_t] of search_rec_t;
    rows: array [entry_t] of value_t;
    sram: array [entry_t] of value_t;
    readback: readback_engine_t;
  end;

  top_readback_t: enum { TOP_IDLE, TOP_REQUESTED, TOP_SENT };

var
  write_queue: array [queue_index_t] of write_t;
  write_count: count_t;
  credit: array [tile_t] of credit_t;
  bus: array [tile_t] of array [bus_index_t] of message_t;
  bus_count: array [tile_t] of bus_count_t;
  release: array [tile_t] of release_t;
  tile: array [tile_t] of tile_rec_t;

  top_readback: top_readback_t;
  readback_tile: tile_t;
  readback_entry: entry_t;
  answer_valid: boolean;
  answer_tile: tile_t;
  answer_sram: value_t;
  answer_rows: value_t;

  reference: array [tile_t] of array [entry_t] of value_t;
  allowed: value_set_t;

function slot_free(t: tile_t): boolean;
begin
  return exists s: slot_t do tile[t].slot[s].state = FREE end;
end;

function pending(t: tile_t; e: entry_t): boolean;
begin
  return (exists i: queue_index_t do i < write_count & write_queue[i].tile = t & write_queue[i].entry = e end)
       | (exists i: bus_index_t do i < bus_count[t] & bus[t][i].kind = WRITE & bus[t][i].entry = e end)
       | (exists s: slot_t do tile[t].slot[s].state != FREE & tile[t].slot[s].state != RESULT_WRITTEN
                             & tile[t].slot[s].entry = e end);
end;

function outstanding(t: tile_t): 0..CREDITS*4;
var n: 0..CREDITS*4;
begin
  n := release[t];
  for i: queue_index_t do
    if i < write_count & write_queue[i].tile = t then n := n + 1; endif;
  end;
  for i: bus_index_t do
    if i < bus_count[t] & bus[t][i].kind = WRITE then n := n + 1; endif;
  end;
  for s: slot_t do
    if tile[t].slot[s].state != FREE then n := n + 1; endif;
  end;
  return n;
end;

-- oldest slot that still has SRAM work, or SLOTS
function working_slot(t: tile_t): 0..SLOTS;
var o: slot_t;
begin
  o := tile[t].older;
  if tile[t].slot[o].state = SWEEPING | tile[t].slot[o].state = ROWS_WRITTEN then return o; endif;
  if tile[t].slot[1 - o].state = SWEEPING | tile[t].slot[1 - o].state = ROWS_WRITTEN then return 1 - o; endif;
  return SLOTS;
end;

function watched(t: tile_t; s: slot_t): boolean;
begin
  return exists q: search_t do tile[t].search[q].valid & tile[t].search[q].compared[s] end;
end;

procedure clear_answer();
begin
  answer_valid := false;
  undefine answer_tile;
  undefine answer_sram;
  undefine answer_rows;
end;

procedure send_answer(t: tile_t; sram_value: value_t; rows_value: value_t);
begin
  if answer_valid then
    error "read-back answered twice";
  endif;
  answer_valid := true;
  answer_tile := t;
  answer_sram := sram_value;
  answer_rows := rows_value;
end;

startstate "reset"
begin
  undefine write_queue;
  write_count := 0;
  undefine bus;
  for t: tile_t do
    credit[t] := CREDITS;
    bus_count[t] := 0;
    release[t] := 0;
    for s: slot_t do
      tile[t].slot[s].state := FREE;
      undefine tile[t].slot[s].entry;
      undefine tile[t].slot[s].value;
      tile[t].slot[s].after_readback := false;
    end;
    tile[t].older := 0;
    for q: search_t do
      tile[t].search[q].valid := false;
      undefine tile[t].search[q].compared;
    end;
    for e: entry_t do
      tile[t].rows[e] := 0;
      tile[t].sram[e] := 0;
      reference[t][e] := 0;
    end;
    tile[t].readback.state := RB_IDLE;
    undefine tile[t].readback.entry;
    tile[t].readback.sram_read := false;
    tile[t].readback.rows_read := false;
    undefine tile[t].readback.sram_value;
    undefine tile[t].readback.rows_value;
  end;
  top_readback := TOP_IDLE;
  undefine readback_tile;
  undefine readback_entry;
  clear_answer();
  undefine allowed;
end;

-- write port

ruleset w: target_t; e: entry_t; v: value_t do
  rule "accept write"
    write_count < QUEUE & (forall t: tile_t do credit[t] > 0 end)
  ==>
  begin
    write_queue[write_count].tile := w;
    write_queue[write_count].entry := e;
    write_queue[write_count].value := v;
    write_count := write_count + 1;
    if w < TILES then
      credit[w] := credit[w] - 1;
      reference[w][e] := v;
    endif;
  end;
end;

rule "issue write"
  write_count > 0
==>
var head: write_t;
begin
  head := write_queue[0];
  for i: queue_index_t do
    if i + 1 < write_count then write_queue[i] := write_queue[i + 1]; endif;
  end;
  write_count := write_count - 1;
  undefine write_queue[write_count];

  if head.tile < TILES then
    if bus_count[head.tile] = BUS then
      error "command bus overflow";
    endif;
    bus[head.tile][bus_count[head.tile]].kind := WRITE;
    bus[head.tile][bus_count[head.tile]].entry := head.entry;
    bus[head.tile][bus_count[head.tile]].value := head.value;
    bus_count[head.tile] := bus_count[head.tile] + 1;
    if top_readback = TOP_SENT & readback_tile = head.tile & readback_entry = head.entry then
      allowed[head.value] := true;
    endif;
  endif;
end;

-- read-back through the register file

ruleset t: tile_t; e: entry_t do
  rule "read-back command"
    top_readback = TOP_IDLE
  ==>
  begin
    top_readback := TOP_REQUESTED;
    readback_tile := t;
    readback_entry := e;
  end;
end;

rule "send read-back"
  top_readback = TOP_REQUESTED & write_count = 0
==>
begin
  if bus_count[readback_tile] = BUS then
    error "command bus overflow";
  endif;
  bus[readback_tile][bus_count[readback_tile]].kind := READBACK;
  bus[readback_tile][bus_count[readback_tile]].entry := readback_entry;
  undefine bus[readback_tile][bus_count[readback_tile]].value;
  bus_count[readback_tile] := bus_count[readback_tile] + 1;
  top_readback := TOP_SENT;
  for v: value_t do
    allowed[v] := v = reference[readback_tile][readback_entry];
  end;
end;

rule "read-back answer at the top"
  answer_valid
==>
begin
  if top_readback != TOP_SENT | answer_tile != readback_tile then
    error "read-back answer that was not asked for";
  endif;
  if answer_sram != answer_rows then
    error "read-back mixes two writes";
  endif;
  if !allowed[answer_sram] then
    error "read-back misses a write issued before it";
  endif;
  top_readback := TOP_IDLE;
  undefine readback_tile;
  undefine readback_entry;
  undefine allowed;
  clear_answer();
end;

ruleset t: tile_t do
  rule "release at the top"
    release[t] > 0
  ==>
  begin
    if credit[t] = CREDITS then
      error "release with every credit free";
    endif;
    release[t] := release[t] - 1;
    credit[t] := credit[t] + 1;
  end;
end;

-- tile command input

ruleset t: tile_t do
  rule "command at the tile"
    bus_count[t] > 0
  ==>
  var m: message_t;
      s: slot_t;
      newest: 0..SLOTS;
  begin
    m := bus[t][0];
    for i: bus_index_t do
      if i + 1 < bus_count[t] then bus[t][i] := bus[t][i + 1]; endif;
    end;
    bus_count[t] := bus_count[t] - 1;
    undefine bus[t][bus_count[t]];

    if m.kind = WRITE then
      if !slot_free(t) then
        error "write with no free slot";
      endif;
      if tile[t].slot[0].state = FREE then s := 0; else s := 1; endif;
      if tile[t].slot[1 - s].state = FREE then tile[t].older := s; else tile[t].older := 1 - s; endif;
      tile[t].slot[s].state := SWEEPING;
      tile[t].slot[s].entry := m.entry;
      tile[t].slot[s].value := m.value;
      tile[t].slot[s].after_readback := tile[t].readback.state = RB_READING;
    else
      if tile[t].readback.state != RB_IDLE then
        error "read-back while one is in progress";
      endif;
      newest := SLOTS;
      if tile[t].slot[tile[t].older].state != FREE & tile[t].slot[tile[t].older].entry = m.entry then
        newest := tile[t].older;
      endif;
      if tile[t].slot[1 - tile[t].older].state != FREE & tile[t].slot[1 - tile[t].older].entry = m.entry then
        newest := 1 - tile[t].older;
      endif;
      if newest < SLOTS then
        send_answer(t, tile[t].slot[newest].value, tile[t].slot[newest].value);
      else
        tile[t].readback.state := RB_READING;
        tile[t].readback.entry := m.entry;
      endif;
    endif;
  end;
end;

-- searches compare against the held slots at T0 and leave E6 later

ruleset t: tile_t; q: search_t do
  rule "search at T0"
    !tile[t].search[q].valid
  ==>
  begin
    tile[t].search[q].valid := true;
    for s: slot_t do
      tile[t].search[q].compared[s] := tile[t].slot[s].state != FREE;
    end;
  end;

  rule "search leaves E6"
    tile[t].search[q].valid
  ==>
  begin
    for s: slot_t do
      if tile[t].search[q].compared[s] then
        if tile[t].slot[s].state = FREE then
          error "slot reused under a search that compared against it";
        endif;
      endif;
    end;
    tile[t].search[q].valid := false;
    undefine tile[t].search[q].compared;
  end;
end;

-- write engine, oldest slot first, in idle cycles

ruleset t: tile_t do
  rule "row pass"
    working_slot(t) < SLOTS
    & tile[t].slot[working_slot(t)].state = SWEEPING
    & !(READBACK_HOLDS_ENGINE & tile[t].slot[working_slot(t)].after_readback & tile[t].readback.state = RB_READING)
  ==>
  var s: slot_t;
  begin
    s := working_slot(t);
    tile[t].rows[tile[t].slot[s].entry] := tile[t].slot[s].value;
    tile[t].slot[s].state := ROWS_WRITTEN;
  end;

  rule "key, mask and result write"
    working_slot(t) < SLOTS & tile[t].slot[working_slot(t)].state = ROWS_WRITTEN
  ==>
  var s: slot_t;
  begin
    s := working_slot(t);
    tile[t].sram[tile[t].slot[s].entry] := tile[t].slot[s].value;
    tile[t].slot[s].state := RESULT_WRITTEN;
  end;
end;

ruleset t: tile_t; s: slot_t do
  rule "slot release"
    tile[t].slot[s].state = RESULT_WRITTEN & !watched(t, s)
    & !(RELEASE_OLDEST_FIRST & s != tile[t].older & tile[t].slot[tile[t].older].state != FREE)
  ==>
  begin
    if release[t] = SLOTS then
      error "release pulses overflow";
    endif;
    tile[t].slot[s].state := FREE;
    undefine tile[t].slot[s].entry;
    undefine tile[t].slot[s].value;
    tile[t].slot[s].after_readback := false;
    if tile[t].slot[1 - s].state = FREE then tile[t].older := 0; else tile[t].older := 1 - s; endif;
    release[t] := release[t] + 1;
  end;
end;

-- read-back engine, in idle cycles

ruleset t: tile_t do
  rule "read-back reads key, mask and result"
    tile[t].readback.state = RB_READING & !tile[t].readback.sram_read
  ==>
  begin
    tile[t].readback.sram_value := tile[t].sram[tile[t].readback.entry];
    tile[t].readback.sram_read := true;
  end;

  rule "read-back reads rows 64 to 70"
    tile[t].readback.state = RB_READING & !tile[t].readback.rows_read
  ==>
  begin
    tile[t].readback.rows_value := tile[t].rows[tile[t].readback.entry];
    tile[t].readback.rows_read := true;
  end;

  rule "read-back answers"
    tile[t].readback.state = RB_READING & tile[t].readback.sram_read & tile[t].readback.rows_read
  ==>
  begin
    send_answer(t, tile[t].readback.sram_value, tile[t].readback.rows_value);
    tile[t].readback.state := RB_IDLE;
    undefine tile[t].readback.entry;
    tile[t].readback.sram_read := false;
    tile[t].readback.rows_read := false;
    undefine tile[t].readback.sram_value;
    undefine tile[t].readback.rows_value;
    for s: slot_t do
      tile[t].slot[s].after_readback := false;
    end;
  end;
end;

-- properties

invariant "credits match outstanding writes"
  forall t: tile_t do credit[t] + outstanding(t) = CREDITS end;

invariant "no write lost or reordered"
  forall t: tile_t do forall e: entry_t do
    !pending(t, e) -> (tile[t].rows[e] = reference[t][e] & tile[t].sram[e] = reference[t][e])
  end end;

invariant "one read-back at a time"
  (top_readback = TOP_SENT) | (!answer_valid & forall t: tile_t do tile[t].readback.state = RB_IDLE end
                                & forall t: tile_t do forall i: bus_index_t do
                                    i < bus_count[t] -> bus[t][i].kind = WRITE end end);

liveness "everything drains"
  write_count = 0 & top_readback = TOP_IDLE
  & forall t: tile_t do credit[t] = CREDITS & bus_count[t] = 0
                        & forall s: slot_t do tile[t].slot[s].state = FREE end end;
