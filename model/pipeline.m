-- SIZES
const
  SLOTS: 3;
  VERTICES: 5;
  LINE_IDS: 2 * VERTICES;    -- head line 2v, tail or pair line 2v+1

-- TYPES
type
  slot_t: 0..SLOTS - 1;
  vertex_t: 0..VERTICES - 1;
  seq_t: 0..VERTICES;
  line_id_t: 0..LINE_IDS - 1;
  shape_t: enum { STRADDLED, OWN_LINE, SHARED_LINE };
  stage_kind_t: enum { NONE, HEAD, TAIL, PAIRS };
  gen_state_t: enum { WAITING, READING, CHUNKING };

  -- Table entries hold the vertex number the word belongs to, which is enough to spot a stale or crossed half.
  pair_t: record
    start: vertex_t;
    finish: vertex_t;
  end;

-- STATE
var
  shape: array [vertex_t] of shape_t;
  arrived: array [line_id_t] of boolean;
  completed: array [vertex_t] of boolean;   -- ghost

  l1_seq: seq_t;
  l2_seq: seq_t;

  -- extraction, stage E1 (beat data) and E2 (pair out)
  e1_kind: stage_kind_t;
  e1_vertex: vertex_t;
  e1_pairs: 0..2;
  e2_valid: boolean;
  e2_slot: slot_t;
  e2_pair: pair_t;

  -- level-1 half tables and flags
  half_a: array [slot_t] of vertex_t;
  half_b: array [slot_t] of vertex_t;
  head_valid: array [slot_t] of boolean;
  tail_valid: array [slot_t] of boolean;

  -- level-2 table, done flags and generator
  table: array [slot_t] of pair_t;
  done: array [slot_t] of boolean;
  gen_state: gen_state_t;
  gen_read: pair_t;

-- LINES
function line_vertex(l: line_id_t): vertex_t;
begin
  return l / 2;
end;

function line_exists(l: line_id_t): boolean;
var v: vertex_t;
begin
  v := line_vertex(l);
  if shape[v] = STRADDLED then return true; end;
  return shape[v] = OWN_LINE & l % 2 = 1;
end;

function line_pairs(l: line_id_t): 1..2;
var v: vertex_t;
begin
  v := line_vertex(l);
  if v + 1 < VERTICES then
    if shape[v + 1] = SHARED_LINE then return 2; end;
  end;
  return 1;
end;

-- A line is issued once every vertex it carries has a slot.
function line_ready(l: line_id_t): boolean;
begin
  return line_exists(l) & !arrived[l] & line_vertex(l) + line_pairs(l) <= l1_seq;
end;

ruleset v0: shape_t; v1: shape_t; v2: shape_t; v3: shape_t; v4: shape_t do
  startstate "shapes"
  begin
    shape[0] := v0;
    shape[1] := v1;
    shape[2] := v2;
    shape[3] := v3;
    shape[4] := v4;
    for v: vertex_t do
      if shape[v] = SHARED_LINE then
        if v = 0 then
          shape[v] := OWN_LINE;
        elsif shape[v - 1] != OWN_LINE then
          shape[v] := OWN_LINE;
        end;
      end;
      completed[v] := false;
    end;
    for l: line_id_t do
      arrived[l] := false;
    end;
    l1_seq := 0;
    l2_seq := 0;
    e1_kind := NONE;
    undefine e1_vertex;
    e1_pairs := 0;
    e2_valid := false;
    undefine e2_slot;
    undefine e2_pair;
    undefine half_a;
    undefine half_b;
    undefine table;
    for s: slot_t do
      head_valid[s] := false;
      tail_valid[s] := false;
      done[s] := false;
    end;
    gen_state := WAITING;
    undefine gen_read;
  end;
end;

-- ONE CORE CYCLE
-- An arrival of LINE_IDS means no line enters E1. A stall stands for alloc_ready or the window in_ready low.
ruleset arrival: 0..LINE_IDS; take_vertex: boolean; stall: boolean do
  rule "cycle"
    (arrival = LINE_IDS | (line_ready(arrival) & e1_pairs != 2))
    & (!take_vertex | (l1_seq < VERTICES & l1_seq - l2_seq < SLOTS))
    & (!stall | gen_state = CHUNKING)
  ==>
  var s: slot_t;
      v: vertex_t;
      next_e2_valid: boolean;
      next_e2_slot: slot_t;
      next_e2_pair: pair_t;
      e1_busy_next: boolean;
      gen_slot: slot_t;
      bypass: boolean;
      table_write: boolean;
      table_read: boolean;
  begin
    -- E1, one line op a cycle
    next_e2_valid := false;
    e1_busy_next := false;
    if e1_kind = HEAD then
      s := e1_vertex % SLOTS;
      assert !head_valid[s] "second head for a slot";
      if tail_valid[s] then
        next_e2_valid := true;
        next_e2_slot := s;
        next_e2_pair.start := e1_vertex;
        next_e2_pair.finish := half_b[s];
        tail_valid[s] := false;
      else
        half_a[s] := e1_vertex;
        head_valid[s] := true;
      end;
    elsif e1_kind = TAIL then
      s := e1_vertex % SLOTS;
      assert !tail_valid[s] "second tail for a slot";
      if head_valid[s] then
        next_e2_valid := true;
        next_e2_slot := s;
        next_e2_pair.start := half_a[s];
        next_e2_pair.finish := e1_vertex;
        head_valid[s] := false;
      else
        half_b[s] := e1_vertex;
        tail_valid[s] := true;
      end;
    elsif e1_kind = PAIRS then
      v := e1_vertex;
      next_e2_valid := true;
      next_e2_slot := v % SLOTS;
      next_e2_pair.start := v;
      next_e2_pair.finish := v;
      if e1_pairs = 2 then
        e1_vertex := v + 1;
        e1_pairs := 1;
        e1_busy_next := true;
      end;
    end;

    -- pair into level 2
    gen_slot := l2_seq % SLOTS;
    bypass := e2_valid & gen_state = WAITING & l2_seq < VERTICES & e2_slot = gen_slot;
    table_write := e2_valid & !bypass;
    if e2_valid then
      v := e2_pair.start;
      assert v = e2_pair.finish "pair joins halves of two vertices";
      assert v % SLOTS = e2_slot "pair sent to the wrong slot";
      assert !completed[v] "pair completed twice";
      completed[v] := true;
    end;
    if table_write then
      assert !done[e2_slot] "done flag already set";
      table[e2_slot] := e2_pair;
      done[e2_slot] := true;
    end;

    -- generator, the table write wins the port
    table_read := false;
    if gen_state = WAITING & l2_seq < VERTICES then
      if bypass then
        assert e2_pair.start = l2_seq "bypassed pair is not the awaited vertex";
        gen_state := CHUNKING;
      elsif done[gen_slot] & !table_write then
        table_read := true;
        gen_read := table[gen_slot];
        done[gen_slot] := false;
        gen_state := READING;
      end;
    elsif gen_state = READING then
      assert gen_read.start = l2_seq & gen_read.finish = l2_seq "stale level-2 table entry";
      undefine gen_read;
      gen_state := CHUNKING;
    elsif gen_state = CHUNKING & !stall then
      assert !done[gen_slot] & !head_valid[gen_slot] & !tail_valid[gen_slot] "slot freed with state left";
      l2_seq := l2_seq + 1;
      gen_state := WAITING;
    end;
    assert !(table_read & table_write) "two accesses to the level-2 table in one cycle";

    -- level 1 takes the next vertex
    if take_vertex then
      l1_seq := l1_seq + 1;
    end;

    -- pipeline registers
    e2_valid := next_e2_valid;
    if next_e2_valid then
      e2_slot := next_e2_slot;
      e2_pair := next_e2_pair;
    else
      undefine e2_slot;
      undefine e2_pair;
    end;
    if !e1_busy_next then
      e1_kind := NONE;
      undefine e1_vertex;
      e1_pairs := 0;
    end;

    -- a line enters E1
    if arrival < LINE_IDS then
      arrived[arrival] := true;
      e1_vertex := line_vertex(arrival);
      if shape[line_vertex(arrival)] = STRADDLED then
        if arrival % 2 = 0 then e1_kind := HEAD; else e1_kind := TAIL; end;
        e1_pairs := 0;
      else
        e1_kind := PAIRS;
        e1_pairs := line_pairs(arrival);
      end;
    end;
  end;
end;

-- END
rule "finished"
  l2_seq = VERTICES
==>
begin
end;

-- PROPERTIES
invariant "every pair completes exactly once"
  l2_seq < VERTICES | forall v: vertex_t do completed[v] end;

liveness "generator finishes"
  l2_seq = VERTICES;
