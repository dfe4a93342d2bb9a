-- Left out: waiters (every record of a line is in its fetch, in the order its vertex entered level 1), merging into
-- a line already in the response FIFO, the lookup ahead of the read, frontier beats, the head stage's records, the
-- level-1 hold on the waiting-pair count, list joining, ROB allocation and the eov mask. Column lines come from
-- earlier vertices and take no slot.

-- SIZES
const
  LINE_WORDS: 4;             -- two beats of two words, word 3 standing for word 7
  ROW_LINES: 3;
  IDS: LINE_WORDS * (ROW_LINES - 1);
  FRONTIER: 5;
  SLOTS: 4;
  REACH: 2;                  -- pair buffer entries
  UNITS: 4;                  -- pairs and halves of one beat
  FIFO_LINES: 2;
  QUEUE: 2;
  COLUMN_LINES: 2;
  SCENARIOS: 6;
  PAIR_Q: 0;                 -- row-pointer beats
  HEAD_Q: 1;                 -- column beats

-- TYPES
type
  id_t: 0..IDS - 1;
  pos_t: 0..FRONTIER - 1;
  seq_t: 0..FRONTIER;
  slot_t: 0..SLOTS - 1;
  row_t: 0..ROW_LINES - 1;
  beat_t: 0..1;
  lane_t: 0..1;
  queue_t: 0..1;
  order_t: 0..3;             -- ghost, arrival number of a beat in its stage
  unit_index_t: 0..UNITS;
  scenario_t: 0..SCENARIOS - 1;
  kind_t: enum { PAIR, HEAD, TAIL };
  gen_state_t: enum { WAITING, READING, CHUNKING };

  -- A unit is one pair, or one half of a straddled pair, of the vertex at frontier position pos.
  unit_t: record
    kind: kind_t;
    pos: pos_t;
  end;

  units_t: record
    unit: array [0..UNITS - 1] of unit_t;
    count: unit_index_t;
  end;

  fetch_t: record
    beat: array [beat_t] of units_t;
    hold: boolean;           -- beat 0 is read for its word 1 alone
  end;

  line_t: record
    column: boolean;
    row: row_t;
    fetch: fetch_t;
    next: beat_t;
  end;

  beat_entry_t: record
    column: boolean;
    row: row_t;
    beat: beat_t;
    units: units_t;
    order: order_t;
  end;

  -- Values are vertex numbers: start is the vertex whose start word it is, finish the one whose end word it is.
  pair_t: record
    pos: pos_t;              -- ghost
    slot: slot_t;
    start: id_t;
    finish: id_t;
  end;

-- STATE
var
  frontier: array [pos_t] of id_t;
  completed: array [pos_t] of boolean;  -- ghost
  l1_seq: seq_t;
  l2_seq: seq_t;

  -- lines requested and not yet returned
  pending: array [row_t] of fetch_t;
  pending_open: array [row_t] of boolean;
  columns_left: 0..COLUMN_LINES;

  -- response FIFO and read stage
  fifo: array [0..FIFO_LINES - 1] of line_t;
  fifo_count: 0..FIFO_LINES;
  read_valid: boolean;
  read_beat: beat_entry_t;

  -- beat queues
  queue: array [queue_t] of array [0..QUEUE - 1] of beat_entry_t;
  queue_count: array [queue_t] of 0..QUEUE;
  read_order: array [queue_t] of order_t;    -- ghost
  depart_order: array [queue_t] of order_t;  -- ghost

  -- head stage
  head_busy: boolean;

  -- pair stage
  stage_valid: boolean;
  stage: beat_entry_t;
  stage_next: unit_index_t;
  held_row: row_t;           -- row of the last beat 0, whose word 1 a pair across the beats takes

  -- level-1 half table, macro A holds starts from heads and macro B ends from tails
  half_a: array [slot_t] of id_t;
  half_b: array [slot_t] of id_t;
  head_valid: array [slot_t] of boolean;
  tail_valid: array [slot_t] of boolean;
  out_a: id_t;               -- macro outputs
  out_b: id_t;
  ahead_valid: boolean;      -- a word read ahead waits on a macro output
  ahead_unit: 0..UNITS - 1;
  store_valid: boolean;      -- half stored in the previous cycle
  store_head: boolean;
  store_slot: slot_t;
  store_value: id_t;
  pend_valid: boolean;       -- half joined by a table read, its pair leaves next cycle
  pend_head: boolean;
  pend_slot: slot_t;
  pend_pos: pos_t;
  pend_value: id_t;

  -- pair lanes
  lane_valid: array [lane_t] of boolean;
  lane: array [lane_t] of pair_t;

  -- level 2
  buffer: array [0..REACH - 1] of pair_t;
  buffer_valid: array [0..REACH - 1] of boolean;
  table: array [slot_t] of pair_t;
  done: array [slot_t] of boolean;
  gen_state: gen_state_t;
  gen_pair: pair_t;

-- SCENARIOS
-- 0: 2 3 4 5 6, a straddled pair between runs, two pairs of one record and a half with a pair in one cycle
-- 1: 3 7 3 6 7, straddled pairs sharing line 1, a repeated vertex and a reused slot
-- 2: 1 3 0 7 5, pairs across the beats of both lines and a straddled pair on each line boundary
-- 3: 1 2 3 4 5, a record of two pairs across and within beat 1, and a half with a pair in beat 0 of line 1
-- 4: 7 3 7 4 3, two straddled vertices twice each, and slot 0 reused by the other straddled vertex
-- 5: 1 2 3 7 5, line 1 fetched twice, so a head on it can follow the head of line 0 while that one waits for
--    its word read ahead
function scenario_id(s: scenario_t; p: pos_t): id_t;
begin
  if s = 0 then
    return 2 + p;
  elsif s = 1 then
    if p = 0 | p = 2 then return 3; end;
    if p = 3 then return 6; end;
    return 7;
  elsif s = 2 then
    if p = 0 then return 1; end;
    if p = 1 then return 3; end;
    if p = 2 then return 0; end;
    if p = 3 then return 7; end;
    return 5;
  elsif s = 3 then
    return 1 + p;
  elsif s = 4 then
    if p = 0 | p = 2 then return 7; end;
    if p = 3 then return 4; end;
    return 3;
  else
    if p = 3 then return 7; end;
    return 1 + p;
  end;
end;

-- HELPERS
function unit_slot(u: unit_t): slot_t;
begin
  return u.pos % SLOTS;
end;

function word_of(u: unit_t): 0..LINE_WORDS - 1;
begin
  return frontier[u.pos] % LINE_WORDS;
end;

-- Consecutive vertices with consecutive pairs in one line make one request.
function same_record(u: unit_t; v: unit_t): boolean;
begin
  return u.kind = PAIR & v.kind = PAIR & v.pos = u.pos + 1 & frontier[v.pos] = frontier[u.pos] + 1;
end;

function other_present(u: unit_t): boolean;
begin
  if u.kind = HEAD then return tail_valid[unit_slot(u)]; end;
  return head_valid[unit_slot(u)];
end;

function half_value(u: unit_t; row: row_t): id_t;
begin
  if u.kind = HEAD then return row * LINE_WORDS + LINE_WORDS - 1; end;
  return row * LINE_WORDS - 1;
end;

function forward_hit(u: unit_t): boolean;
begin
  return store_valid & store_slot = unit_slot(u) & store_head != (u.kind = HEAD);
end;

function first_half(b: beat_entry_t): unit_index_t;
begin
  for k: 0..UNITS - 1 do
    if k < b.units.count then
      if b.units.unit[k].kind != PAIR then return k; end;
    end;
  end;
  return UNITS;
end;

function useful(f: fetch_t; b: beat_t): boolean;
begin
  return f.beat[b].count > 0 | (b = 0 & f.hold);
end;

function returnable(r: 0..ROW_LINES + 1): boolean;
begin
  if r = ROW_LINES + 1 then return true; end;
  if fifo_count = FIFO_LINES then return false; end;
  if r = ROW_LINES then return columns_left > 0; end;
  return pending_open[r];
end;

procedure check_pair(p: pair_t);
begin
  assert p.start = frontier[p.pos] & p.finish = frontier[p.pos] "pair carries words of another vertex";
  assert p.slot = p.pos % SLOTS "pair sent to the wrong slot";
  assert !completed[p.pos] "pair completed twice";
  completed[p.pos] := true;
end;

procedure pair_of(u: unit_t; var p: pair_t);
begin
  p.pos := u.pos;
  p.slot := unit_slot(u);
  if word_of(u) = 1 then
    p.start := held_row * LINE_WORDS + 1;
  else
    p.start := stage.row * LINE_WORDS + word_of(u);
  end;
  p.finish := stage.row * LINE_WORDS + word_of(u);
end;

-- The other half's flag clears with the join and its entry is dead from then on.
procedure join_of(u: unit_t; other: id_t; var p: pair_t);
var s: slot_t;
begin
  s := unit_slot(u);
  p.pos := u.pos;
  p.slot := s;
  if u.kind = HEAD then
    p.start := half_value(u, stage.row);
    p.finish := other;
    tail_valid[s] := false;
    undefine half_b[s];
  else
    p.start := other;
    p.finish := half_value(u, stage.row);
    head_valid[s] := false;
    undefine half_a[s];
  end;
end;

procedure add_unit(r: row_t; b: beat_t; k: kind_t; p: pos_t);
var n: unit_index_t;
begin
  if !pending_open[r] then
    pending_open[r] := true;
    undefine pending[r];
    pending[r].beat[0].count := 0;
    pending[r].beat[1].count := 0;
    pending[r].hold := false;
  end;
  n := pending[r].beat[b].count;
  assert n < UNITS "beat holds too many units";
  pending[r].beat[b].unit[n].kind := k;
  pending[r].beat[b].unit[n].pos := p;
  pending[r].beat[b].count := n + 1;
end;

-- START
ruleset scenario: scenario_t do
  startstate "frontier"
  begin
    for p: pos_t do
      frontier[p] := scenario_id(scenario, p);
      completed[p] := false;
    end;
    l1_seq := 0;
    l2_seq := 0;
    undefine pending;
    for r: row_t do
      pending_open[r] := false;
    end;
    columns_left := COLUMN_LINES;
    undefine fifo;
    fifo_count := 0;
    read_valid := false;
    undefine read_beat;
    undefine queue;
    for q: queue_t do
      queue_count[q] := 0;
      read_order[q] := 0;
      depart_order[q] := 0;
    end;
    head_busy := false;
    stage_valid := false;
    undefine stage;
    undefine stage_next;
    undefine held_row;
    undefine half_a;
    undefine half_b;
    for s: slot_t do
      head_valid[s] := false;
      tail_valid[s] := false;
      done[s] := false;
    end;
    undefine out_a;
    undefine out_b;
    ahead_valid := false;
    undefine ahead_unit;
    store_valid := false;
    undefine store_head;
    undefine store_slot;
    undefine store_value;
    pend_valid := false;
    undefine pend_head;
    undefine pend_slot;
    undefine pend_pos;
    undefine pend_value;
    for l: lane_t do
      lane_valid[l] := false;
    end;
    undefine lane;
    undefine buffer;
    for e: 0..REACH - 1 do
      buffer_valid[e] := false;
    end;
    undefine table;
    gen_state := WAITING;
    undefine gen_pair;
  end;
end;

-- ONE CORE CYCLE
-- ret picks the line that memory returns (ROW_LINES for a column line, ROW_LINES + 1 for none). A head stall
-- stands for rw_ready low, a generator stall for alloc_ready or the window's in_ready low.
ruleset ret: 0..ROW_LINES + 1; head_stall: boolean; gen_stall: boolean do
  rule "cycle"
    returnable(ret) & (!head_stall | head_busy) & (!gen_stall | gen_state = CHUNKING)
  ==>
  var
    rd_slot: slot_t;
    dist: 0..SLOTS - 1;
    p: pair_t;
    bypass: boolean;
    table_writes: 0..1;
    table_read: boolean;
    room: boolean;
    u: unit_t;
    v: unit_t;
    s: slot_t;
    emitted: 0..2;
    new_lane: array [lane_t] of pair_t;
    access_a: boolean;
    access_b: boolean;
    write_a: boolean;
    write_b: boolean;
    read_a: boolean;
    read_b: boolean;
    ahead_read_a: boolean;
    ahead_read_b: boolean;
    ahead_used: boolean;
    ahead_keep: boolean;
    next_ahead: boolean;
    next_store: boolean;
    finish: boolean;
    pair_free: boolean;
    head_free: boolean;
    q: queue_t;
    k: unit_index_t;
    has_next: array [queue_t] of boolean;
    depart: array [queue_t] of boolean;
    space: array [queue_t] of boolean;
    read_q: queue_t;
    entry: beat_entry_t;
    next_read: boolean;
    next_beat: beat_entry_t;
    id: id_t;
    r: row_t;
  begin
    -- LEVEL 2
    rd_slot := l2_seq % SLOTS;
    bypass := false;
    table_writes := 0;
    -- The table takes one write a cycle, so a second pair bound for it stays in its lane and holds the pair stage.
    for l: lane_t do
      if lane_valid[l] then
        p := lane[l];
        dist := (p.slot + SLOTS - rd_slot) % SLOTS;
        if dist = 0 & gen_state = WAITING & !bypass then
          bypass := true;
          gen_pair := p;
          lane_valid[l] := false;
        elsif dist < REACH then
          assert !buffer_valid[p.slot % REACH] "pair buffer entry overwritten";
          buffer[p.slot % REACH] := p;
          buffer_valid[p.slot % REACH] := true;
          lane_valid[l] := false;
        elsif table_writes = 0 then
          assert !done[p.slot] "level-2 table entry overwritten";
          table[p.slot] := p;
          done[p.slot] := true;
          table_writes := 1;
          lane_valid[l] := false;
        end;
        if !lane_valid[l] then undefine lane[l]; end;
        cover "pair held in its lane for the table" lane_valid[l];
      end;
    end;

    -- generator, a table write wins the port
    table_read := false;
    if gen_state = WAITING & l2_seq < FRONTIER then
      if bypass then
        gen_state := CHUNKING;
      elsif buffer_valid[rd_slot % REACH] then
        gen_pair := buffer[rd_slot % REACH];
        buffer_valid[rd_slot % REACH] := false;
        undefine buffer[rd_slot % REACH];
        gen_state := READING;
      elsif done[rd_slot] & table_writes = 0 then
        table_read := true;
        cover "pair read back from the level-2 table" true;
        gen_pair := table[rd_slot];
        done[rd_slot] := false;
        undefine table[rd_slot];
        gen_state := READING;
      end;
      if gen_state != WAITING then
        assert gen_pair.pos = l2_seq "pair reaches the generator out of slot order";
      end;
    elsif gen_state = READING then
      gen_state := CHUNKING;
    elsif gen_state = CHUNKING & !gen_stall then
      assert !done[rd_slot] & !head_valid[rd_slot] & !tail_valid[rd_slot] "slot freed with state left";
      l2_seq := l2_seq + 1;
      gen_state := WAITING;
      undefine gen_pair;
    end;
    assert table_writes + (table_read ? 1 : 0) <= 1 "two accesses to the level-2 table in one cycle";
    room := !lane_valid[0] & !lane_valid[1];

    -- PAIR STAGE
    emitted := 0;
    undefine new_lane;
    write_a := false;
    write_b := false;
    read_a := false;
    read_b := false;
    ahead_used := false;
    next_store := false;
    finish := false;
    if pend_valid then
      if room then
        new_lane[0].pos := pend_pos;
        new_lane[0].slot := pend_slot;
        if pend_head then
          new_lane[0].start := pend_value;
          new_lane[0].finish := out_b;
        else
          new_lane[0].start := out_a;
          new_lane[0].finish := pend_value;
        end;
        emitted := 1;
        pend_valid := false;
        undefine pend_head;
        undefine pend_slot;
        undefine pend_pos;
        undefine pend_value;
      end;
    elsif stage_valid & room & stage_next < stage.units.count then
      u := stage.units.unit[stage_next];
      s := unit_slot(u);
      stage_next := stage_next + 1;
      if u.kind = PAIR then
        pair_of(u, new_lane[0]);
        emitted := 1;
      elsif !other_present(u) then
        if u.kind = HEAD then
          assert !head_valid[s] "live head overwritten";
          half_a[s] := half_value(u, stage.row);
          head_valid[s] := true;
          write_a := true;
        else
          assert !tail_valid[s] "live tail overwritten";
          half_b[s] := half_value(u, stage.row);
          tail_valid[s] := true;
          write_b := true;
        end;
        next_store := true;
        store_head := u.kind = HEAD;
        store_slot := s;
        store_value := half_value(u, stage.row);
      elsif ahead_valid & ahead_unit = stage_next - 1 then
        cover "half joined by the word read ahead" true;
        ahead_used := true;
        join_of(u, u.kind = HEAD ? out_b : out_a, new_lane[0]);
        emitted := 1;
      elsif forward_hit(u) then
        cover "tail joins the head stored in the cycle before" u.kind = TAIL;
        cover "head joins the tail stored in the cycle before" u.kind = HEAD;
        join_of(u, store_value, new_lane[0]);
        emitted := 1;
      else
        -- the other half is read now and the pair leaves next cycle
        cover "half joined by a table read" true;
        pend_valid := true;
        pend_head := u.kind = HEAD;
        pend_slot := s;
        pend_pos := u.pos;
        pend_value := half_value(u, stage.row);
        if u.kind = HEAD then
          read_b := true;
          tail_valid[s] := false;
        else
          read_a := true;
          head_valid[s] := false;
        end;
      end;

      -- second lane, a pair of the same record or a pair beside a half joined without an access
      if emitted = 1 & stage_next < stage.units.count then
        v := stage.units.unit[stage_next];
        if v.kind = PAIR & (u.kind != PAIR | same_record(u, v)) then
          cover "two pairs of one record in one cycle" u.kind = PAIR;
          cover "joined half and a pair in one cycle" u.kind != PAIR;
          pair_of(v, new_lane[1]);
          emitted := 2;
          stage_next := stage_next + 1;
        elsif v.kind != PAIR & u.kind = PAIR & other_present(v) then
          if ahead_valid & ahead_unit = stage_next then
            ahead_used := true;
            cover "pair and a half joined by the word read ahead in one cycle" true;
            join_of(v, v.kind = HEAD ? out_b : out_a, new_lane[1]);
            emitted := 2;
            stage_next := stage_next + 1;
          elsif forward_hit(v) then
            cover "pair and a forwarded half in one cycle" true;
            join_of(v, store_value, new_lane[1]);
            emitted := 2;
            stage_next := stage_next + 1;
          end;
        end;
      end;
    end;
    if stage_valid then
      finish := stage_next = stage.units.count;
    end;
    pair_free := !stage_valid | finish;
    access_a := write_a | read_a;
    access_b := write_b | read_b;

    -- DEPARTURES
    head_free := !head_busy | !head_stall;
    read_q := PAIR_Q;
    if read_valid & read_beat.column then read_q := HEAD_Q; end;
    cover "column beat passes a waiting row-pointer beat"
      read_valid & read_q = HEAD_Q & head_free & queue_count[HEAD_Q] = 0 & queue_count[PAIR_Q] > 0;
    for q2: queue_t do
      has_next[q2] := queue_count[q2] > 0 | (read_valid & read_q = q2);
      depart[q2] := has_next[q2] & (q2 = PAIR_Q ? pair_free : head_free);
      space[q2] := queue_count[q2] + ((read_valid & read_q = q2) ? 1 : 0) <= (depart[q2] ? 1 : 0) + 1;
    end;

    -- READ AHEAD
    -- A half in the read stage whose other half is stored reads it now. The word counts only if the beat goes
    -- straight to the pair stage, and it waits on the macro output until that half is served.
    ahead_keep := ahead_valid & !ahead_used;
    ahead_read_a := false;
    ahead_read_b := false;
    next_ahead := ahead_keep;
    if read_valid & !read_beat.column & !ahead_keep then
      k := first_half(read_beat);
      if k < UNITS then
        u := read_beat.units.unit[k];
        if u.kind = HEAD & tail_valid[unit_slot(u)] & !access_b then
          ahead_read_b := true;
        elsif u.kind = TAIL & head_valid[unit_slot(u)] & !access_a then
          ahead_read_a := true;
        end;
        cover "word read ahead for a beat that waits" (ahead_read_a | ahead_read_b) & !(depart[PAIR_Q] & queue_count[PAIR_Q] = 0);
        cover "read ahead not made beside the pair stage's access" (u.kind = HEAD & tail_valid[unit_slot(u)] & access_b)
                                                                | (u.kind = TAIL & head_valid[unit_slot(u)] & access_a);
        if (ahead_read_a | ahead_read_b) & depart[PAIR_Q] & queue_count[PAIR_Q] = 0 then
          next_ahead := true;
          ahead_unit := k;
        end;
      end;
    end;
    assert !(access_a & ahead_read_a) & !(access_b & ahead_read_b) "two accesses to a half-table macro in one cycle";
    assert !(ahead_keep & ((stage.units.unit[ahead_unit].kind = HEAD & (access_b | ahead_read_b))
                           | (stage.units.unit[ahead_unit].kind = TAIL & (access_a | ahead_read_a))))
      "word read ahead overwritten";

    -- macro outputs, a write leaves the output unknown
    if write_a then undefine out_a; end;
    if write_b then undefine out_b; end;
    if read_a then out_a := half_a[pend_slot]; undefine half_a[pend_slot]; end;
    if read_b then out_b := half_b[pend_slot]; undefine half_b[pend_slot]; end;
    if ahead_read_a then out_a := half_a[unit_slot(read_beat.units.unit[first_half(read_beat)])]; end;
    if ahead_read_b then out_b := half_b[unit_slot(read_beat.units.unit[first_half(read_beat)])]; end;
    ahead_valid := next_ahead;
    if !ahead_valid then undefine ahead_unit; end;
    store_valid := next_store;
    if !store_valid then
      undefine store_head;
      undefine store_slot;
      undefine store_value;
    end;

    -- lanes
    for l: lane_t do
      if l < emitted then
        check_pair(new_lane[l]);
        lane[l] := new_lane[l];
        lane_valid[l] := true;
      end;
    end;

    -- stages take their beats
    if finish then
      stage_valid := false;
      undefine stage;
      undefine stage_next;
    end;
    for q2: queue_t do
      if depart[q2] then
        if queue_count[q2] > 0 then
          entry := queue[q2][0];
          for e: 0..QUEUE - 2 do
            queue[q2][e] := queue[q2][e + 1];
          end;
          queue_count[q2] := queue_count[q2] - 1;
          undefine queue[q2][queue_count[q2]];
        else
          entry := read_beat;
          read_valid := false;
        end;
        assert entry.order = depart_order[q2] "beats of one stage leave out of arrival order";
        depart_order[q2] := (depart_order[q2] + 1) % 4;
        if q2 = PAIR_Q then
          stage_valid := true;
          stage := entry;
          stage_next := 0;
          if entry.beat = 0 then held_row := entry.row; end;
        else
          head_busy := true;
        end;
      elsif q2 = HEAD_Q & head_free then
        head_busy := false;
      end;
    end;
    -- a macro output that no half waits on is dropped
    if !((pend_valid & !pend_head) | (ahead_valid & stage.units.unit[ahead_unit].kind = TAIL)) then
      undefine out_a;
    end;
    if !((pend_valid & pend_head) | (ahead_valid & stage.units.unit[ahead_unit].kind = HEAD)) then
      undefine out_b;
    end;
    if read_valid then
      assert queue_count[read_q] < QUEUE "beat queue entry overwritten";
      queue[read_q][queue_count[read_q]] := read_beat;
      queue_count[read_q] := queue_count[read_q] + 1;
    end;

    -- READ SIDE
    -- A beat is read only when its stage's queue will have room for it.
    next_read := false;
    if fifo_count > 0 then
      q := fifo[0].column ? HEAD_Q : PAIR_Q;
      cover "read held for a full queue" !space[q];
      if space[q] then
        next_read := true;
        next_beat.column := fifo[0].column;
        next_beat.beat := fifo[0].next;
        if fifo[0].column then
          undefine next_beat.row;
          undefine next_beat.units;
        else
          next_beat.row := fifo[0].row;
          next_beat.units := fifo[0].fetch.beat[fifo[0].next];
        end;
        next_beat.order := read_order[q];
        read_order[q] := (read_order[q] + 1) % 4;
        if fifo[0].next = 0 & (fifo[0].column | useful(fifo[0].fetch, 1)) then
          fifo[0].next := 1;
        else
          for e: 0..FIFO_LINES - 2 do
            fifo[e] := fifo[e + 1];
          end;
          fifo_count := fifo_count - 1;
          undefine fifo[fifo_count];
        end;
      end;
    end;
    read_valid := next_read;
    if next_read then
      read_beat := next_beat;
    else
      undefine read_beat;
    end;

    -- MEMORY
    if ret = ROW_LINES then
      fifo[fifo_count].column := true;
      undefine fifo[fifo_count].row;
      undefine fifo[fifo_count].fetch;
      fifo[fifo_count].next := 0;
      fifo_count := fifo_count + 1;
      columns_left := columns_left - 1;
    elsif ret < ROW_LINES then
      fifo[fifo_count].column := false;
      fifo[fifo_count].row := ret;
      fifo[fifo_count].fetch := pending[ret];
      fifo[fifo_count].next := useful(pending[ret], 0) ? 0 : 1;
      fifo_count := fifo_count + 1;
      pending_open[ret] := false;
      undefine pending[ret];
    end;

    -- LEVEL 1
    if l1_seq < FRONTIER & l1_seq < l2_seq + SLOTS then
      cover "slot reused by a straddled pair" l1_seq >= SLOTS & frontier[l1_seq] % LINE_WORDS = LINE_WORDS - 1;
      id := frontier[l1_seq];
      r := id / LINE_WORDS;
      if id % LINE_WORDS = LINE_WORDS - 1 then
        add_unit(r, 1, HEAD, l1_seq);
        add_unit(r + 1, 0, TAIL, l1_seq);
      elsif id % LINE_WORDS = 0 then
        add_unit(r, 0, PAIR, l1_seq);
      else
        add_unit(r, 1, PAIR, l1_seq);
        if id % LINE_WORDS = 1 then pending[r].hold := true; end;
      end;
      l1_seq := l1_seq + 1;
    end;
  end;
end;

-- PROPERTIES
function drained(): boolean;
begin
  return l2_seq = FRONTIER & columns_left = 0 & fifo_count = 0 & !read_valid
         & queue_count[PAIR_Q] = 0 & queue_count[HEAD_Q] = 0 & !head_busy;
end;

invariant "nothing left when the generator is done"
  l2_seq < FRONTIER
  | (forall p: pos_t do completed[p] end
     & !stage_valid & !pend_valid & !lane_valid[0] & !lane_valid[1]
     & forall s: slot_t do !head_valid[s] & !tail_valid[s] & !done[s] end
     & forall e: 0..REACH - 1 do !buffer_valid[e] end
     & forall r: row_t do !pending_open[r] end);

liveness "pipeline drains"
  drained();
