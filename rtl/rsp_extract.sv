// Response line reader that hands useful words to the frontier buffer, the reorder buffer and pair completion.
module rsp_extract
  import ge_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic [5:0]         rl_avail,
  input  logic [4:0]         rl_rptr,
  input  rsp_flags_t         rl_flags_0,
  input  rsp_flags_t         rl_flags_1,
  output logic               rl_pop,
  output logic               rl_rd_en,
  output logic [5:0]         rl_rd_addr,
  input  logic [255:0]       rl_rd_data,

  output logic               trk_rd_en,
  output logic [TAG_W-1:0]   trk_rd_tag,
  input  rec_t               trk_rd_rec,

  input  logic [WAITERS-1:0] claim_mask,
  input  logic               claim_beat0,
  input  logic               claim_beat1,
  input  logic [WAITERS-1:0] wait_beat0,
  input  logic [WAITERS-1:0] wait_beat1,
  output logic [WAITERS-1:0] head_pick,
  input  wait_t              head_wait,
  output logic [WAITERS-1:0] pair_pick,
  input  wait_t              pair_wait,
  output logic [WAITERS-1:0] wait_release,

  input  logic [63:0]        tag_busy,
  output logic               tag_free_valid,
  output logic [TAG_W-1:0]   tag_free_tag,

  output logic [3:0]         fb_wr_en,
  output logic [FB_W-1:0]    fb_wr_idx [4],
  output logic [63:0]        fb_wr_data [4],

  output logic [3:0]         rw_valid,
  output logic [ROB_W-1:0]   rw_pos [4],
  output logic [63:0]        rw_data [4],
  input  logic               rw_ready,

  output logic [1:0]         pair_valid,      // lane 1 only with lane 0
  input  logic               pair_ready,
  output logic [7:0]         pair_slot [2],
  output logic [63:0]        pair_start [2],
  output logic [63:0]        pair_end [2],

  output logic               await_marker,
  output logic               err_unknown_tag,
  output logic               err_framing
);

  // Lowest set bit, formed without a carry chain.
  function automatic logic [WAITERS-1:0] lowest(input logic [WAITERS-1:0] vector);
    logic [WAITERS-1:0] below;
    for (int e = 0; e < WAITERS; e++)
      below[e] = |(vector & ((WAITERS'(1) << e) - WAITERS'(1)));
    return vector & ~below;
  endfunction

  function automatic wait_t wait_of(input rec_t rec);
    return '{kind: rec.kind, index: rec.index, first: rec.first, last: rec.last};
  endfunction

  // Upper word of the first pair of a record whose upper word lies in the beat, and the count of such pairs.
  function automatic logic [5:0] pair_span(input wait_t rec, input logic beat);
    logic [3:0] upper_low;
    logic [3:0] upper_high;
    logic [2:0] count;
    upper_low = beat ? 4'd4 : 4'd0;
    if ({1'b0, rec.first} + 4'd1 > upper_low)
      upper_low = {1'b0, rec.first} + 4'd1;
    upper_high = beat ? 4'd7 : 4'd3;
    if ({1'b0, rec.last} < upper_high)
      upper_high = {1'b0, rec.last};
    count = (upper_high >= upper_low) ? 3'(upper_high - upper_low + 4'd1) : 3'd0;
    return {upper_low[2:0], count};
  endfunction

  // LOOKUP STATE
  // cur is the line at the read pointer and next the one after it. A record, with the waiters claimed by its
  // lookup, is on the tracker and pool outputs for one cycle (fresh) and is held in flops after that.
  typedef struct packed {
    rec_t               rec;
    logic [WAITERS-1:0] claims;
    logic               beat0;           // a claimed waiter has words in beat 0
    logic               beat1;
  } line_t;

  logic             cur_looked;
  logic             cur_fresh;
  logic             cur_second;          // beat 0 already read
  logic             cur_marker;
  logic             cur_framing;
  logic             cur_unknown;
  logic [TAG_W-1:0] cur_tag;
  line_t            cur_line_q;

  logic             next_looked;
  logic             next_fresh;
  logic             next_marker;
  logic             next_framing;
  logic             next_unknown;
  logic [TAG_W-1:0] next_tag;
  line_t            next_line_q;

  line_t            look_line;

  assign look_line = '{rec: trk_rd_rec, claims: claim_mask, beat0: claim_beat0, beat1: claim_beat1};

  // BEAT STAGES
  typedef struct packed {
    logic [1:0]         level;
    logic               beat;
    logic               own;             // the line's own record has words in this beat
    wait_t              rec;             // the line's own record
    logic [WAITERS-1:0] waiters;         // claimed waiters with words in this beat
    logic [WAITERS-1:0] first;           // lowest of them
  } beat_t;

  localparam int HEAD_Q = 0;             // frontier and column beats, for the head stage
  localparam int ROW_Q = 1;              // row-pointer beats, for the pair stage

  logic         read_valid_q;            // beat data arrives from the register file this cycle
  beat_t        read_beat_q;
  logic [1:0]   q_in;                    // the beat in the read stage belongs to queue s
  logic [1:0]   q_free;                  // the stage of queue s takes a beat this cycle if one is there
  logic [1:0]   q_queued;                // queue s holds a beat
  logic [1:0]   q_next_valid;
  beat_t        q_next_beat [2];
  logic [255:0] q_next_data [2];
  logic [1:0]   q_depart;
  logic [1:0]   q_space;                 // a read for queue s finds room after this cycle's departure

  // LOOKUP
  logic       look_cur;
  logic       look_next;
  rsp_flags_t look_flags;
  logic       look_unknown;
  logic       free_now;

  assign look_cur = !cur_looked && rl_avail != 6'd0;
  assign look_next = cur_looked && !next_looked && rl_avail >= 6'd2;
  // The select comes from a flop alone, to keep the tag off the FIFO's count on its way to the pool's claims.
  assign look_flags = cur_looked ? rl_flags_1 : rl_flags_0;

  // A duplicate tag right behind the line that frees it must not free it again.
  assign look_unknown = !tag_busy[look_flags.tag] || (free_now && look_flags.tag == cur_tag);

  // The tracker is read for marker and framing lines too, which is harmless and keeps the enable shallow.
  assign trk_rd_en = look_cur | look_next;
  assign trk_rd_tag = look_flags.tag;

  // LINE STEP
  line_t cur;
  logic  cur_special;
  logic  beat0_useful;
  logic  beat1_useful;
  logic  read_beat;
  logic  line_done;
  logic  cur_row;
  logic  space;
  logic  work;

  assign cur = cur_fresh ? look_line : cur_line_q;
  assign cur_special = cur_marker | cur_framing | cur_unknown;
  assign beat0_useful = !cur.rec.first[2] || cur.beat0;
  assign beat1_useful = cur.rec.last[2] || cur.beat1;
  assign read_beat = cur_second | !beat0_useful;
  assign line_done = cur_special | read_beat | !beat1_useful;

  // Each stage has two queue entries, so a read goes out only if its beat will find room in its own stage's
  // queue after this cycle's departure from that queue.
  assign cur_row = cur.rec.level == LVL_ROW;
  assign space = cur_row ? q_space[ROW_Q] : q_space[HEAD_Q];
  assign work = cur_looked && (cur_special || space);

  assign rl_rd_en = work && !cur_special;
  assign rl_rd_addr = {rl_rptr, read_beat};
  assign rl_pop = work && line_done;
  assign free_now = rl_pop && !cur_marker && !cur_unknown;
  assign tag_free_valid = free_now;
  assign tag_free_tag = cur_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_looked <= 1'b0;
      cur_fresh <= 1'b0;
      cur_second <= 1'b0;
      cur_marker <= 1'b0;
      cur_framing <= 1'b0;
      cur_unknown <= 1'b0;
      cur_tag <= '0;
      cur_line_q <= '0;
      next_looked <= 1'b0;
      next_fresh <= 1'b0;
      next_marker <= 1'b0;
      next_framing <= 1'b0;
      next_unknown <= 1'b0;
      next_tag <= '0;
      next_line_q <= '0;
    end else if (rl_pop) begin
      cur_second <= 1'b0;
      next_looked <= 1'b0;
      next_fresh <= 1'b0;
      if (look_next) begin
        cur_looked <= 1'b1;
        cur_fresh <= 1'b1;
        cur_marker <= look_flags.marker;
        cur_framing <= look_flags.framing_err;
        cur_unknown <= look_unknown;
        cur_tag <= look_flags.tag;
      end else begin
        cur_looked <= next_looked;
        cur_fresh <= 1'b0;
        cur_marker <= next_marker;
        cur_framing <= next_framing;
        cur_unknown <= next_unknown || (free_now && next_tag == cur_tag);
        cur_tag <= next_tag;
        cur_line_q <= next_fresh ? look_line : next_line_q;
      end
    end else begin
      if (work)
        cur_second <= 1'b1;
      if (look_cur) begin
        cur_looked <= 1'b1;
        cur_fresh <= 1'b1;
        cur_marker <= look_flags.marker;
        cur_framing <= look_flags.framing_err;
        cur_unknown <= look_unknown;
        cur_tag <= look_flags.tag;
      end else if (cur_fresh) begin
        cur_fresh <= 1'b0;
        cur_line_q <= look_line;
      end
      if (look_next) begin
        next_looked <= 1'b1;
        next_fresh <= 1'b1;
        next_marker <= look_flags.marker;
        next_framing <= look_flags.framing_err;
        next_unknown <= look_unknown;
        next_tag <= look_flags.tag;
      end else if (next_fresh) begin
        next_fresh <= 1'b0;
        next_line_q <= look_line;
      end
    end
  end

  // MARKER AND ERRORS
  always_ff @(posedge clk) begin
    if (rst) begin
      await_marker <= 1'b1;
      err_unknown_tag <= 1'b0;
      err_framing <= 1'b0;
    end else begin
      if (rl_pop && cur_marker)
        await_marker <= 1'b0;
      err_unknown_tag <= rl_pop && !cur_marker && !cur_framing && cur_unknown;
      err_framing <= rl_pop && !cur_marker && cur_framing;
    end
  end

  // READ STAGE
  // Both beats' waiters are formed ahead of read_beat, which waits on the tracker.
  logic [WAITERS-1:0] beat0_waiters;
  logic [WAITERS-1:0] beat1_waiters;

  assign beat0_waiters = cur.claims & wait_beat0;
  assign beat1_waiters = cur.claims & wait_beat1;

  // The waiters of a beat are fixed here, before any waiter of the line is served and its entry freed.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      read_beat_q <= '0;
    end else begin
      read_valid_q <= rl_rd_en;
      if (rl_rd_en) begin
        read_beat_q.level <= cur.rec.level;
        read_beat_q.beat <= read_beat;
        read_beat_q.own <= read_beat ? cur.rec.last[2] : !cur.rec.first[2];
        read_beat_q.rec <= wait_of(cur.rec);
        read_beat_q.waiters <= read_beat ? beat1_waiters : beat0_waiters;
        read_beat_q.first <= read_beat ? lowest(beat1_waiters) : lowest(beat0_waiters);
      end
    end
  end

  // DEPARTURE
  // Beats keep arrival order within each stage only. A row-pointer beat (level 1) queues for the pair stage, a
  // frontier or column beat (levels 0 and 2) for the head stage, and each stage takes the oldest beat of its own
  // queue, or the beat in the read stage when its queue is empty. A beat waiting for one stage does not stop the
  // beats of the other, and the two beats of a row-pointer line still reach the pair stage one after the other.
  logic         head_free;
  logic         pair_free;
  logic         direct;                  // the pair stage takes its beat straight from the read stage
  logic         depart_head;
  logic         depart_pair;
  beat_t        head_next;
  beat_t        row_next;

  assign q_in[HEAD_Q] = read_valid_q && read_beat_q.level != LVL_ROW;
  assign q_in[ROW_Q] = read_valid_q && read_beat_q.level == LVL_ROW;
  assign q_free[HEAD_Q] = head_free;
  assign q_free[ROW_Q] = pair_free;
  assign depart_head = q_depart[HEAD_Q];
  assign depart_pair = q_depart[ROW_Q];
  assign head_next = q_next_beat[HEAD_Q];
  assign row_next = q_next_beat[ROW_Q];

  // BEAT QUEUES
  for (genvar s = 0; s < 2; s++) begin : g_queue
    logic [1:0]   valid;
    beat_t        beat [2];
    logic [255:0] data [2];

    assign q_queued[s] = valid[0];
    assign q_next_valid[s] = valid[0] || q_in[s];
    assign q_next_beat[s] = valid[0] ? beat[0] : read_beat_q;
    assign q_next_data[s] = valid[0] ? data[0] : rl_rd_data;
    assign q_depart[s] = q_next_valid[s] && q_free[s];
    assign q_space[s] = 2'(valid[0]) + 2'(valid[1]) + 2'(q_in[s]) <= 2'(q_depart[s]) + 2'd1;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= '0;
        beat[0] <= '0;
        beat[1] <= '0;
        data[0] <= '0;
        data[1] <= '0;
      end else if (valid[0] && q_depart[s]) begin
        valid[0] <= valid[1] || q_in[s];
        valid[1] <= valid[1] && q_in[s];
        beat[0] <= valid[1] ? beat[1] : read_beat_q;
        data[0] <= valid[1] ? data[1] : rl_rd_data;
        beat[1] <= read_beat_q;
        data[1] <= rl_rd_data;
      end else if (!valid[0]) begin
        valid[0] <= q_in[s] && !q_depart[s];
        beat[0] <= read_beat_q;
        data[0] <= rl_rd_data;
      end else if (!valid[1]) begin
        valid[1] <= q_in[s];
        beat[1] <= read_beat_q;
        data[1] <= rl_rd_data;
      end
    end
  end

  assign direct = depart_pair && !q_queued[ROW_Q];

  // HEAD STAGE
  // The head serves the line's own record and then each waiter with words in the beat, one record per cycle.
  logic               head_valid;
  logic [1:0]         head_level;
  logic               head_beat;
  logic [255:0]       head_data;
  wait_t              head_rec;
  logic [WAITERS-1:0] head_rest;         // waiters still to serve in this beat
  logic [WAITERS-1:0] head_first;        // lowest of them
  logic [WAITERS-1:0] head_entry;        // pool entry of head_rec, none for the line's own record
  logic               head_done;
  logic               head_more;
  logic               head_step;

  assign head_done = head_level != LVL_COLUMN || rw_ready;
  assign head_more = head_rest != '0;
  assign head_free = !head_valid || (head_done && !head_more);
  assign head_step = head_valid && head_done && head_more;
  // The pool is read for the head's next waiter whenever it has one, so the pick does not wait for head_done.
  assign head_pick = (head_valid && head_more) ? head_first : head_next.first;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_level <= '0;
      head_beat <= 1'b0;
      head_data <= '0;
      head_rec <= '0;
      head_rest <= '0;
      head_first <= '0;
      head_entry <= '0;
    end else if (head_step) begin
      head_rec <= head_wait;
      head_entry <= head_pick;
      head_rest <= head_rest & ~head_pick;
      head_first <= lowest(head_rest & ~head_pick);
    end else if (depart_head) begin
      head_valid <= 1'b1;
      head_level <= head_next.level;
      head_beat <= head_next.beat;
      head_data <= q_next_data[HEAD_Q];
      if (head_next.own) begin
        head_rec <= head_next.rec;
        head_entry <= '0;
        head_rest <= head_next.waiters;
        head_first <= head_next.first;
      end else begin
        head_rec <= head_wait;
        head_entry <= head_pick;
        head_rest <= head_next.waiters & ~head_pick;
        head_first <= lowest(head_next.waiters & ~head_pick);
      end
    end else if (head_done) begin
      head_valid <= 1'b0;
    end
  end

  // HEAD WORDS
  logic [63:0] head_word [4];
  logic [3:0]  in_range;
  logic        head_level0;
  logic        head_level2;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0] word;
      word = {head_beat, 2'(k)};
      head_word[k] = head_data[64 * k +: 64];
      in_range[k] = word >= head_rec.first && word <= head_rec.last;
    end
  end

  assign head_level0 = head_valid && head_level == LVL_FRONTIER;
  assign head_level2 = head_valid && head_level == LVL_COLUMN;

  // FRONTIER AND COLUMN WORDS
  // Each record writes only its own consecutive words, so the writes of one cycle go to four different banks.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0] offset;
      offset = {head_beat, 2'(k)} - head_rec.first;
      fb_wr_en[k] = head_level0 && in_range[k];
      fb_wr_idx[k] = head_rec.index[FB_W-1:0] + FB_W'(offset);
      fb_wr_data[k] = head_word[k];
      rw_valid[k] = head_level2 && in_range[k] && rw_ready;
      rw_pos[k] = head_rec.index + ROB_W'(offset);
      rw_data[k] = head_word[k];
    end
  end

  // PAIR STAGE
  // Level-1 beats are served here while the head goes on with other beats. A pair belongs to the beat of its
  // upper word, so the pair across the beats uses word 3 held from beat 0.
  logic               stage_valid;
  logic               stage_beat;
  logic [255:0]       stage_data;
  logic [WAITERS-1:0] stage_rest;        // waiters still to serve in this beat
  logic [WAITERS-1:0] stage_first;       // lowest of them
  logic [WAITERS-1:0] stage_entry;       // pool entry of the record served, none for the line's own record
  logic [2:0]         stage_upper;       // upper word of the next pair
  logic [2:0]         stage_left;        // pairs of the record left in this beat
  logic               stage_is_half;     // the record is a straddled half, of slot stage_index
  logic [7:0]         stage_index;
  logic [2:0]         stage_first_word;
  logic               stage_ahead;       // the other half is on the table output
  logic [63:0]        word3_q;

  logic [63:0]        stage_word [4];
  logic               pend_valid;        // half table read in flight
  logic               pend_head;         // own half is the start
  logic [7:0]         pend_slot;
  logic [63:0]        pend_word;
  logic               pair_room;
  logic               stage_half;
  logic               stage_done;
  logic               stage_more;
  logic               stage_step;
  logic               emit;              // the pair at stage_upper leaves
  logic               emit_two;          // and the pair after it
  logic [2:0]         lower;
  logic [2:0]         upper_next;

  typedef struct packed {
    logic [5:0] span;
    logic       half;
    logic [7:0] index;
    logic [2:0] first;
  } load_t;

  function automatic load_t load_of(input wait_t rec, input logic beat);
    return '{span: pair_span(rec, beat), half: rec.kind != KIND_PAIRS, index: rec.index[7:0], first: rec.first};
  endfunction

  logic               wait_beat;
  load_t              load_wait;
  load_t              load_own;
  load_t              load;

  always_comb begin
    for (int k = 0; k < 4; k++)
      stage_word[k] = stage_data[64 * k +: 64];
  end

  assign pair_room = !pend_valid && (!pair_valid[0] || pair_ready);
  assign stage_half = stage_valid && stage_is_half;
  assign emit = stage_valid && stage_left != 3'd0 && pair_room;
  assign emit_two = emit && stage_left[2:1] != 2'd0;
  assign lower = stage_upper - 3'd1;
  assign upper_next = stage_upper + 3'd1;

  // The departure check uses these terms too, so they stay free of the half-flag lookup.
  assign stage_done = stage_half ? pair_room : (stage_left == 3'd0 || (stage_left <= 3'd2 && pair_room));
  assign stage_more = stage_rest != '0;
  assign pair_free = !stage_valid || (stage_done && !stage_more);
  assign stage_step = stage_valid && stage_done && stage_more;

  // The pool is read for the stage's next waiter whenever it has one, so the pick does not wait for stage_done,
  // and the waiter's and the beat's own record are both prepared before the step chooses.
  assign pair_pick = (stage_valid && stage_more) ? stage_first : row_next.first;
  assign wait_beat = (stage_valid && stage_more) ? stage_beat : row_next.beat;
  assign load_wait = load_of(pair_wait, wait_beat);
  assign load_own = load_of(row_next.rec, row_next.beat);
  assign load = (stage_step || !row_next.own) ? load_wait : load_own;

  // HALF TABLE
  // Flags change in the cycle of the table access, so a head and tail of one slot in back-to-back beats meet.
  logic [7:0]  half_slot;
  logic        half_is_head;
  logic [63:0] half_word;
  logic        other_present;
  logic        forward;
  logic        half_join;
  logic        half_store;
  logic        join_now;                 // the other half is on the table output or in the store register
  logic        join_read;
  logic [63:0] other_word;
  logic [63:0] table_start_data;
  logic [63:0] table_end_data;
  logic [255:0] head_flags;
  logic [255:0] tail_flags;
  logic        store_valid_q;
  logic        store_head_q;
  logic [7:0]  store_slot_q;
  logic [63:0] store_word_q;

  assign half_slot = stage_index;
  assign half_is_head = stage_beat;
  assign half_word = half_is_head ? stage_word[3] : stage_word[0];
  assign other_present = half_is_head ? tail_flags[half_slot] : head_flags[half_slot];
  assign forward = store_valid_q && store_slot_q == half_slot && store_head_q != half_is_head;
  assign half_join = stage_half && other_present && pair_room;
  assign half_store = stage_half && !other_present && pair_room;
  assign join_now = half_join && (stage_ahead || forward);
  assign join_read = half_join && !stage_ahead && !forward;
  assign other_word = forward ? store_word_q : (half_is_head ? table_end_data : table_start_data);

  // READ-AHEAD
  // A half in the read stage whose other half is stored reads it now, so the word is on the table output when
  // the beat enters the pair stage. The pair stage's own access to a table goes first, and a word read ahead but
  // not yet used keeps both tables until it is used.
  logic [7:0] ahead_slot;
  logic       ahead_is_head;
  logic       ahead_want;
  logic       ahead_hold;
  logic       stage_start_access;
  logic       stage_end_access;
  logic       ahead_start;
  logic       ahead_end;

  assign ahead_slot = read_beat_q.rec.index[7:0];
  assign ahead_is_head = read_beat_q.beat;
  assign ahead_want = read_valid_q && read_beat_q.level == LVL_ROW && read_beat_q.own
                      && read_beat_q.rec.kind != KIND_PAIRS
                      && (ahead_is_head ? tail_flags[ahead_slot] : head_flags[ahead_slot]);
  assign ahead_hold = stage_valid && stage_ahead && !pair_room;
  assign stage_start_access = (half_store && half_is_head) || (join_read && !half_is_head);
  assign stage_end_access = (half_store && !half_is_head) || (join_read && half_is_head);
  assign ahead_start = ahead_want && !ahead_is_head && !stage_start_access && !ahead_hold;
  assign ahead_end = ahead_want && ahead_is_head && !stage_end_access && !ahead_hold;

  sram_256x64 u_table_start (
    .clk        (clk),
    .enable     (stage_start_access || ahead_start),
    .write      (half_store && half_is_head),
    .address    (stage_start_access ? half_slot : ahead_slot),
    .write_data (half_word),
    .read_data  (table_start_data)
  );

  sram_256x64 u_table_end (
    .clk        (clk),
    .enable     (stage_end_access || ahead_end),
    .write      (half_store && !half_is_head),
    .address    (stage_end_access ? half_slot : ahead_slot),
    .write_data (half_word),
    .read_data  (table_end_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      head_flags <= '0;
      tail_flags <= '0;
      store_valid_q <= 1'b0;
      store_head_q <= 1'b0;
      store_slot_q <= '0;
      store_word_q <= '0;
    end else begin
      if (half_store && half_is_head)
        head_flags[half_slot] <= 1'b1;
      if (half_store && !half_is_head)
        tail_flags[half_slot] <= 1'b1;
      if (half_join && half_is_head)
        tail_flags[half_slot] <= 1'b0;
      if (half_join && !half_is_head)
        head_flags[half_slot] <= 1'b0;
      store_valid_q <= half_store;
      if (half_store) begin
        store_head_q <= half_is_head;
        store_slot_q <= half_slot;
        store_word_q <= half_word;
      end
    end
  end

  // PAIR STAGE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_beat <= 1'b0;
      stage_data <= '0;
      stage_rest <= '0;
      stage_first <= '0;
      stage_entry <= '0;
      stage_upper <= '0;
      stage_left <= '0;
      stage_is_half <= 1'b0;
      stage_index <= '0;
      stage_first_word <= '0;
      stage_ahead <= 1'b0;
      word3_q <= '0;
    end else begin
      if (stage_step || depart_pair) begin
        {stage_upper, stage_left} <= load.span;
        stage_is_half <= load.half;
        stage_index <= load.index;
        stage_first_word <= load.first;
      end
      if (stage_step) begin
        stage_entry <= pair_pick;
        stage_rest <= stage_rest & ~pair_pick;
        stage_first <= lowest(stage_rest & ~pair_pick);
        stage_ahead <= 1'b0;
      end else if (depart_pair) begin
        stage_valid <= 1'b1;
        stage_beat <= row_next.beat;
        stage_data <= q_next_data[ROW_Q];
        stage_entry <= row_next.own ? '0 : pair_pick;
        stage_rest <= row_next.own ? row_next.waiters : row_next.waiters & ~pair_pick;
        stage_first <= row_next.own ? row_next.first : lowest(row_next.waiters & ~pair_pick);
        stage_ahead <= direct && (ahead_start || ahead_end);
      end else begin
        if (stage_done)
          stage_valid <= 1'b0;
        if (emit) begin
          stage_upper <= stage_upper + 3'd2;
          stage_left <= emit_two ? stage_left - 3'd2 : 3'd0;
        end
      end
      if (stage_valid && !stage_beat)
        word3_q <= stage_word[3];
    end
  end

  // WAITER RELEASE
  // A waiter is freed once it is served in the last beat it has words in, and a dropped line frees all it claimed.
  always_comb begin
    wait_release = '0;
    if (rl_pop && cur_special)
      wait_release = wait_release | cur.claims;
    if (head_valid && head_done)
      wait_release = wait_release | (head_entry & (head_beat ? '1 : ~wait_beat1));
    if (stage_valid && stage_done)
      wait_release = wait_release | (stage_entry & (stage_beat ? '1 : ~wait_beat1));
  end

  // PAIR OUTPUT
  // Lane 0 takes a joined half or the record's next pair, and lane 1 the pair after it. The lanes are taken
  // together, so a low pair_ready holds both.
  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
      pend_head <= 1'b0;
      pend_slot <= '0;
      pend_word <= '0;
      pair_valid <= '0;
      pair_slot <= '{default: '0};
      pair_start <= '{default: '0};
      pair_end <= '{default: '0};
    end else begin
      pend_valid <= join_read;
      if (join_read) begin
        pend_head <= half_is_head;
        pend_slot <= half_slot;
        pend_word <= half_word;
      end
      if (pend_valid) begin
        pair_valid <= 2'b01;
        pair_slot[0] <= pend_slot;
        pair_start[0] <= pend_head ? pend_word : table_start_data;
        pair_end[0] <= pend_head ? table_end_data : pend_word;
      end else if (join_now) begin
        pair_valid <= 2'b01;
        pair_slot[0] <= half_slot;
        pair_start[0] <= half_is_head ? half_word : other_word;
        pair_end[0] <= half_is_head ? other_word : half_word;
      end else if (emit) begin
        pair_valid <= {emit_two, 1'b1};
        pair_slot[0] <= stage_index + 8'(lower - stage_first_word);
        pair_start[0] <= (stage_upper == 3'd4) ? word3_q : stage_word[lower[1:0]];
        pair_end[0] <= stage_word[stage_upper[1:0]];
        pair_slot[1] <= stage_index + 8'(stage_upper - stage_first_word);
        pair_start[1] <= stage_word[stage_upper[1:0]];
        pair_end[1] <= stage_word[upper_next[1:0]];
      end else if (pair_ready) begin
        pair_valid <= '0;
      end
    end
  end

endmodule
