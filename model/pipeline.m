-- Left out: waiters (every record of a line is in its fetch, in the order its vertex entered level 1), merging into
-- a line already in the response FIFO, the lookup ahead of the read, frontier beats, the head stage's records, the
-- level-1 hold on the waiting-pair count, list joining, ROB allocation and the eov mask. Column lines come from
-- earlier vertices and take no slot.
-- Left out at level 2: token and bad slots, command bases (near_ok), pairs too wide for the buffer, the allocation
-- register (a slot is freed in the cycle its list ends) and two lists ending in one cycle. With extraction, level 1
-- takes a vertex in every cycle it has a slot, except that gap holds back the vertex after a formable one.
-- Not reached at these sizes: two ends in one macro's queue, an end waiting while a read goes first or behind the
-- hold register, and a formed slot beside a slot loaded from a table result. A queue full needs two formed slots
-- whose neighbours share a cycle, which takes more than four slots and, from extraction, two records in one beat.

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
  SCENARIOS: 8;               -- the last two drive the lanes freely
  PAIR_Q: 0;                 -- row-pointer beats
  EARLY_PAIRS: true;         -- free lanes may bring a pair before level 1 takes the vertex after it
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
  word_t: -1..IDS;           -- a word as a vertex number, with room for a wrong capture
  seq_ghost_t: 0..FRONTIER + 1;
  macro_t: 0..1;             -- level-2 start and end macros
  kind_t: enum { PAIR, HEAD, TAIL };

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
    pos: seq_ghost_t;        -- ghost
    slot: slot_t;
    start: word_t;
    finish: word_t;
  end;

  -- One end of a formed pair: the word, as the formed vertex's own start or end, and the slot it is for.
  end_t: record
    slot: slot_t;
    word: word_t;
    pos: seq_ghost_t;        -- ghost, the vertex it was taken for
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

  -- level 1 and its formed slots
  free: boolean;             -- lanes driven freely instead of by extraction
  formed: array [pos_t] of boolean;      -- ghost
  derived: array [slot_t] of boolean;
  took_last: boolean;        -- level 1 took a vertex in the cycle before

  -- level 2
  rd_seq: seq_t;             -- next slot to load
  buffer: array [0..REACH - 1] of pair_t;
  buffer_valid: array [0..REACH - 1] of boolean;
  start_word: array [slot_t] of word_t;  -- start macro
  end_word: array [slot_t] of word_t;    -- end macro
  start_pos: array [slot_t] of seq_ghost_t;
  end_pos: array [slot_t] of seq_ghost_t;
  start_live: array [slot_t] of boolean; -- ghost
  end_live: array [slot_t] of boolean;   -- ghost
  start_taken: array [slot_t] of boolean; -- ghost, the start of a formed pair was captured
  end_taken: array [slot_t] of boolean;  -- ghost
  done: array [slot_t] of boolean;
  hold: array [0..1] of pair_t;
  hold_count: 0..2;
  end_queue: array [macro_t] of array [0..1] of end_t;
  end_count: array [macro_t] of 0..2;
  t_valid: boolean;          -- table read in flight
  t_seq: seq_ghost_t;
  t_pair: pair_t;
  rq_seq: seq_ghost_t;       -- slot after the last read
  r_count: 0..2;
  r_seq: array [0..1] of seq_ghost_t;
  r_pair: array [0..1] of pair_t;
  c_valid: boolean;          -- list registers
  p_valid: boolean;

-- SCENARIOS
-- 0: 2 3 4 5 6, a straddled pair between runs, two pairs of one record and a half with a pair in one cycle
-- 1: 3 7 3 6 7, straddled pairs sharing line 1, a repeated vertex and a reused slot
-- 2: 1 3 0 7 5, pairs across the beats of both lines and a straddled pair on each line boundary
-- 3: 1 2 3 4 5, a record of two pairs across and within beat 1, and a half with a pair in beat 0 of line 1
-- 4: 7 3 7 4 3, two straddled vertices twice each, and slot 0 reused by the other straddled vertex
-- 5: 1 2 3 7 5, line 1 fetched twice, so a head on it can follow the head of line 0 while that one waits for
--    its word read ahead
-- 6: 2 3 4 5 6 with free lanes, vertex 3 formed in slot 1 and slot 1 stale while vertex 6 reuses slot 0
-- 7: 4 5 2 3 4 with free lanes, vertex 3 formed in slot 3 and its end taken from slot 0 of the next round
-- Vertex 3 of scenarios 0, 3, 6 and 7 is formed when vertex 4 is taken with it, and sends a head and a tail
-- otherwise.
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
  elsif s = 5 then
    if p = 3 then return 7; end;
    return 1 + p;
  elsif s = 6 then
    return 2 + p;
  else
    if p <= 1 then return 4 + p; end;
    return p;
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

-- LEVEL 1
-- A straddled vertex that follows the vertex before it is formed when the vertex before was taken in the cycle
-- before and the vertex after it, with the next ID, is taken in the cycle it leaves level 1. The model takes both in one cycle. With extraction, gap stands for a
-- cycle in which the vertex after is not offered, and with free lanes for one in which no vertex is.
function formable(p: pos_t): boolean;
begin
  return p > 0 & p + 1 < FRONTIER & frontier[p] % LINE_WORDS = LINE_WORDS - 1
         & frontier[p - 1] + 1 = frontier[p] & frontier[p + 1] = frontier[p] + 1;
end;

function l1_open(): boolean;
begin
  return l1_seq < FRONTIER & l1_seq < l2_seq + SLOTS;
end;

function gap_matters(): boolean;
begin
  return l1_open() & (free | formable(l1_seq));
end;

procedure add_units(p: pos_t);
var
  id: id_t;
  r: row_t;
begin
  id := frontier[p];
  r := id / LINE_WORDS;
  if id % LINE_WORDS = LINE_WORDS - 1 then
    add_unit(r, 1, HEAD, p);
    add_unit(r + 1, 0, TAIL, p);
  elsif id % LINE_WORDS = 0 then
    add_unit(r, 0, PAIR, p);
  else
    add_unit(r, 1, PAIR, p);
    if id % LINE_WORDS = 1 then pending[r].hold := true; end;
  end;
end;

-- A slot's formed flag is cleared when level 1 takes it, so a flag of the round before stays until then.
procedure level_one(gap: boolean);
var p: pos_t;
begin
  if l1_open() then
    cover "slot reused by a straddled pair" l1_seq >= SLOTS & frontier[l1_seq] % LINE_WORDS = LINE_WORDS - 1;
    p := l1_seq;
    derived[p % SLOTS] := false;
    if formable(p) & !gap & took_last & p + 1 < l2_seq + SLOTS then
      cover "formed slot reuses a slot" p >= SLOTS - 1;
      derived[p % SLOTS] := true;
      formed[p] := true;
      derived[(p + 1) % SLOTS] := false;
      if !free then add_units(p + 1); end;
      l1_seq := l1_seq + 2;
    else
      cover "formable vertex sends a head and a tail" formable(p);
      if !free then add_units(p); end;
      l1_seq := l1_seq + 1;
    end;
    took_last := true;
  else
    took_last := false;
  end;
end;

-- LEVEL 2
-- The end of the pair before a formed slot is the formed vertex's start word, and the start of the pair after
-- it is its end word.
function end_as_start(p: pair_t): word_t;
begin
  return p.finish + 1;
end;

function start_as_end(p: pair_t): word_t;
begin
  return p.start - 1;
end;

procedure load_check(p: pair_t; seq: seq_t);
begin
  assert p.pos = seq "pairs reach the generator out of slot order";
  assert p.start = frontier[seq] & p.finish = frontier[seq] "pair at the generator carries words of another vertex";
  assert p.slot = seq % SLOTS "pair loaded from the wrong slot";
  if formed[seq] then
    assert !completed[seq] "formed pair completed twice";
    completed[seq] := true;
  end;
end;

procedure free_slot(s: slot_t);
begin
  assert !done[s] & !start_live[s] & !end_live[s] & !head_valid[s] & !tail_valid[s] "slot freed with state left";
  for m: macro_t do
    for e: 0..1 do
      if e < end_count[m] then assert end_queue[m][e].slot != s "slot freed with an end waiting for it"; end;
    end;
  end;
end;

procedure write_start(e: end_t);
begin
  assert !start_live[e.slot] "level-2 start word overwritten";
  start_word[e.slot] := e.word;
  start_pos[e.slot] := e.pos;
  start_live[e.slot] := true;
end;

procedure write_end(e: end_t);
begin
  assert !end_live[e.slot] "level-2 end word overwritten";
  end_word[e.slot] := e.word;
  end_pos[e.slot] := e.pos;
  end_live[e.slot] := true;
  done[e.slot] := true;
end;

-- One cycle of the address generator's pair side: lanes, captures, the table's one access a macro, the hold
-- register and end queues, the read pipeline, loads into the list registers and the end of the oldest list.
-- A generator stall stands for a list of several lines, alloc_ready or the window's in_ready low.
procedure level_two(gen_stall: boolean);
var
  rd_slot: slot_t;
  rd1_slot: slot_t;
  open: boolean;
  take: array [lane_t] of boolean;
  near: array [lane_t] of boolean;
  to_table: array [lane_t] of boolean;
  hit0: array [lane_t] of boolean;
  hit1: array [lane_t] of boolean;
  loaded: array [lane_t] of boolean;
  entry: array [lane_t] of 0..REACH - 1;
  cap: array [macro_t] of array [lane_t] of boolean;
  captured: array [macro_t] of array [lane_t] of end_t;
  dist: 0..SLOTS - 1;
  s: slot_t;
  any_table: boolean;
  w0: boolean;
  w1: boolean;
  rd_done: boolean;
  rd1_done: boolean;
  read_seq: seq_ghost_t;
  read_room: boolean;
  read_go: boolean;
  table_write: boolean;
  write_pair: pair_t;
  half_write: array [macro_t] of boolean;
  direct: array [macro_t] of boolean;
  half_entry: end_t;
  next_t: pair_t;
  buffer_hit0: boolean;
  buffer_hit1: boolean;
  r_hit0: boolean;
  r_hit1: boolean;
  ready0: boolean;
  ready1: boolean;
  load0: boolean;
  load1: boolean;
  new0: pair_t;
  new1: pair_t;
  listed: 0..2;
  used: 0..1;
  kept: 0..2;
  load_room: 0..2;
  pop: 0..2;
  n: 0..2;
begin
  rd_slot := rd_seq % SLOTS;
  rd1_slot := (rd_seq + 1) % SLOTS;

  -- LANES AND CAPTURES
  -- A formed flag counts only for a slot of this round: the slot after a lane's pair must not be l1_seq, and the
  -- slot before it is looked at only when the pair is not the oldest.
  open := hold_count = 0 & end_count[0] = 0 & end_count[1] = 0;
  any_table := false;
  for l: lane_t do
    take[l] := lane_valid[l] & open;
    near[l] := false;
    to_table[l] := false;
    hit0[l] := false;
    hit1[l] := false;
    loaded[l] := false;
    cap[0][l] := false;
    cap[1][l] := false;
    if take[l] then
      s := lane[l].slot;
      assert lane[l].pos >= rd_seq "pair arrives for a slot already loaded";
      dist := (s + SLOTS - rd_slot) % SLOTS;
      near[l] := dist < REACH;
      entry[l] := (rd_seq + dist) % REACH;
      to_table[l] := !near[l];
      any_table := any_table | to_table[l];
      hit0[l] := s = rd_slot;
      hit1[l] := s = rd1_slot;
      cap[0][l] := derived[(s + 1) % SLOTS] & (s + 1) % SLOTS != l1_seq % SLOTS;
      cap[1][l] := derived[(s + SLOTS - 1) % SLOTS] & s != l2_seq % SLOTS;
      if cap[0][l] then
        captured[0][l].slot := (s + 1) % SLOTS;
        captured[0][l].word := end_as_start(lane[l]);
        captured[0][l].pos := lane[l].pos + 1;
        assert !start_taken[(s + 1) % SLOTS] "formed start captured twice";
        cover "end of the pair before a formed slot arrives after the pair after it" end_taken[(s + 1) % SLOTS];
        start_taken[(s + 1) % SLOTS] := true;
      end;
      if cap[1][l] then
        captured[1][l].slot := (s + SLOTS - 1) % SLOTS;
        captured[1][l].word := start_as_end(lane[l]);
        captured[1][l].pos := lane[l].pos - 1;
        assert !end_taken[(s + SLOTS - 1) % SLOTS] "formed end captured twice";
        cover "start of the pair after a formed slot arrives after the pair before it" start_taken[(s + SLOTS - 1) % SLOTS];
        end_taken[(s + SLOTS - 1) % SLOTS] := true;
      end;
    end;
  end;
  cover "both ends of a formed pair arrive in one cycle"
    (cap[0][0] & cap[1][1] & (lane[0].slot + 2) % SLOTS = lane[1].slot)
    | (cap[1][0] & cap[0][1] & (lane[1].slot + 2) % SLOTS = lane[0].slot);
  cover "pair beside a formed slot goes to the table" (cap[0][0] | cap[1][0]) & to_table[0]
                                                     | (cap[0][1] | cap[1][1]) & to_table[1];

  -- TABLE READ
  -- Reads go first. A formed slot is read only as rd_seq, once its end is written and the start macro's queue
  -- is empty.
  w0 := rd_seq < l1_seq;
  w1 := rd_seq + 1 < l1_seq;
  rd_done := done[rd_slot] & (!derived[rd_slot] | end_count[0] = 0);
  rd1_done := done[rd1_slot] & !derived[rd1_slot];
  if t_valid | r_count > 0 then read_seq := rq_seq; else read_seq := rd_seq; end;
  read_room := (t_valid ? 1 : 0) + r_count < 2;
  if read_seq != rd_seq then
    read_go := read_room & read_seq = rd_seq + 1 & w1 & rd1_done;
  else
    read_go := read_room & w0 & rd_done;
  end;

  -- TABLE WRITES
  table_write := !read_go & (hold_count > 0 | any_table);
  if table_write then
    if hold_count > 0 then
      write_pair := hold[0];
    elsif to_table[0] then
      write_pair := lane[0];
    else
      write_pair := lane[1];
    end;
    s := write_pair.slot;
    assert !done[s] & !start_live[s] & !end_live[s] "level-2 table entry overwritten";
    start_word[s] := write_pair.start;
    end_word[s] := write_pair.finish;
    start_pos[s] := write_pair.pos;
    end_pos[s] := write_pair.pos;
    start_live[s] := true;
    end_live[s] := true;
    done[s] := true;
  end;
  for m: macro_t do
    half_write[m] := false;
    direct[m] := false;
    if !read_go & hold_count = 0 & !any_table then
      if end_count[m] > 0 then
        half_write[m] := true;
        half_entry := end_queue[m][0];
      elsif cap[m][0] | cap[m][1] then
        half_write[m] := true;
        direct[m] := true;
        if cap[m][0] then half_entry := captured[m][0]; else half_entry := captured[m][1]; end;
      end;
    end;
    if half_write[m] then
      if m = 0 then write_start(half_entry); else write_end(half_entry); end;
    end;
    assert (read_go ? 1 : 0) + (table_write ? 1 : 0) + (half_write[m] ? 1 : 0) <= 1
      "two accesses to a level-2 macro in one cycle";
  end;

  undefine next_t;
  if read_go then
    s := read_seq % SLOTS;
    assert start_live[s] & end_live[s] "table read before both words of its slot are written";
    assert start_pos[s] = end_pos[s] "table words of one slot taken for two vertices";
    cover "formed pair read from the table" derived[s];
    cover "slot after a formed slot read from the table" s = (rd_seq + 1) % SLOTS & read_seq > 0 & formed[read_seq - 1];
    next_t.pos := start_pos[s];
    next_t.slot := s;
    next_t.start := start_word[s];
    next_t.finish := end_word[s];
    done[s] := false;
    start_live[s] := false;
    end_live[s] := false;
    start_taken[s] := false;
    end_taken[s] := false;
    undefine start_word[s];
    undefine end_word[s];
    undefine start_pos[s];
    undefine end_pos[s];
    rq_seq := read_seq + 1;
  end;

  -- HOLD REGISTER AND END QUEUES
  -- Neither takes new entries while it holds any, because the lanes are closed then.
  if hold_count > 0 then
    if table_write then
      if hold_count = 2 then hold[0] := hold[1]; else undefine hold[0]; end;
      hold_count := hold_count - 1;
      undefine hold[1];
    end;
  elsif read_go then
    n := 0;
    for l: lane_t do
      if to_table[l] then
        hold[n] := lane[l];
        n := n + 1;
      end;
    end;
    hold_count := n;
    cover "two pairs held behind a read" n = 2;
  elsif to_table[0] & to_table[1] then
    hold[0] := lane[1];
    hold_count := 1;
  end;
  for m: macro_t do
    if end_count[m] > 0 then
      if half_write[m] then
        if end_count[m] = 2 then end_queue[m][0] := end_queue[m][1]; else undefine end_queue[m][0]; end;
        end_count[m] := end_count[m] - 1;
        undefine end_queue[m][1];
      end;
    elsif cap[m][0] & cap[m][1] & direct[m] then
      end_queue[m][0] := captured[m][1];
      end_count[m] := 1;
    elsif !direct[m] then
      n := 0;
      for l: lane_t do
        if cap[m][l] then
          end_queue[m][n] := captured[m][l];
          n := n + 1;
        end;
      end;
      end_count[m] := n;
    end;
  end;

  -- LOADS
  -- The list registers take rd_seq and rd_seq + 1 in order, from the buffer, a result register or a lane.
  buffer_hit0 := buffer_valid[rd_seq % REACH];
  buffer_hit1 := buffer_valid[(rd_seq + 1) % REACH];
  r_hit0 := r_count > 0 & r_seq[0] = rd_seq;
  r_hit1 := (r_count > 0 & r_seq[0] = rd_seq + 1) | (r_count = 2 & r_seq[1] = rd_seq + 1);
  undefine new0;
  undefine new1;
  ready0 := w0 & (buffer_hit0 | r_hit0 | hit0[0] | hit0[1]);
  if buffer_hit0 then new0 := buffer[rd_seq % REACH];
  elsif r_hit0 then new0 := r_pair[0];
  elsif hit0[0] then new0 := lane[0];
  elsif hit0[1] then new0 := lane[1];
  end;
  ready1 := w1 & (buffer_hit1 | r_hit1 | hit1[0] | hit1[1]);
  if buffer_hit1 then new1 := buffer[(rd_seq + 1) % REACH];
  elsif r_hit1 then
    if r_seq[0] = rd_seq + 1 then new1 := r_pair[0]; else new1 := r_pair[1]; end;
  elsif hit1[0] then new1 := lane[0];
  elsif hit1[1] then new1 := lane[1];
  end;
  listed := (c_valid ? 1 : 0) + (p_valid ? 1 : 0);
  used := (c_valid & !gen_stall) ? 1 : 0;
  kept := listed - used;
  load_room := 2 - kept;
  load0 := ready0 & load_room != 0;
  load1 := load0 & ready1 & load_room = 2;
  if load0 then load_check(new0, rd_seq); end;
  if load1 then load_check(new1, rd_seq + 1); end;
  cover "formed slot and the slot after it loaded together" load1 & formed[rd_seq];
  for l: lane_t do
    loaded[l] := (load0 & !buffer_hit0 & !r_hit0 & hit0[l] & (l = 0 | !hit0[0]))
               | (load1 & !buffer_hit1 & !r_hit1 & hit1[l] & (l = 0 | !hit1[0]));
  end;

  -- PAIR BUFFER
  for l: lane_t do
    if take[l] & near[l] & !loaded[l] then
      assert !buffer_valid[entry[l]] "pair buffer entry overwritten";
      buffer[entry[l]] := lane[l];
      buffer_valid[entry[l]] := true;
    end;
  end;
  if load0 & buffer_hit0 then
    buffer_valid[rd_seq % REACH] := false;
    undefine buffer[rd_seq % REACH];
  end;
  if load1 & buffer_hit1 then
    buffer_valid[(rd_seq + 1) % REACH] := false;
    undefine buffer[(rd_seq + 1) % REACH];
  end;

  -- RESULT REGISTERS
  -- Loads take results from the front, and the result of last cycle's read joins behind what is left.
  pop := ((load0 & !buffer_hit0 & r_hit0) ? 1 : 0) + ((load1 & !buffer_hit1 & r_hit1) ? 1 : 0);
  assert r_count - pop + (t_valid ? 1 : 0) <= 2 "table result overwritten";
  if pop = 1 & r_count = 2 then
    r_seq[0] := r_seq[1];
    r_pair[0] := r_pair[1];
  end;
  if t_valid then
    if r_count = pop then
      r_seq[0] := t_seq;
      r_pair[0] := t_pair;
    else
      r_seq[1] := t_seq;
      r_pair[1] := t_pair;
    end;
  end;
  r_count := r_count - pop + (t_valid ? 1 : 0);
  if r_count < 2 then
    undefine r_seq[1];
    undefine r_pair[1];
  end;
  if r_count = 0 then
    undefine r_seq[0];
    undefine r_pair[0];
  end;
  t_valid := read_go;
  t_pair := next_t;
  if read_go then t_seq := read_seq; else undefine t_seq; end;
  if !t_valid & r_count = 0 then undefine rq_seq; end;

  -- lanes taken
  for l: lane_t do
    if take[l] then
      lane_valid[l] := false;
      undefine lane[l];
    end;
  end;

  -- LIST REGISTERS
  if used = 1 then
    free_slot(l2_seq % SLOTS);
    l2_seq := l2_seq + 1;
  end;
  if used = 0 then
    if !c_valid then
      c_valid := load0;
      p_valid := load1;
    elsif !p_valid then
      p_valid := load0;
    end;
  elsif kept = 1 then
    p_valid := load0;
  else
    c_valid := load0;
    p_valid := load1;
  end;
  rd_seq := rd_seq + (load0 ? 1 : 0) + (load1 ? 1 : 0);
end;

-- START
ruleset scenario: scenario_t do
  startstate "frontier"
  begin
    free := scenario >= SCENARIOS - 2;
    took_last := false;
    for p: pos_t do
      frontier[p] := scenario_id(scenario, p);
      completed[p] := false;
      formed[p] := false;
    end;
    l1_seq := 0;
    l2_seq := 0;
    undefine pending;
    for r: row_t do
      pending_open[r] := false;
    end;
    columns_left := free ? 0 : COLUMN_LINES;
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
      derived[s] := false;
      start_live[s] := false;
      end_live[s] := false;
      start_taken[s] := false;
      end_taken[s] := false;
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
    rd_seq := 0;
    undefine start_word;
    undefine end_word;
    undefine start_pos;
    undefine end_pos;
    undefine hold;
    hold_count := 0;
    undefine end_queue;
    end_count[0] := 0;
    end_count[1] := 0;
    t_valid := false;
    undefine t_seq;
    undefine t_pair;
    undefine rq_seq;
    r_count := 0;
    undefine r_seq;
    undefine r_pair;
    c_valid := false;
    p_valid := false;
  end;
end;

-- ONE CORE CYCLE
-- ret picks the line that memory returns (ROW_LINES for a column line, ROW_LINES + 1 for none). A head stall
-- stands for rw_ready low, a generator stall for alloc_ready or the window's in_ready low.
ruleset ret: 0..ROW_LINES + 1; head_stall: boolean; gen_stall: boolean; gap: boolean do
  rule "cycle"
    !free & returnable(ret) & (!head_stall | head_busy) & (!gen_stall | c_valid) & (!gap | gap_matters())
  ==>
  var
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
  begin
    level_two(gen_stall);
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

    level_one(gap);
  end;
end;

-- FREE LANES
-- Lanes take the pairs of any two vertices at level 1 in any order, as the lanes' own protocol allows, so that
-- the level-2 rules meet arrivals that this extraction never makes (both ends of a formed pair in one cycle).
-- Level 1 can pause between two vertices for longer than a round trip (fv_valid, slot_free or l1_hold low), so
-- a pair can come back before the vertex after it is taken.
function sendable(p: 0..FRONTIER): boolean;
begin
  return p = FRONTIER
         | (p < l1_seq & !formed[p] & !completed[p] & (EARLY_PAIRS | p + 1 >= FRONTIER | p + 1 < l1_seq));
end;

function lanes_open(): boolean;
begin
  return (!lane_valid[0] & !lane_valid[1]) | (hold_count = 0 & end_count[0] = 0 & end_count[1] = 0);
end;

procedure send(p: pos_t; l: lane_t);
begin
  lane[l].pos := p;
  lane[l].slot := p % SLOTS;
  lane[l].start := frontier[p];
  lane[l].finish := frontier[p];
  check_pair(lane[l]);
  lane_valid[l] := true;
end;

ruleset first: 0..FRONTIER; second: 0..FRONTIER; gen_stall: boolean; gap: boolean do
  rule "cycle, lanes driven freely"
    free & (!gen_stall | c_valid) & (!gap | gap_matters())
    & sendable(first) & sendable(second) & (first != second | first = FRONTIER)
    & (first < FRONTIER | second = FRONTIER) & (lanes_open() | first = FRONTIER)
  ==>
  begin
    level_two(gen_stall);
    if first < FRONTIER then send(first, 0); end;
    if second < FRONTIER then send(second, 1); end;
    if !gap then level_one(false); else took_last := false; end;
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
     & !stage_valid & !pend_valid & !lane_valid[0] & !lane_valid[1] & hold_count = 0
     & end_count[0] = 0 & end_count[1] = 0 & !t_valid & r_count = 0 & !c_valid & !p_valid
     & forall s: slot_t do !head_valid[s] & !tail_valid[s] & !done[s] & !start_live[s] & !end_live[s] end
     & forall e: 0..REACH - 1 do !buffer_valid[e] end
     & forall r: row_t do !pending_open[r] end);

liveness "pipeline drains"
  drained();
