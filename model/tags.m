-- SIZES
const
  LINE_WORDS: 4;             -- two beats of two words
  LINES: 6;
  TAGS: 3;
  SLOTS: 3;
  FB_DEPTH: 2;
  WINDOW: 2;
  ROB_SIZE: 4;
  MAX_COMMANDS: 2;
  MAX_VERTICES: 3;
  MAX_OUT: 6;
  SCENARIOS: 8;
  RESETS: 2;
  WAITERS: 2;
  BEATS: 2;                  -- beat queue entries
  HALF: LINE_WORDS / 2;      -- words per beat

-- TYPES
type
  word_t: 0..LINES * LINE_WORDS - 1;
  value_t: 0..LINES * LINE_WORDS - 1;
  line_t: 0..LINES - 1;
  offset_t: 0..LINE_WORDS - 1;
  tag_t: scalarset(TAGS);
  slot_t: 0..SLOTS - 1;
  pos_t: 0..ROB_SIZE - 1;
  fb_t: 0..FB_DEPTH - 1;
  index_t: 0..ROB_SIZE - 1;  -- holds a frontier index, a slot or a ROB position
  cmd_t: 0..MAX_COMMANDS - 1;
  seq_t: 0..MAX_COMMANDS * MAX_VERTICES;
  scenario_t: 0..SCENARIOS - 1;
  epoch_t: 0..RESETS;
  level_t: enum { FRONTIER, ROW, COLUMN };
  waiter_t: 0..WAITERS - 1;
  beat_t: 0..1;
  kind_t: enum { PAIRS, HEAD, TAIL };

  request_t: record
    line: line_t;
    level: level_t;
    kind: kind_t;            -- row level only
    index: index_t;
    first: offset_t;
    last: offset_t;
  end;

  mem_request_t: record
    line: line_t;
    tag: tag_t;
    epoch: epoch_t;          -- ghost, the reset generation that issued it
  end;

  rsp_line_t: record
    marker: boolean;
    line: line_t;            -- the data actually returned
    tag: tag_t;
    epoch: epoch_t;
    rec: request_t;          -- from here on set by the lookup
    need: array [beat_t] of boolean;
    first_read: boolean;     -- beat 0 read, beat 1 to come
  end;

  pool_entry_t: record
    valid: boolean;
    claimed: boolean;
    tag: tag_t;
    rec: request_t;          -- line is a ghost, the pool keeps none
    early: boolean;          -- served in beat 0, beat 1 to come
  end;

  beat_entry_t: record
    tag: tag_t;
    beat: beat_t;
    line: line_t;
    rec: request_t;
    primary: boolean;        -- tracker record still to serve
  end;

  fb_entry_t: record
    state: enum { FB_FREE, FB_RESERVED, FB_VALID };
    id: value_t;
    last: boolean;
    token: boolean;
  end;

  slot_entry_t: record
    state: enum { SLOT_FREE, SLOT_WAIT, SLOT_DONE };
    token: boolean;
    last: boolean;
    id: value_t;             -- ghost, checks the pair
    start: value_t;
    finish: value_t;
  end;

  rob_entry_t: record
    state: enum { ROB_FREE, ROB_ALLOC, ROB_WRITTEN };
    value: value_t;
    keep: boolean;
    eov: boolean;
    eoc: boolean;
  end;

  beat_out_t: record
    value: value_t;
    keep: boolean;
    eov: boolean;
    eoc: boolean;
  end;

-- STATE
var
  scenario: scenario_t;
  expect: array [0..MAX_OUT - 1] of beat_out_t;
  expect_count: 0..MAX_OUT;

  -- command intake
  accepted: 0..MAX_COMMANDS;
  fetch_cmd: 0..MAX_COMMANDS;
  fetch_offset: 0..MAX_VERTICES;
  fb: array [fb_t] of fb_entry_t;
  fb_head: fb_t;
  fb_count: 0..FB_DEPTH;

  -- address generation
  tail_pending: boolean;
  tail_request: request_t;
  l1_seq: seq_t;
  l2_seq: seq_t;
  slots: array [slot_t] of slot_entry_t;
  head_valid: array [slot_t] of boolean;
  tail_valid: array [slot_t] of boolean;
  half_a: array [slot_t] of value_t;
  half_b: array [slot_t] of value_t;
  gen_active: boolean;
  gen_word: word_t;
  gen_left: 0..LINE_WORDS;

  -- windows, kept sorted
  win1: array [0..WINDOW - 1] of request_t;
  win1_count: 0..WINDOW;
  win2: array [0..WINDOW - 1] of request_t;
  win2_count: 0..WINDOW;

  -- tags, tracker and lines in flight
  busy: array [tag_t] of boolean;
  tracker: array [tag_t] of request_t;
  open: array [tag_t] of boolean;

  -- waiter pool
  pool: array [waiter_t] of pool_entry_t;

  -- request FIFO and mem side
  reqq: array [0..TAGS - 1] of mem_request_t;
  reqq_count: 0..TAGS;
  offer_valid: boolean;
  offer: mem_request_t;
  inflight: array [0..TAGS - 1] of mem_request_t;
  inflight_count: 0..TAGS;
  sending_valid: boolean;
  sending: mem_request_t;
  drain: boolean;

  -- response FIFO and extraction
  rspq: array [0..TAGS] of rsp_line_t;
  rspq_count: 0..TAGS + 1;
  looked: 0..2;              -- lines at the head already looked up
  beatq: array [0..BEATS - 1] of beat_entry_t;
  beatq_count: 0..BEATS;
  pair_valid: boolean;
  pair: beat_entry_t;
  held_line: line_t;         -- line whose word 1 is held for a pair across beats
  await_marker: boolean;
  epoch: epoch_t;
  resets_left: 0..RESETS;

  -- ROB and reader
  rob: array [pos_t] of rob_entry_t;
  rob_head: pos_t;
  rob_count: 0..ROB_SIZE;
  out_count: 0..MAX_OUT;

-- SCENARIOS
-- 0: frontier (0, 1) over two lines, row pairs and column lists that merge by continuation
-- 1: frontier (1, 0), pair of 1 straddles two lines, list of 1 crosses a line, pair of 0 decreases
-- 2: two commands with the same vertex, same lines requested twice, ROB wraps
-- 3: a count-0 command, then (2, 3) with an empty list and a straddled pair
-- 4: frontier (0, 2, 1) on one row line, adjacent words that must not merge
-- 5: frontier (1, 0), list of 1 ends in word 3 and list of 0 starts in word 0 of the same column line
-- 6: frontier (1, 1, 1), a repeated vertex whose pair straddles two lines, with a list of one,
--    the frontier's second line is also the head's row line
-- 7: frontier (2, 1), on one row line and then on one column line the request of 2 lies in beat 1
--    and the request of 1 crosses both beats

function commands(s: scenario_t): 1..MAX_COMMANDS;
begin
  if s = 2 | s = 3 then return 2; end;
  return 1;
end;

-- One reset is enough for the longest scenario and keeps its state count within the run time.
function scenario_resets(s: scenario_t): 0..RESETS;
begin
  if s = 6 then return 1; end;
  return RESETS;
end;

function cmd_fbase(s: scenario_t; c: cmd_t): word_t;
begin
  if s = 0 then return 3; end;
  if s = 4 | s = 6 then return 2; end;
  return 0;
end;

function cmd_count(s: scenario_t; c: cmd_t): 0..MAX_VERTICES;
begin
  if s = 2 then return 1; end;
  if s = 3 & c = 0 then return 0; end;
  if s = 4 | s = 6 then return 3; end;
  return 2;
end;

function rpbase(s: scenario_t): word_t;
begin
  if s = 0 then return 8; end;
  if s = 1 then return 6; end;
  if s = 4 then return 8; end;
  if s = 6 then return 6; end;
  return 4;
end;

function cbase(s: scenario_t): word_t;
begin
  if s = 1 then return 15; end;
  if s = 2 | s = 7 then return 8; end;
  return 12;
end;

function memword(s: scenario_t; a: word_t): value_t;
begin
  if a >= cbase(s) then return a; end;
  if s = 0 then
    if a = 4 then return 1; end;
    if a = 9 then return 2; end;
    if a = 10 then return 3; end;
    return 0;
  elsif s = 1 then
    if a = 0 then return 1; end;
    if a = 6 | a = 8 then return 2; end;
    return 0;
  elsif s = 2 then
    if a = 0 | a = 5 then return 1; end;
    if a = 6 then return 4; end;
    return 0;
  elsif s = 3 then
    if a = 0 | a = 8 then return 2; end;
    if a = 1 then return 3; end;
    if a = 6 | a = 7 then return 1; end;
    return 0;
  elsif s = 5 then
    if a = 0 then return 1; end;
    if a = 5 then return 2; end;
    if a = 6 then return 4; end;
    return 0;
  elsif s = 6 then
    if (a >= 2 & a <= 4) | a = 7 | a = 8 then return 1; end;
    return 0;
  elsif s = 7 then
    if a = 0 then return 2; end;
    if a = 1 | a = 5 then return 1; end;
    if a = 6 then return 3; end;
    if a = 7 then return 4; end;
    return 0;
  else
    if a = 3 | a = 9 then return 2; end;
    if a = 4 then return 1; end;
    if a = 10 | a = 11 then return 3; end;
    return 0;
  end;
end;

-- REFERENCE OUTPUT
procedure add_expect(value: value_t; keep: boolean; eov: boolean; eoc: boolean);
begin
  expect[expect_count].keep := keep;
  if keep then expect[expect_count].value := value; end;
  expect[expect_count].eov := eov;
  expect[expect_count].eoc := eoc;
  expect_count := expect_count + 1;
end;

procedure build_expect();
var id: value_t;
    start: value_t;
    finish: value_t;
    count: 0..MAX_VERTICES;
begin
  undefine expect;
  expect_count := 0;
  for c := 0 to commands(scenario) - 1 do
    count := cmd_count(scenario, c);
    if count = 0 then
      add_expect(0, false, false, true);
    else
      for i := 0 to count - 1 do
        id := memword(scenario, cmd_fbase(scenario, c) + i);
        start := memword(scenario, rpbase(scenario) + id);
        finish := memword(scenario, rpbase(scenario) + id + 1);
        if finish <= start then
          add_expect(0, false, true, i = count - 1);
        else
          for j := start to finish - 1 do
            add_expect(memword(scenario, cbase(scenario) + j), true, j = finish - 1, j = finish - 1 & i = count - 1);
          end;
        end;
      end;
    end;
  end;
end;

-- HELPERS
function request_key(r: request_t): 0..255;
var k: 0..2;
begin
  k := 0;
  if r.level = ROW then
    if r.kind = HEAD then k := 1; elsif r.kind = TAIL then k := 2; end;
  end;
  return ((r.line * LINE_WORDS + r.first) * ROB_SIZE + r.index) * 3 + k;
end;

function inflight_key(m: mem_request_t): 0..63;
begin
  return m.line * (RESETS + 1) + m.epoch;
end;

function tag_holders(t: tag_t; current_only: boolean): 0..2 * TAGS + 4;
var n: 0..2 * TAGS + 4;
begin
  n := 0;
  for i := 0 to TAGS - 1 do
    if i < reqq_count then if reqq[i].tag = t then n := n + 1; end; end;
    if i < inflight_count then
      if inflight[i].tag = t & (!current_only | inflight[i].epoch = epoch) then n := n + 1; end;
    end;
  end;
  if offer_valid then
    if offer.tag = t & (!current_only | offer.epoch = epoch) then n := n + 1; end;
  end;
  if sending_valid then
    if sending.tag = t & (!current_only | sending.epoch = epoch) then n := n + 1; end;
  end;
  for i := 0 to TAGS do
    if i < rspq_count then
      if !rspq[i].marker then
        if rspq[i].tag = t & (!current_only | rspq[i].epoch = epoch) then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

function free_tag_exists(): boolean;
begin
  return exists t: tag_t do !busy[t] end;
end;

function can_issue(): boolean;
begin
  return !await_marker & reqq_count < TAGS;
end;

procedure issue(t: tag_t; r: request_t);
begin
  assert !busy[t] "tag handed out twice";
  busy[t] := true;
  tracker[t] := r;
  open[t] := r.level != FRONTIER;
  reqq[reqq_count].line := r.line;
  reqq[reqq_count].tag := t;
  reqq[reqq_count].epoch := epoch;
  reqq_count := reqq_count + 1;
end;

-- LINES IN FLIGHT
function uses(r: request_t; b: beat_t): boolean;
begin
  if b = 0 then return r.first < HALF; end;
  return r.last >= HALF;
end;

function free_waiter_exists(): boolean;
begin
  return exists e: waiter_t do !pool[e].valid end;
end;

function open_hit(r: request_t): boolean;
begin
  return exists h: tag_t do open[h] & tracker[h].line = r.line & tracker[h].level = r.level end;
end;

-- Ghost view of a pending line, taken from where its tag is rather than from the open flags.
function looked_up(t: tag_t): boolean;
begin
  return exists i: 0..TAGS do i < looked & i < rspq_count & !rspq[i].marker & rspq[i].tag = t end;
end;

function pending(t: tag_t): boolean;
begin
  return busy[t] & tracker[t].level != FRONTIER & !looked_up(t);
end;

procedure fetch(t: tag_t; r: request_t);
begin
  assert !free_waiter_exists()
       | !exists h: tag_t do pending(h) & tracker[h].line = r.line & tracker[h].level = r.level end
       "line fetched again while it is pending";
  issue(t, r);
end;

procedure attach(e: waiter_t; h: tag_t; r: request_t);
begin
  assert !pool[e].valid "waiter entry taken twice";
  pool[e].valid := true;
  pool[e].claimed := false;
  pool[e].tag := h;
  pool[e].rec := r;
  pool[e].early := false;
end;

procedure free_waiter(e: waiter_t);
begin
  pool[e].valid := false;
  undefine pool[e].claimed;
  undefine pool[e].tag;
  undefine pool[e].rec;
  undefine pool[e].early;
end;

-- WINDOWS
procedure win1_insert(r: request_t);
var i: 0..WINDOW;
begin
  assert win1_count < WINDOW "row window overflow";
  i := win1_count;
  while i > 0 & request_key(win1[i - 1]) > request_key(r) do
    win1[i] := win1[i - 1];
    i := i - 1;
  end;
  win1[i] := r;
  win1_count := win1_count + 1;
end;

procedure win2_insert(r: request_t);
var i: 0..WINDOW;
begin
  assert win2_count < WINDOW "column window overflow";
  i := win2_count;
  while i > 0 & request_key(win2[i - 1]) > request_key(r) do
    win2[i] := win2[i - 1];
    i := i - 1;
  end;
  win2[i] := r;
  win2_count := win2_count + 1;
end;

procedure win1_remove(k: 0..WINDOW - 1);
begin
  for i := 0 to WINDOW - 2 do
    if i >= k & i + 1 < win1_count then win1[i] := win1[i + 1]; end;
  end;
  win1_count := win1_count - 1;
  undefine win1[win1_count];
end;

procedure win2_remove(k: 0..WINDOW - 1);
begin
  for i := 0 to WINDOW - 2 do
    if i >= k & i + 1 < win2_count then win2[i] := win2[i + 1]; end;
  end;
  win2_count := win2_count - 1;
  undefine win2[win2_count];
end;

-- Merge only a request that continues the entry, so a merged entry stays one word, slot and position range.
procedure push_row(r: request_t);
var merged: boolean;
begin
  merged := false;
  if r.kind = PAIRS then
    for i := 0 to WINDOW - 1 do
      if !merged & i < win1_count then
        if win1[i].line = r.line & win1[i].kind = PAIRS & r.first = win1[i].last
           & r.index = (win1[i].index + win1[i].last - win1[i].first) % SLOTS then
          win1[i].last := r.last;
          merged := true;
        end;
      end;
    end;
  end;
  if !merged then win1_insert(r); end;
end;

procedure push_column(r: request_t);
var merged: boolean;
begin
  merged := false;

  -- Compare first with last + 1 without wrapping, because a list that ends in the last word
  -- would otherwise merge with a later list that starts in word 0 of the same line.
  for i := 0 to WINDOW - 1 do
    if !merged & i < win2_count then
      if win2[i].line = r.line & win2[i].last < LINE_WORDS - 1 & r.first = win2[i].last + 1
         & r.index = (win2[i].index + win2[i].last - win2[i].first + 1) % ROB_SIZE then
        win2[i].last := r.last;
        merged := true;
      end;
    end;
  end;
  if !merged then win2_insert(r); end;
end;

-- SLOTS AND PAIRS
procedure free_slot(s: slot_t);
begin
  assert !head_valid[s] & !tail_valid[s] "slot freed with a half stored";
  slots[s].state := SLOT_FREE;
  undefine slots[s].token;
  undefine slots[s].last;
  undefine slots[s].id;
  undefine slots[s].start;
  undefine slots[s].finish;
  l2_seq := l2_seq + 1;
end;

procedure deliver_pair(s: slot_t; start: value_t; finish: value_t);
begin
  assert slots[s].state = SLOT_WAIT "pair for a slot that is not waiting";
  assert start = memword(scenario, rpbase(scenario) + slots[s].id)
       & finish = memword(scenario, rpbase(scenario) + slots[s].id + 1) "pair does not belong to the slot's vertex";
  slots[s].start := start;
  slots[s].finish := finish;
  slots[s].state := SLOT_DONE;
end;

-- ROB
procedure allocate(keep: boolean; eov: boolean; eoc: boolean);
var p: pos_t;
begin
  assert rob_count < ROB_SIZE "ROB overflow";
  p := (rob_head + rob_count) % ROB_SIZE;
  assert rob[p].state = ROB_FREE "ROB position allocated twice";
  if keep then rob[p].state := ROB_ALLOC; else rob[p].state := ROB_WRITTEN; end;
  rob[p].keep := keep;
  rob[p].eov := eov;
  rob[p].eoc := eoc;
  rob_count := rob_count + 1;
end;

-- RESET
procedure clear_core();
begin
  accepted := 0;
  fetch_cmd := 0;
  fetch_offset := 0;
  for i: fb_t do
    fb[i].state := FB_FREE;
    undefine fb[i].id;
    undefine fb[i].last;
    undefine fb[i].token;
  end;
  fb_head := 0;
  fb_count := 0;
  tail_pending := false;
  undefine tail_request;
  l1_seq := 0;
  l2_seq := 0;
  for s: slot_t do
    slots[s].state := SLOT_FREE;
    undefine slots[s].token;
    undefine slots[s].last;
    undefine slots[s].id;
    undefine slots[s].start;
    undefine slots[s].finish;
    head_valid[s] := false;
    tail_valid[s] := false;
  end;
  undefine half_a;
  undefine half_b;
  gen_active := false;
  undefine gen_word;
  undefine gen_left;
  undefine win1;
  win1_count := 0;
  undefine win2;
  win2_count := 0;
  for t: tag_t do
    busy[t] := false;
    open[t] := false;
  end;
  undefine tracker;
  for e: waiter_t do
    free_waiter(e);
  end;
  undefine reqq;
  reqq_count := 0;
  undefine rspq;
  rspq_count := 0;
  looked := 0;
  undefine beatq;
  beatq_count := 0;
  pair_valid := false;
  undefine pair;
  undefine held_line;
  for p: pos_t do
    rob[p].state := ROB_FREE;
    undefine rob[p].value;
    undefine rob[p].keep;
    undefine rob[p].eov;
    undefine rob[p].eoc;
  end;
  rob_head := 0;
  rob_count := 0;
  out_count := 0;
end;

ruleset s: scenario_t do
  startstate "scenario"
  begin
    scenario := s;
    build_expect();
    clear_core();
    offer_valid := false;
    undefine offer;
    undefine inflight;
    inflight_count := 0;
    sending_valid := false;
    undefine sending;
    drain := false;
    await_marker := false;
    epoch := 0;
    resets_left := scenario_resets(s);
  end;
end;

-- COMMAND INTAKE
rule "accept command"
  accepted < commands(scenario) & !await_marker
==>
begin
  accepted := accepted + 1;
end;

rule "fetch token"
  fetch_cmd < accepted & cmd_count(scenario, fetch_cmd) = 0 & fb_count < FB_DEPTH
==>
var i: fb_t;
begin
  i := (fb_head + fb_count) % FB_DEPTH;
  fb[i].state := FB_VALID;
  fb[i].id := 0;
  fb[i].last := true;
  fb[i].token := true;
  fb_count := fb_count + 1;
  fetch_cmd := fetch_cmd + 1;
end;

function frontier_chunk(): 0..LINE_WORDS;
var a: word_t;
    n: 0..LINE_WORDS;
begin
  a := cmd_fbase(scenario, fetch_cmd) + fetch_offset;
  n := LINE_WORDS - a % LINE_WORDS;
  if n > cmd_count(scenario, fetch_cmd) - fetch_offset then
    n := cmd_count(scenario, fetch_cmd) - fetch_offset;
  end;
  return n;
end;

ruleset t: tag_t do
  rule "fetch frontier line"
    fetch_cmd < accepted & !busy[t] & can_issue()
    & cmd_count(scenario, fetch_cmd) > 0 & fb_count + frontier_chunk() <= FB_DEPTH
  ==>
  var a: word_t;
      n: 1..LINE_WORDS;
      i: fb_t;
      r: request_t;
  begin
    a := cmd_fbase(scenario, fetch_cmd) + fetch_offset;
    n := frontier_chunk();
    for k := 0 to LINE_WORDS - 1 do
      if k < n then
        i := (fb_head + fb_count + k) % FB_DEPTH;
        fb[i].state := FB_RESERVED;
        fb[i].last := fetch_offset + k = cmd_count(scenario, fetch_cmd) - 1;
        fb[i].token := false;
      end;
    end;
    r.line := a / LINE_WORDS;
    r.level := FRONTIER;
    r.index := (fb_head + fb_count) % FB_DEPTH;
    r.first := a % LINE_WORDS;
    r.last := a % LINE_WORDS + n - 1;
    fb_count := fb_count + n;
    issue(t, r);
    fetch_offset := fetch_offset + n;
    if fetch_offset = cmd_count(scenario, fetch_cmd) then
      fetch_cmd := fetch_cmd + 1;
      fetch_offset := 0;
    end;
  end;
end;

-- LEVEL 1
rule "take vertex"
  fb_count > 0 & fb[fb_head].state = FB_VALID & !tail_pending
  & l1_seq - l2_seq < SLOTS & (fb[fb_head].token | win1_count < WINDOW)
==>
var s: slot_t;
    a: word_t;
    r: request_t;
begin
  s := l1_seq % SLOTS;
  assert slots[s].state = SLOT_FREE "slot reused while busy";
  slots[s].last := fb[fb_head].last;
  slots[s].token := fb[fb_head].token;
  if fb[fb_head].token then
    slots[s].state := SLOT_DONE;
  else
    slots[s].state := SLOT_WAIT;
    slots[s].id := fb[fb_head].id;
    a := rpbase(scenario) + fb[fb_head].id;
    r.line := a / LINE_WORDS;
    r.level := ROW;
    r.index := s;
    if a % LINE_WORDS < LINE_WORDS - 1 then
      r.kind := PAIRS;
      r.first := a % LINE_WORDS;
      r.last := a % LINE_WORDS + 1;
    else
      r.kind := HEAD;
      r.first := LINE_WORDS - 1;
      r.last := LINE_WORDS - 1;
      tail_pending := true;
      tail_request.line := r.line + 1;
      tail_request.level := ROW;
      tail_request.kind := TAIL;
      tail_request.index := s;
      tail_request.first := 0;
      tail_request.last := 0;
    end;
    push_row(r);
  end;
  fb[fb_head].state := FB_FREE;
  undefine fb[fb_head].id;
  undefine fb[fb_head].last;
  undefine fb[fb_head].token;
  fb_head := (fb_head + 1) % FB_DEPTH;
  fb_count := fb_count - 1;
  l1_seq := l1_seq + 1;
end;

rule "send tail"
  tail_pending & win1_count < WINDOW
==>
begin
  push_row(tail_request);
  tail_pending := false;
  undefine tail_request;
end;

-- LEVEL 2
function generator_ready(): boolean;
var s: slot_t;
    w: offset_t;
    n: 0..LINE_WORDS;
begin
  if l2_seq >= l1_seq then return false; end;
  s := l2_seq % SLOTS;
  if slots[s].state != SLOT_DONE then return false; end;
  if !gen_active then
    if slots[s].token | slots[s].finish <= slots[s].start then
      return rob_count < ROB_SIZE;
    end;
    w := (cbase(scenario) + slots[s].start) % LINE_WORDS;
    n := slots[s].finish - slots[s].start;
  else
    w := gen_word % LINE_WORDS;
    n := gen_left;
  end;
  if n > LINE_WORDS - w then n := LINE_WORDS - w; end;
  return rob_count + n <= ROB_SIZE & win2_count < WINDOW;
end;

rule "generate"
  generator_ready()
==>
var s: slot_t;
    n: 0..LINE_WORDS;
    r: request_t;
begin
  s := l2_seq % SLOTS;
  if !gen_active & (slots[s].token | slots[s].finish <= slots[s].start) then
    allocate(false, !slots[s].token, slots[s].last);
    free_slot(s);
  else
    if !gen_active then
      gen_word := cbase(scenario) + slots[s].start;
      gen_left := slots[s].finish - slots[s].start;
      gen_active := true;
    end;
    n := LINE_WORDS - gen_word % LINE_WORDS;
    if n > gen_left then n := gen_left; end;
    r.line := gen_word / LINE_WORDS;
    r.level := COLUMN;
    r.index := (rob_head + rob_count) % ROB_SIZE;
    r.first := gen_word % LINE_WORDS;
    r.last := gen_word % LINE_WORDS + n - 1;
    for k := 1 to LINE_WORDS do
      if k <= n then
        allocate(true, k = gen_left, k = gen_left & slots[s].last);
      end;
    end;
    push_column(r);
    gen_left := gen_left - n;
    if gen_left = 0 then
      gen_active := false;
      undefine gen_word;
      undefine gen_left;
      free_slot(s);
    else
      gen_word := gen_word + n;
    end;
  end;
end;

-- ISSUE
ruleset t: tag_t; i: 0..WINDOW - 1 do
  rule "fetch row"
    i < win1_count & !busy[t] & can_issue() & !(open_hit(win1[i]) & free_waiter_exists())
  ==>
  begin
    fetch(t, win1[i]);
    win1_remove(i);
  end;

  rule "fetch column"
    i < win2_count & !busy[t] & can_issue() & !(open_hit(win2[i]) & free_waiter_exists())
  ==>
  begin
    fetch(t, win2[i]);
    win2_remove(i);
  end;
end;

-- Any hit tag and any free entry may be taken, which covers the lowest-tag choice and the registered free entry.
ruleset h: tag_t; i: 0..WINDOW - 1; e: waiter_t do
  rule "attach row"
    i < win1_count & !await_marker & !pool[e].valid
    & open[h] & tracker[h].line = win1[i].line & tracker[h].level = ROW
  ==>
  begin
    attach(e, h, win1[i]);
    win1_remove(i);
  end;

  rule "attach column"
    i < win2_count & !await_marker & !pool[e].valid
    & open[h] & tracker[h].line = win2[i].line & tracker[h].level = COLUMN
  ==>
  begin
    attach(e, h, win2[i]);
    win2_remove(i);
  end;
end;

-- MEMORY SIDE
rule "offer request"
  !offer_valid & !drain & reqq_count > 0
==>
begin
  offer := reqq[0];
  offer_valid := true;
  for i := 0 to TAGS - 2 do
    if i + 1 < reqq_count then reqq[i] := reqq[i + 1]; end;
  end;
  reqq_count := reqq_count - 1;
  undefine reqq[reqq_count];
end;

rule "memory takes request"
  offer_valid
==>
var i: 0..TAGS;
begin
  assert inflight_count < TAGS "more lines outstanding than tags";
  i := inflight_count;
  while i > 0 & inflight_key(inflight[i - 1]) > inflight_key(offer) do
    inflight[i] := inflight[i - 1];
    i := i - 1;
  end;
  inflight[i] := offer;
  inflight_count := inflight_count + 1;
  offer_valid := false;
  undefine offer;
end;

ruleset i: 0..TAGS - 1 do
  rule "first beat"
    i < inflight_count & !sending_valid
  ==>
  begin
    sending := inflight[i];
    sending_valid := true;
    for k := 0 to TAGS - 2 do
      if k >= i & k + 1 < inflight_count then inflight[k] := inflight[k + 1]; end;
    end;
    inflight_count := inflight_count - 1;
    undefine inflight[inflight_count];
  end;
end;

rule "second beat"
  sending_valid
==>
begin
  if !drain then
    assert rspq_count <= TAGS "response FIFO overflow";
    rspq[rspq_count].marker := false;
    rspq[rspq_count].line := sending.line;
    rspq[rspq_count].tag := sending.tag;
    rspq[rspq_count].epoch := sending.epoch;
    rspq_count := rspq_count + 1;
  end;
  sending_valid := false;
  undefine sending;
end;

-- A line on offer and a line whose first beat is in are both still owed, so the marker waits for them.
rule "write marker"
  drain & !offer_valid & inflight_count = 0 & !sending_valid
==>
begin
  assert rspq_count <= TAGS "response FIFO overflow";
  rspq[rspq_count].marker := true;
  rspq_count := rspq_count + 1;
  drain := false;
end;

-- EXTRACTION
function beat_of_tag(t: tag_t): boolean;
begin
  return (exists k: 0..BEATS - 1 do k < beatq_count & beatq[k].tag = t end) | (pair_valid & pair.tag = t);
end;

procedure pop_line();
begin
  for k := 0 to TAGS - 1 do
    if k + 1 < rspq_count then rspq[k] := rspq[k + 1]; end;
  end;
  rspq_count := rspq_count - 1;
  undefine rspq[rspq_count];
  looked := looked - 1;
end;

-- Hold the lookup while a beat of the same tag is still being served, because the claim and the serve
-- both go by tag and would otherwise mix the waiters of a reissued tag with those of its last line.
rule "look up line"
  looked < rspq_count & looked < 2 & (rspq[looked].marker | !beat_of_tag(rspq[looked].tag))
==>
var t: tag_t;
    r: request_t;
begin
  if !rspq[looked].marker then
    t := rspq[looked].tag;
    assert busy[t] "line for a free tag";
    r := tracker[t];
    assert rspq[looked].epoch = epoch & rspq[looked].line = r.line "stale line read under a reissued tag";
    open[t] := false;
    rspq[looked].rec := r;
    rspq[looked].first_read := false;
    for b: beat_t do
      rspq[looked].need[b] := uses(r, b);
    end;

    -- claim
    for e: waiter_t do
      if pool[e].valid & !pool[e].claimed & pool[e].tag = t then
        pool[e].claimed := true;
        for b: beat_t do
          rspq[looked].need[b] := rspq[looked].need[b] | uses(pool[e].rec, b);
        end;
      end;
    end;
  end;
  looked := looked + 1;
end;

rule "pop marker"
  looked > 0 & rspq[0].marker
==>
begin
  assert await_marker "marker line not expected";
  await_marker := false;
  pop_line();
end;

rule "read beat"
  looked > 0 & !rspq[0].marker & beatq_count < BEATS
==>
var b: beat_t;
    t: tag_t;
begin
  if rspq[0].need[0] & !rspq[0].first_read then b := 0; else b := 1; end;
  assert rspq[0].need[b] "beat read that no record needs";
  t := rspq[0].tag;
  beatq[beatq_count].tag := t;
  beatq[beatq_count].beat := b;
  beatq[beatq_count].line := rspq[0].line;
  beatq[beatq_count].rec := rspq[0].rec;
  beatq[beatq_count].primary := uses(rspq[0].rec, b);
  beatq_count := beatq_count + 1;
  if b = 0 & rspq[0].need[1] then
    rspq[0].first_read := true;
  else
    busy[t] := false;
    undefine tracker[t];
    pop_line();
  end;
end;

-- Each record writes its own words of the beat. A pair whose first word is in beat 0 takes the held word.
procedure serve_record(r: request_t; line: line_t; b: beat_t);
var i: fb_t;
    p: pos_t;
    s: slot_t;
    v: value_t;
begin
  if r.level = FRONTIER then
    for w := 0 to LINE_WORDS - 1 do
      if w >= r.first & w <= r.last & w / HALF = b then
        i := (r.index + w - r.first) % FB_DEPTH;
        assert fb[i].state = FB_RESERVED "frontier word not expected";
        fb[i].id := memword(scenario, line * LINE_WORDS + w);
        fb[i].state := FB_VALID;
      end;
    end;

  elsif r.level = COLUMN then
    for w := 0 to LINE_WORDS - 1 do
      if w >= r.first & w <= r.last & w / HALF = b then
        p := (r.index + w - r.first) % ROB_SIZE;
        assert rob[p].state = ROB_ALLOC "column word not expected";
        rob[p].value := memword(scenario, line * LINE_WORDS + w);
        rob[p].state := ROB_WRITTEN;
      end;
    end;

  elsif r.kind = PAIRS then
    for j := 0 to LINE_WORDS - 2 do
      if j < r.last - r.first & (r.first + j + 1) / HALF = b then
        if (r.first + j) / HALF != b then
          assert held_line = line "pair across beats took the held word of another line";
        end;
        deliver_pair((r.index + j) % SLOTS,
                     memword(scenario, line * LINE_WORDS + r.first + j),
                     memword(scenario, line * LINE_WORDS + r.first + j + 1));
      end;
    end;

  elsif r.kind = HEAD then
    s := r.index;
    v := memword(scenario, line * LINE_WORDS + r.first);
    assert !head_valid[s] "second head for a slot";
    if tail_valid[s] then
      deliver_pair(s, v, half_b[s]);
      tail_valid[s] := false;
      undefine half_b[s];
    else
      half_a[s] := v;
      head_valid[s] := true;
    end;

  else
    s := r.index;
    v := memword(scenario, line * LINE_WORDS + r.first);
    assert !tail_valid[s] "second tail for a slot";
    if head_valid[s] then
      deliver_pair(s, half_a[s], v);
      head_valid[s] := false;
      undefine half_a[s];
    else
      half_b[s] := v;
      tail_valid[s] := true;
    end;
  end;
end;

function next_waiter(x: beat_entry_t): 0..WAITERS;
begin
  for e := 0 to WAITERS - 1 do
    if pool[e].valid & pool[e].claimed & pool[e].tag = x.tag & uses(pool[e].rec, x.beat)
       & !(x.beat = 0 & pool[e].early) then
      return e;
    end;
  end;
  return WAITERS;
end;

function beat_left(x: beat_entry_t): boolean;
begin
  return x.primary | next_waiter(x) < WAITERS;
end;

-- One record per step, the tracker record first, then the claimed waiters lowest entry first.
procedure serve_one(var x: beat_entry_t);
var e: 0..WAITERS;
begin
  if x.primary then
    serve_record(x.rec, x.line, x.beat);
    x.primary := false;
  else
    e := next_waiter(x);
    assert e < WAITERS "beat read with nothing to serve";
    assert pool[e].rec.line = x.line & pool[e].rec.level = x.rec.level "waiter served with another line's data";
    serve_record(pool[e].rec, x.line, x.beat);
    if x.beat = 0 & uses(pool[e].rec, 1) then
      pool[e].early := true;
    else
      assert x.beat = 0 | !uses(pool[e].rec, 0) | pool[e].early "waiter freed without its first beat";
      free_waiter(e);
    end;
  end;
end;

procedure dequeue();
begin
  for k := 0 to BEATS - 2 do
    if k + 1 < beatq_count then beatq[k] := beatq[k + 1]; end;
  end;
  beatq_count := beatq_count - 1;
  undefine beatq[beatq_count];
end;

rule "serve head"
  beatq_count > 0 & beatq[0].rec.level != ROW
==>
begin
  serve_one(beatq[0]);
  if !beat_left(beatq[0]) then dequeue(); end;
end;

rule "enter pair stage"
  beatq_count > 0 & beatq[0].rec.level = ROW & !pair_valid
==>
begin
  pair := beatq[0];
  pair_valid := true;
  if pair.beat = 0 then held_line := pair.line; end;
  dequeue();
end;

rule "serve pair stage"
  pair_valid
==>
begin
  serve_one(pair);
  if !beat_left(pair) then
    pair_valid := false;
    undefine pair;
  end;
end;

-- READER
rule "read position"
  rob_count > 0 & rob[rob_head].state = ROB_WRITTEN
==>
begin
  assert out_count < expect_count "output beyond the reference";
  assert rob[rob_head].keep = expect[out_count].keep
       & rob[rob_head].eov = expect[out_count].eov
       & rob[rob_head].eoc = expect[out_count].eoc "flags differ from the reference";
  if rob[rob_head].keep then
    assert rob[rob_head].value = expect[out_count].value "word differs from the reference";
  end;
  rob[rob_head].state := ROB_FREE;
  undefine rob[rob_head].value;
  undefine rob[rob_head].keep;
  undefine rob[rob_head].eov;
  undefine rob[rob_head].eoc;
  rob_head := (rob_head + 1) % ROB_SIZE;
  rob_count := rob_count - 1;
  out_count := out_count + 1;
end;

-- CORE RESET
-- The memory still owes every line it took, so only the core side is cleared and the mem side drains.
rule "core reset"
  resets_left > 0
==>
begin
  cover "core reset with a waiter pending" exists e: waiter_t do pool[e].valid end;
  clear_core();
  await_marker := true;
  drain := true;
  epoch := epoch + 1;
  resets_left := resets_left - 1;
end;

-- END
function finished(): boolean;
begin
  return accepted = commands(scenario) & out_count = expect_count;
end;

rule "finished"
  finished()
==>
begin
end;

-- PROPERTIES
invariant "tag held once"
  forall t: tag_t do tag_holders(t, false) <= 1 end;

invariant "busy tag has its line in flight"
  forall t: tag_t do busy[t] = (tag_holders(t, true) = 1) end;

invariant "nothing left at the end"
  !finished() | (forall t: tag_t do !busy[t] end & win1_count = 0 & win2_count = 0
                 & rob_count = 0 & rspq_count = 0 & !gen_active & fb_count = 0
                 & beatq_count = 0 & !pair_valid & forall e: waiter_t do !pool[e].valid end);

invariant "open exactly while pending"
  forall t: tag_t do open[t] = pending(t) end;

invariant "unclaimed waiter waits on its own open line"
  forall e: waiter_t do
    pool[e].valid & !pool[e].claimed
    -> open[pool[e].tag] & tracker[pool[e].tag].line = pool[e].rec.line
       & tracker[pool[e].tag].level = pool[e].rec.level
  end;

invariant "claimed waiter belongs to a line being read"
  forall e: waiter_t do
    pool[e].valid & pool[e].claimed
    -> (exists i: 0..TAGS do
          i < looked & i < rspq_count & !rspq[i].marker & rspq[i].tag = pool[e].tag & rspq[i].line = pool[e].rec.line
        end)
       | (exists k: 0..BEATS - 1 do
            k < beatq_count & beatq[k].tag = pool[e].tag & beatq[k].line = pool[e].rec.line
          end)
       | (pair_valid & pair.tag = pool[e].tag & pair.line = pool[e].rec.line)
  end;

invariant "no waiter left on a freed tag"
  forall e: waiter_t do
    pool[e].valid & !busy[pool[e].tag] -> pool[e].claimed & beat_of_tag(pool[e].tag)
  end;

-- REACHED SITUATIONS
-- A cover that no state reaches fails the run, so each situation below is known to be checked.
cover "pair waiter"
  exists e: waiter_t do pool[e].valid & pool[e].rec.level = ROW & pool[e].rec.kind = PAIRS end;

cover "half waiter"
  exists e: waiter_t do pool[e].valid & pool[e].rec.level = ROW & pool[e].rec.kind != PAIRS end;

cover "column waiter"
  exists e: waiter_t do pool[e].valid & pool[e].rec.level = COLUMN end;

cover "waiter pool full"
  forall e: waiter_t do pool[e].valid end;

cover "line fetched twice with the pool full"
  exists h: tag_t do exists k: tag_t do
    h != k & open[h] & open[k] & tracker[h].line = tracker[k].line & tracker[h].level = tracker[k].level
  end end;

cover "pair waiter served in both beats"
  exists e: waiter_t do pool[e].valid & pool[e].early & pool[e].rec.level = ROW end;

cover "column waiter served in both beats"
  exists e: waiter_t do pool[e].valid & pool[e].early & pool[e].rec.level = COLUMN end;

cover "beat read for waiters alone"
  exists k: 0..BEATS - 1 do k < beatq_count & !uses(beatq[k].rec, beatq[k].beat) end;

cover "pair across beats held from a beat read for waiters alone"
  pair_valid & pair.beat = 0 & !uses(pair.rec, 0)
  & exists e: waiter_t do
      pool[e].valid & pool[e].tag = pair.tag & pool[e].rec.first < HALF & pool[e].rec.last >= HALF
    end;

cover "tag reissued while its last line's waiters wait"
  exists e: waiter_t do pool[e].valid & pool[e].claimed & open[pool[e].tag] end;

liveness "completion reachable"
  finished();
