module rate_account;
  import ge_pkg::*;

  // CAUSES
  typedef enum int {
    C_END, C_ROOM, C_WRITTEN,
    C_ROB_QUEUE,
    C_COL_HEAD, C_COL_HOL, C_COL_PIPE,
    C_COL_FIFO_PAIR, C_COL_FIFO_HEAD, C_COL_FIFO_READ, C_COL_FIFO_LOOK,
    C_COL_FLIGHT,
    C_L2_TAKEN, C_L2_TAG, C_L2_RQ_FULL, C_L2_WAIT,
    C_GEN_ROB_FULL, C_GEN_WINDOW_FULL, C_GEN_LIST, C_GEN_TABLE, C_GEN_OTHER,
    C_ROW_PAIR, C_ROW_HOL, C_ROW_PIPE,
    C_ROW_FIFO_PAIR, C_ROW_FIFO_HEAD, C_ROW_FIFO_READ, C_ROW_FIFO_LOOK,
    C_ROW_FLIGHT, C_ROW_ISSUE, C_ROW_FORMED,
    C_VTX_FRONTIER, C_VTX_HOLD, C_VTX_SLOTS, C_VTX_INPUT,
    CAUSES
  } cause_t;

  string cause_name [CAUSES] = '{
    "command end in the beat", "output pipeline without room", "written, not read",
    "column word in its ROB bank write queue",
    "column beat read, head stage serving earlier records",
    "column beat read, held behind a row-pointer beat",
    "column beat read, in the read stage or queue",
    "column line in FIFO, reads held by a busy pair stage",
    "column line in FIFO, reads held by a busy head stage",
    "column line in FIFO, earlier beats being read",
    "column line in FIFO, lookup",
    "column line in flight",
    "column request in window, issue took another request",
    "column request in window, no tag",
    "column request in window, request FIFO full",
    "column request in window, other",
    "generator held, ROB full",
    "generator held, level-2 window full",
    "generator allocating an earlier list",
    "pair in the level-2 table, port or read pipeline",
    "generator, other",
    "row beat read, pair stage serving earlier pairs",
    "row beat read, held behind a column beat",
    "row beat read, in the read stage or queue",
    "row line in FIFO, reads held by a busy pair stage",
    "row line in FIFO, reads held by a busy head stage",
    "row line in FIFO, earlier beats being read",
    "row line in FIFO, lookup",
    "row-pointer line in flight",
    "row-pointer request not yet issued",
    "formed pair, a pair on either side missing",
    "vertex not yet in the frontier buffer",
    "vertex held by the level-1 hold",
    "vertex waiting for a free slot",
    "vertex waiting for the level-1 window input"
  };

  string latency_name [9] = '{
    "vertex taken to row-pointer issue", "row-pointer issue to line in FIFO", "row line in FIFO to pair sent",
    "pair sent to allocation", "allocation to column issue", "column issue to line in FIFO",
    "column line in FIFO to beat read", "beat read to ROB write", "ROB write to read-out"
  };

  // STATISTICS, CUMULATIVE
  typedef enum int {
    S_CYCLES, S_ELEMENTS, S_PAIR_BUSY, S_HEAD_BUSY, S_BOTH_BUSY, S_EITHER_BUSY, S_ROW_HOL, S_COL_HOL, S_NO_SPACE,
    S_READS, S_POPS, S_FIFO_LINES, S_TAGS, S_POOL, S_POOL_FULL, S_LEAD, S_HOLD, S_NO_VERTEX, S_L1_WINDOW,
    S_L2_WINDOW, S_L2_FULL, S_TABLE_WRITE, S_TABLE_READ, S_PAIRS, S_VERTICES, S_FETCH_FR, S_FETCH_L1,
    S_FETCH_L2, S_ATTACH, S_ISSUE_IDLE, S_NO_TAG, S_ROW_BEATS, S_COL_BEATS, S_FR_BEATS, S_HEAD_RECORDS,
    S_PAIR_RECORDS, S_MISALIGNED,
    S_L1_START, S_L1_END, S_L2_START, S_L2_END, S_L1_REQUESTS, S_L1_JOINS, S_L2_REQUESTS, S_L2_JOINS,
    S_LOAD_TWO, S_LANE_PAIRS, S_ROW_AGAIN_OPEN, S_ROW_AGAIN_CLOSED, S_COL_AGAIN_OPEN, S_COL_AGAIN_CLOSED,
    S_DERIVED, S_L1_ATTACH_NEW, S_L1_ATTACH_WIDEN, S_L2_ATTACH_NEW, S_L2_ATTACH_WIDEN, S_L1_PAIRS, S_L1_HEADS, S_L1_TAILS,
    S_X_BOTH, S_X_PAIR_HOLDS, S_X_PAIR_ONLY, S_X_HEAD_ONLY, S_X_IDLE_WAITING, S_X_IDLE_EMPTY,
    S_L_COUNT, S_L_ROW_ISSUE, S_L_ROW_MEMORY, S_L_ROW_EXTRACT, S_L_GENERATOR, S_L_WINDOW, S_L_MEMORY, S_L_FIFO,
    S_L_EXTRACT, S_L_ORDER,
    S_SHORT_BASE,
    STATS = S_SHORT_BASE + CAUSES
  } stat_t;

  typedef int unsigned tally_t [STATS];

  tally_t tally;
  tally_t tally_log [$];
  int     got_log [$];

  initial begin
    for (int s = 0; s < STATS; s++)
      tally[s] = 0;
  end

  // DESIGN SIGNALS
  wire         clk          = gather_engine_tb.core_clk;
  wire         pipe_rst     = gather_engine_tb.dut.pipe_rst;

  wire         issue0       = gather_engine_tb.dut.u_rob.issue0;
  wire         issue1       = gather_engine_tb.dut.u_rob.issue1;
  wire [9:0]   head         = gather_engine_tb.dut.u_rob.head;
  wire [10:0]  filled       = gather_engine_tb.dut.u_rob.filled;
  wire         slot0_last   = gather_engine_tb.dut.u_rob.slot0_last;
  wire         room         = gather_engine_tb.dut.u_rob.room;
  wire [1:0]   slot_keep    = gather_engine_tb.dut.u_rob.slot_keep;
  wire         alloc_fire   = gather_engine_tb.dut.u_rob.alloc_fire;
  wire         alloc_empty  = gather_engine_tb.dut.u_rob.alloc_empty;
  wire [3:0]   alloc_count  = gather_engine_tb.dut.u_rob.alloc_count;
  wire [9:0]   tail         = gather_engine_tb.dut.u_rob.tail;
  wire [3:0]   rw_valid     = gather_engine_tb.dut.u_rob.rw_valid;
  wire         nbr_valid    = gather_engine_tb.dut.nbr_valid;
  wire         nbr_ready    = gather_engine_tb.dut.nbr_ready;
  wire [1:0]   nbr_keep     = gather_engine_tb.dut.nbr_keep;
  wire         nbr_eoc      = gather_engine_tb.dut.nbr_eoc;

  wire         grant        = gather_engine_tb.dut.u_req_issue.grant;
  wire [5:0]   grant_tag    = gather_engine_tb.dut.u_req_issue.tag;
  wire         take_fr      = gather_engine_tb.dut.u_req_issue.take_fr;
  wire         fetch_l1     = gather_engine_tb.dut.u_req_issue.fetch_l1;
  wire         fetch_l2     = gather_engine_tb.dut.u_req_issue.fetch_l2;
  wire         attach_l1    = gather_engine_tb.dut.u_req_issue.attach_l1;
  wire         attach_l2    = gather_engine_tb.dut.u_req_issue.attach_l2;
  wire [5:0]   l1_tag_q     = gather_engine_tb.dut.u_req_issue.l1_tag_q;
  wire [5:0]   l2_tag_q     = gather_engine_tb.dut.u_req_issue.l2_tag_q;
  rec_t        l1_rec;
  rec_t        l2_rec;
  wire [1:0]   bank_ok      = gather_engine_tb.dut.u_req_issue.bank_ok;
  wire [33:0]  l1_line      = gather_engine_tb.dut.u_req_issue.l1_line;
  wire [33:0]  l2_line      = gather_engine_tb.dut.u_req_issue.l2_line;
  wire         l1_hit_q     = gather_engine_tb.dut.u_req_issue.l1_hit_q;
  wire         l1_extend    = gather_engine_tb.dut.u_req_issue.l1_extend;
  wire         l2_extend    = gather_engine_tb.dut.u_req_issue.l2_extend;
  wire         l2_hit_q     = gather_engine_tb.dut.u_req_issue.l2_hit_q;
  wire         rq_full      = gather_engine_tb.dut.u_req_issue.rq_full;
  wire [63:0]  tag_busy     = gather_engine_tb.dut.u_req_issue.tag_busy;
  wire         attach_ready = gather_engine_tb.dut.u_req_issue.attach_ready;
  wire [15:0]  pool_valid   = gather_engine_tb.dut.u_waiter_pool.valid_q;

  wire [5:0]   rl_avail     = gather_engine_tb.dut.u_rsp_fifo.rl_avail;
  wire [4:0]   rl_rptr      = gather_engine_tb.dut.u_rsp_fifo.rl_rptr;

  wire         rl_rd_en     = gather_engine_tb.dut.u_rsp_extract.rl_rd_en;
  wire         rl_pop       = gather_engine_tb.dut.u_rsp_extract.rl_pop;
  wire         read_beat    = gather_engine_tb.dut.u_rsp_extract.read_beat;
  wire [5:0]   cur_tag      = gather_engine_tb.dut.u_rsp_extract.cur_tag;
  wire         cur_looked   = gather_engine_tb.dut.u_rsp_extract.cur_looked;
  wire         space        = gather_engine_tb.dut.u_rsp_extract.space;
  // The head queue is q_*[0] and the row-pointer queue q_*[1], each kept in its own order.
  wire         head_next_valid = gather_engine_tb.dut.u_rsp_extract.q_next_valid[0];
  wire         row_next_valid  = gather_engine_tb.dut.u_rsp_extract.q_next_valid[1];
  wire         next_valid   = head_next_valid || row_next_valid;
  wire         depart_head  = gather_engine_tb.dut.u_rsp_extract.depart_head;
  wire         depart_pair  = gather_engine_tb.dut.u_rsp_extract.depart_pair;
  wire         head_valid   = gather_engine_tb.dut.u_rsp_extract.head_valid;
  wire         head_free    = gather_engine_tb.dut.u_rsp_extract.head_free;
  wire         head_step    = gather_engine_tb.dut.u_rsp_extract.head_step;
  wire         stage_valid  = gather_engine_tb.dut.u_rsp_extract.stage_valid;
  wire         pair_free    = gather_engine_tb.dut.u_rsp_extract.pair_free;
  wire         stage_step   = gather_engine_tb.dut.u_rsp_extract.stage_step;
  wire [1:0]   pair_out     = gather_engine_tb.dut.u_rsp_extract.pair_valid;   // lanes 0 and 1
  wire         pair_ready   = gather_engine_tb.dut.u_rsp_extract.pair_ready;
  wire [1:0]   next_level   = gather_engine_tb.dut.u_rsp_extract.head_next.level;

  wire         fv_valid     = gather_engine_tb.dut.u_addr_gen.fv_valid;
  wire         accept       = gather_engine_tb.dut.u_addr_gen.accept;
  wire [8:0]   l1_seq       = gather_engine_tb.dut.u_addr_gen.l1_seq;
  wire [8:0]   rd_seq       = gather_engine_tb.dut.u_addr_gen.rd_seq;
  wire [8:0]   slots_used   = gather_engine_tb.dut.u_addr_gen.slots_used;
  wire         slot_free    = gather_engine_tb.dut.u_addr_gen.slot_free;
  wire         l1_hold      = gather_engine_tb.dut.u_addr_gen.l1_hold;
  wire         l1_in_valid  = gather_engine_tb.dut.u_addr_gen.l1_in_valid;
  wire         l1_in_ready  = gather_engine_tb.dut.u_addr_gen.l1_in_ready;
  rec_t        l1_in_rec;
  wire         w_valid      = gather_engine_tb.dut.u_addr_gen.w0_valid;
  wire         w_normal     = gather_engine_tb.dut.u_addr_gen.w0_normal;
  wire         rd_done      = gather_engine_tb.dut.u_addr_gen.rd_done;
  wire         buffer_hit   = gather_engine_tb.dut.u_addr_gen.buffer_hit0;
  wire [1:0]   rd_adv       = gather_engine_tb.dut.u_addr_gen.rd_adv;
  wire         t_valid      = gather_engine_tb.dut.u_addr_gen.t_valid;
  wire         r_valid      = gather_engine_tb.dut.u_addr_gen.r_valid;
  wire         p_valid      = gather_engine_tb.dut.u_addr_gen.p_valid;
  wire         c_valid      = gather_engine_tb.dut.u_addr_gen.c_valid;
  wire         a_valid      = gather_engine_tb.dut.u_addr_gen.a_valid;
  wire         a_empty      = gather_engine_tb.dut.u_addr_gen.a_empty;
  wire         a_fire       = gather_engine_tb.dut.u_addr_gen.a_fire;
  wire [1:0]   a_ends       = gather_engine_tb.dut.u_addr_gen.a_ends;
  wire [3:0]   a_split      = gather_engine_tb.dut.u_addr_gen.a_split;
  wire         a_join       = gather_engine_tb.dut.u_addr_gen.a_join;
  wire         absorb       = gather_engine_tb.dut.u_addr_gen.absorb;
  wire         derive       = gather_engine_tb.dut.u_addr_gen.derive;
  wire [7:0]   s1_slot      = gather_engine_tb.dut.u_addr_gen.s1_slot;
  wire [7:0]   read_slot    = gather_engine_tb.dut.u_addr_gen.read_seq[7:0];
  wire         l2_in_valid  = gather_engine_tb.dut.u_addr_gen.l2_in_valid;
  wire         ag_alloc_ready = gather_engine_tb.dut.u_addr_gen.alloc_ready;
  wire         l2_in_ready  = gather_engine_tb.dut.u_addr_gen.l2_in_ready;
  wire         table_write  = gather_engine_tb.dut.u_addr_gen.table_write;
  wire         read_go      = gather_engine_tb.dut.u_addr_gen.read_go;

  // DESCRIPTOR TABLE ACCESSES
  wire         l1_start_en  = gather_engine_tb.dut.u_rsp_extract.u_table_start.enable;
  wire         l1_end_en    = gather_engine_tb.dut.u_rsp_extract.u_table_end.enable;
  wire         l2_start_en  = gather_engine_tb.dut.u_addr_gen.u_table_start.enable;
  wire         l2_end_en    = gather_engine_tb.dut.u_addr_gen.u_table_end.enable;

  wire [15:0]  l1_window    = gather_engine_tb.dut.u_window_l1.valid_q;
  wire [15:0]  l2_window    = gather_engine_tb.dut.u_window_l2.valid_q;

  assign l1_rec = gather_engine_tb.dut.u_req_issue.l1_rec;
  assign l2_rec = gather_engine_tb.dut.u_req_issue.l2_rec;
  assign l1_in_rec = gather_engine_tb.dut.u_addr_gen.l1_in_rec;

  // LINES FETCHED BEFORE
  bit          row_seen [bit [33:0]];
  bit          column_seen [bit [33:0]];

  // LINE STATE BY TAG
  // Each fetch gets a number, so a position or slot can tell its own line from a later one on the same tag.
  int unsigned fetch_count = 0;
  int unsigned tag_id [64];
  int unsigned arrived_id [64];
  int unsigned beat_id [64][2];
  int unsigned now = 0;
  int unsigned arrive_time [64];
  int unsigned beat_time [64][2];

  // POSITION AND SLOT STATE
  localparam int P_FREE = 0, P_WINDOW = 1, P_ISSUED = 2, P_QUEUED = 3;
  localparam int R_NONE = 0, R_WAIT = 1, R_ISSUED = 2;

  int          pos_state [1024];
  bit [5:0]    pos_tag [1024];
  int unsigned pos_id [1024];
  bit          pos_beat [1024];
  int unsigned pos_time [1024][9];     // accept, row issue, row arrival, pair, allocation, issue, arrival, read, write

  int          half_state [256][2];    // 0 the pair or head, 1 the tail
  bit [5:0]    half_tag [256][2];
  int unsigned half_id [256][2];
  bit          half_beat [256][2];
  int unsigned half_time [256][2];
  int unsigned slot_accept [256];
  int unsigned slot_pair [256];
  int unsigned slot_arrive [256];
  bit          slot_formed [256];

  initial begin
    for (int t = 0; t < 64; t++) begin
      tag_id[t] = 0;
      arrived_id[t] = 0;
      beat_id[t][0] = 0;
      beat_id[t][1] = 0;
      arrive_time[t] = 0;
      beat_time[t][0] = 0;
      beat_time[t][1] = 0;
    end
    for (int p = 0; p < 1024; p++)
      pos_state[p] = P_FREE;
    for (int s = 0; s < 256; s++) begin
      half_state[s][0] = R_NONE;
      half_state[s][1] = R_NONE;
    end
  end

  // Where a line stands for one of its beats: 0 in flight, 1 in the response FIFO, 2 read.
  function automatic int line_place(input bit [5:0] tag, input int unsigned id, input bit beat);
    if (tag_id[tag] != id || beat_id[tag][beat] == id)
      return 2;
    if (arrived_id[tag] == id)
      return 1;
    return 0;
  endfunction

  // CLASSIFICATION
  function automatic cause_t fifo_cause(input bit column);
    cause_t base;
    base = column ? C_COL_FIFO_PAIR : C_ROW_FIFO_PAIR;
    if (rl_rd_en)
      return cause_t'(base + 2);
    if (cur_looked && !space && row_next_valid && !pair_free)
      return base;
    if (cur_looked && !space)
      return cause_t'(base + 1);
    return cause_t'(base + 3);
  endfunction

  function automatic cause_t row_cause(input bit [7:0] slot);
    int place;
    int worst;
    if (slot_formed[slot])
      return C_ROW_FORMED;
    worst = 3;
    for (int h = 0; h < 2; h++) begin
      if (half_state[slot][h] == R_WAIT)
        return C_ROW_ISSUE;
      if (half_state[slot][h] == R_ISSUED) begin
        place = line_place(half_tag[slot][h], half_id[slot][h], half_beat[slot][h]);
        if (place < worst)
          worst = place;
      end
    end
    if (worst == 0)
      return C_ROW_FLIGHT;
    if (worst == 1)
      return fifo_cause(1'b0);
    if (stage_valid && !pair_free)
      return C_ROW_PAIR;
    if (head_next_valid && !head_free)
      return C_ROW_HOL;
    return C_ROW_PIPE;
  endfunction

  function automatic cause_t generator_cause();
    if (a_valid && !ag_alloc_ready)
      return C_GEN_ROB_FULL;
    if (a_valid && !a_empty && !l2_in_ready)
      return C_GEN_WINDOW_FULL;
    if (a_valid || c_valid || p_valid)
      return C_GEN_LIST;
    if (t_valid || r_valid || (w_normal && rd_done))
      return C_GEN_TABLE;
    if (!w_valid) begin
      if (!fv_valid)
        return C_VTX_FRONTIER;
      if (l1_hold)
        return C_VTX_HOLD;
      if (!slot_free)
        return C_VTX_SLOTS;
      return C_VTX_INPUT;
    end
    if (w_normal && !buffer_hit)
      return row_cause(rd_seq[7:0]);
    return C_GEN_OTHER;
  endfunction

  function automatic cause_t column_cause(input bit [9:0] p);
    int place;
    if (pos_state[p] == P_QUEUED)
      return C_ROB_QUEUE;
    if (pos_state[p] == P_WINDOW) begin
      if (grant || attach_l1 || attach_l2)
        return C_L2_TAKEN;
      if (bank_ok == 2'b00)
        return C_L2_TAG;
      if (rq_full)
        return C_L2_RQ_FULL;
      return C_L2_WAIT;
    end
    place = line_place(pos_tag[p], pos_id[p], pos_beat[p]);
    if (place == 0)
      return C_COL_FLIGHT;
    if (place == 1)
      return fifo_cause(1'b1);
    if (head_valid && !head_free)
      return C_COL_HEAD;
    if (row_next_valid && !pair_free)
      return C_COL_HOL;
    return C_COL_PIPE;
  endfunction

  // One cause per reader cycle, delayed by the three cycles from the reader to nbr_*.
  int     reader_got [3];
  cause_t reader_cause [3];

  initial begin
    for (int i = 0; i < 3; i++) begin
      reader_got[i] = 2;
      reader_cause[i] = C_END;
    end
  end

  always @(negedge clk) begin
    int     got;
    int     k;
    bit [9:0] p;
    cause_t cause;
    bit     short_cycle;
    int     out_got;

    if (pipe_rst !== 1'b0) begin
      got_log.delete();
      tally_log.delete();
    end else begin
      // reader
      got = (issue0 ? 32'(slot_keep[0]) : 0) + (issue1 ? 32'(slot_keep[1]) : 0);
      short_cycle = !(issue0 && issue1);
      cause = C_END;
      if (short_cycle) begin
        k = issue0 ? 1 : 0;
        p = head + 10'(k);
        if (!room)
          cause = C_ROOM;
        else if (issue0 && slot0_last)
          cause = C_END;
        else if (filled <= 11'(k))
          cause = generator_cause();
        else if (gather_engine_tb.dut.u_rob.written[p[2:0]][p[9:3]])
          cause = C_WRITTEN;
        else
          cause = column_cause(p);
      end

      // output, three cycles on
      out_got = (nbr_valid && nbr_ready) ? 32'(nbr_keep[0]) + 32'(nbr_keep[1]) : 0;
      tally[S_CYCLES]++;
      tally[S_ELEMENTS] += out_got;
      if (out_got != reader_got[2])
        tally[S_MISALIGNED]++;
      if (out_got < 2)
        tally[S_SHORT_BASE + reader_cause[2]]++;
      for (int i = 2; i > 0; i--) begin
        reader_got[i] = reader_got[i - 1];
        reader_cause[i] = reader_cause[i - 1];
      end
      reader_got[0] = got;
      reader_cause[0] = cause;

      // extraction and issue figures
      tally[S_PAIR_BUSY] += 32'(stage_valid);
      tally[S_HEAD_BUSY] += 32'(head_valid);
      tally[S_BOTH_BUSY] += 32'(stage_valid && head_valid);
      tally[S_EITHER_BUSY] += 32'(stage_valid || head_valid);
      tally[S_ROW_HOL] += 32'(row_next_valid && !pair_free && head_free);
      tally[S_COL_HOL] += 32'(head_next_valid && !head_free && pair_free);
      tally[S_NO_SPACE] += 32'(cur_looked && !space);
      tally[S_READS] += 32'(rl_rd_en);
      tally[S_POPS] += 32'(rl_pop);
      tally[S_FIFO_LINES] += 32'(rl_avail);
      tally[S_TAGS] += 32'($countones(tag_busy));
      tally[S_POOL] += 32'($countones(pool_valid));
      tally[S_POOL_FULL] += 32'(!attach_ready);
      tally[S_LEAD] += 32'(slots_used);
      tally[S_HOLD] += 32'(l1_hold);
      tally[S_NO_VERTEX] += 32'(!fv_valid);
      tally[S_L1_WINDOW] += 32'($countones(l1_window));
      tally[S_L2_WINDOW] += 32'($countones(l2_window));
      tally[S_L2_FULL] += 32'(!l2_in_ready);
      tally[S_TABLE_WRITE] += 32'(table_write);
      tally[S_TABLE_READ] += 32'(read_go);
      tally[S_PAIRS] += pair_ready ? 32'($countones(pair_out)) : 32'd0;
      tally[S_LANE_PAIRS] += 32'(pair_ready && pair_out[1]);
      tally[S_VERTICES] += a_fire ? 32'(a_ends) : 0;
      tally[S_L1_START] += 32'(l1_start_en);
      tally[S_L1_END] += 32'(l1_end_en);
      tally[S_L2_START] += 32'(l2_start_en);
      tally[S_L2_END] += 32'(l2_end_en);
      tally[S_L1_REQUESTS] += 32'(l1_in_valid && l1_in_ready);
      tally[S_L1_JOINS] += 32'(absorb);
      tally[S_L2_REQUESTS] += 32'(l2_in_valid && l2_in_ready);
      tally[S_L2_JOINS] += 32'(a_fire && a_join);
      tally[S_LOAD_TWO] += 32'(rd_adv == 2'd2);
      tally[S_DERIVED] += 32'(derive);
      tally[S_L1_ATTACH_NEW] += 32'(attach_l1 && !l1_extend);
      tally[S_L1_ATTACH_WIDEN] += 32'(attach_l1 && l1_extend);
      tally[S_L2_ATTACH_NEW] += 32'(attach_l2 && !l2_extend);
      tally[S_L2_ATTACH_WIDEN] += 32'(attach_l2 && l2_extend);
      tally[S_L1_PAIRS] += 32'(l1_in_valid && l1_in_ready && l1_in_rec.kind == KIND_PAIRS);
      tally[S_L1_HEADS] += 32'(l1_in_valid && l1_in_ready && l1_in_rec.kind == KIND_HEAD);
      tally[S_L1_TAILS] += 32'(l1_in_valid && l1_in_ready && l1_in_rec.kind == KIND_TAIL);
      if (fetch_l1) begin
        tally[S_ROW_AGAIN_OPEN] += 32'(l1_hit_q);
        tally[S_ROW_AGAIN_CLOSED] += 32'(!l1_hit_q && row_seen.exists(l1_line));
        row_seen[l1_line] = 1'b1;
      end
      if (fetch_l2) begin
        tally[S_COL_AGAIN_OPEN] += 32'(l2_hit_q);
        tally[S_COL_AGAIN_CLOSED] += 32'(!l2_hit_q && column_seen.exists(l2_line));
        column_seen[l2_line] = 1'b1;
      end
      tally[S_FETCH_FR] += 32'(take_fr);
      tally[S_FETCH_L1] += 32'(fetch_l1);
      tally[S_FETCH_L2] += 32'(fetch_l2);
      tally[S_ATTACH] += 32'(attach_l1 || attach_l2);
      tally[S_ISSUE_IDLE] += 32'(!grant && !attach_l1 && !attach_l2);
      tally[S_NO_TAG] += 32'(bank_ok == 2'b00);
      tally[S_ROW_BEATS] += 32'(depart_pair);
      tally[S_COL_BEATS] += 32'(depart_head && next_level == LVL_COLUMN);
      tally[S_FR_BEATS] += 32'(depart_head && next_level == LVL_FRONTIER);
      tally[S_HEAD_RECORDS] += 32'(head_step || depart_head);
      tally[S_PAIR_RECORDS] += 32'(stage_step || depart_pair);

      // extraction state
      if (stage_valid && head_valid)
        tally[S_X_BOTH]++;
      else if (stage_valid && row_next_valid)
        tally[S_X_PAIR_HOLDS]++;
      else if (stage_valid)
        tally[S_X_PAIR_ONLY]++;
      else if (head_valid)
        tally[S_X_HEAD_ONLY]++;
      else if (rl_avail != 6'd0 || next_valid)
        tally[S_X_IDLE_WAITING]++;
      else
        tally[S_X_IDLE_EMPTY]++;

      // latency of each element read, by stage
      for (int i = 0; i < 2; i++) begin
        if ((i == 0 ? issue0 : issue1) && slot_keep[i]) begin
          p = head + 10'(i);
          tally[S_L_COUNT]++;
          tally[S_L_ROW_ISSUE] += pos_time[p][1] - pos_time[p][0];
          tally[S_L_ROW_MEMORY] += pos_time[p][2] - pos_time[p][1];
          tally[S_L_ROW_EXTRACT] += pos_time[p][3] - pos_time[p][2];
          tally[S_L_GENERATOR] += pos_time[p][4] - pos_time[p][3];
          tally[S_L_WINDOW] += pos_time[p][5] - pos_time[p][4];
          tally[S_L_MEMORY] += pos_time[p][6] - pos_time[p][5];
          tally[S_L_FIFO] += pos_time[p][7] - pos_time[p][6];
          tally[S_L_EXTRACT] += pos_time[p][8] - pos_time[p][7];
          tally[S_L_ORDER] += now - pos_time[p][8];
        end
      end

      got_log.push_back(out_got);
      tally_log.push_back(tally);

      // state updates, in the order the design applies them
      if (alloc_fire) begin
        for (int i = 0; i < 16; i++) begin
          if (i < 32'(alloc_count)) begin
            bit [7:0] slot;
            p = tail + 10'(i);
            slot = gather_engine_tb.dut.u_addr_gen.l2_seq[7:0] + 8'(i >= 32'(a_split));
            pos_state[p] = alloc_empty ? P_QUEUED : P_WINDOW;
            pos_time[p][0] = slot_accept[slot];
            pos_time[p][1] = half_time[slot][0];
            if (half_state[slot][1] == R_ISSUED && half_time[slot][1] > half_time[slot][0])
              pos_time[p][1] = half_time[slot][1];
            pos_time[p][2] = slot_arrive[slot];
            pos_time[p][3] = slot_pair[slot];
            pos_time[p][4] = now;
          end
        end
      end

      if (grant) begin
        fetch_count++;
        tag_id[grant_tag] = fetch_count;
      end

      if (fetch_l2 || attach_l2) begin
        bit [5:0] tag;
        tag = fetch_l2 ? grant_tag : l2_tag_q;
        for (int j = 0; j < 8; j++) begin
          if (j <= 32'(l2_rec.last) - 32'(l2_rec.first)) begin
            p = l2_rec.index + 10'(j);
            pos_state[p] = P_ISSUED;
            pos_tag[p] = tag;
            pos_id[p] = tag_id[tag];
            pos_beat[p] = (32'(l2_rec.first) + j) >= 4;
            pos_time[p][5] = now;
          end
        end
      end

      if (fetch_l1 || attach_l1) begin
        bit [5:0] tag;
        bit [7:0] slot;
        tag = fetch_l1 ? grant_tag : l1_tag_q;
        if (l1_rec.kind == KIND_PAIRS) begin
          for (int j = 0; j < 7; j++) begin
            if (j < 32'(l1_rec.last) - 32'(l1_rec.first)) begin
              slot = l1_rec.index[7:0] + 8'(j);
              half_state[slot][0] = R_ISSUED;
              half_tag[slot][0] = tag;
              half_id[slot][0] = tag_id[tag];
              half_beat[slot][0] = (32'(l1_rec.first) + j + 1) >= 4;
              half_time[slot][0] = now;
            end
          end
        end else begin
          slot = l1_rec.index[7:0];
          k = (l1_rec.kind == KIND_HEAD) ? 0 : 1;
          half_state[slot][k] = R_ISSUED;
          half_tag[slot][k] = tag;
          half_id[slot][k] = tag_id[tag];
          half_beat[slot][k] = (l1_rec.kind == KIND_HEAD);
          half_time[slot][k] = now;
        end
      end

      if (accept) begin
        half_state[l1_seq[7:0]][0] = R_WAIT;
        half_state[l1_seq[7:0]][1] = R_NONE;
        slot_accept[l1_seq[7:0]] = now;
        slot_formed[l1_seq[7:0]] = 1'b0;
      end

      // A formed pair has no request of its own; it counts as issued when formed and as sent when read.
      if (derive) begin
        half_state[s1_slot][0] = R_NONE;
        half_time[s1_slot][0] = now;
        slot_formed[s1_slot] = 1'b1;
      end
      if (read_go && slot_formed[read_slot]) begin
        slot_pair[read_slot] = now;
        slot_arrive[read_slot] = now;
        slot_formed[read_slot] = 1'b0;
      end
      if (l1_in_valid && l1_in_ready && l1_in_rec.kind == KIND_HEAD)
        half_state[l1_in_rec.index[7:0]][1] = R_WAIT;

      for (int i = 0; i < 32; i++) begin
        if (i < 32'(rl_avail)) begin
          rsp_flags_t flags;
          flags = gather_engine_tb.dut.u_rsp_fifo.flags[5'(rl_rptr + 5'(i))];
          if (!flags.marker && arrived_id[flags.tag] != tag_id[flags.tag]) begin
            arrived_id[flags.tag] = tag_id[flags.tag];
            arrive_time[flags.tag] = now;
          end
        end
      end

      if (rl_rd_en) begin
        beat_id[cur_tag][read_beat] = tag_id[cur_tag];
        beat_time[cur_tag][read_beat] = now;
      end

      // A pair leaves with the later arrival of its halves' lines, whose tags cannot have been reused yet.
      for (int lane = 0; lane < 2; lane++) begin
        if (pair_out[lane] && pair_ready) begin
          bit [7:0] slot;
          slot = gather_engine_tb.dut.u_rsp_extract.pair_slot[lane];
          slot_pair[slot] = now;
          slot_arrive[slot] = arrive_time[half_tag[slot][0]];
          if (half_state[slot][1] == R_ISSUED && arrive_time[half_tag[slot][1]] > slot_arrive[slot])
            slot_arrive[slot] = arrive_time[half_tag[slot][1]];
        end
      end

      for (int i = 0; i < 4; i++) begin
        if (rw_valid[i]) begin
          p = gather_engine_tb.dut.u_rob.rw_pos[i];
          pos_state[p] = P_QUEUED;
          pos_time[p][6] = arrive_time[pos_tag[p]];
          pos_time[p][7] = beat_time[pos_tag[p]][pos_beat[p]];
          pos_time[p][8] = now;
        end
      end

      if (nbr_valid && nbr_ready && nbr_eoc)
        report();
      now++;
    end
  end

  // REPORT
  // The window is the bench's own: from the cycle in which 20% of the command's elements have been taken to the
  // cycle in which 80% have.
  task automatic report();
    longint total;
    longint seen;
    int     low;
    int     high;
    longint low_elements;
    tally_t a;
    tally_t b;
    int unsigned cycles;
    int unsigned elements;
    int unsigned short_cycles;
    int unsigned missing;
    real    vertices;

    total = 0;
    foreach (got_log[i])
      total += got_log[i];
    low = -1;
    high = -1;
    seen = 0;
    foreach (got_log[i]) begin
      seen += got_log[i];
      if (low < 0 && seen >= total / 5)
        low = i;
      if (high < 0 && seen >= (total * 4) / 5)
        high = i;
    end

    if (total >= 2000 && low >= 0 && high > low) begin
      a = tally_log[low];
      b = tally_log[high];
      cycles = b[S_CYCLES] - a[S_CYCLES];
      elements = b[S_ELEMENTS] - a[S_ELEMENTS];
      missing = 2 * cycles - elements;
      short_cycles = 0;
      for (int c = 0; c < CAUSES; c++)
        short_cycles += b[S_SHORT_BASE + c] - a[S_SHORT_BASE + c];
      vertices = real'(b[S_VERTICES] - a[S_VERTICES]);

      $display("ACCOUNT command of %0d elements: window of %0d cycles, %0d elements, %0.3f per cycle", total, cycles,
               elements, real'(elements) / real'(cycles));
      $display("ACCOUNT %0d cycles short of two elements, %0d elements missing, %0d cycles misaligned", short_cycles,
               missing, b[S_MISALIGNED] - a[S_MISALIGNED]);
      for (int c = 0; c < CAUSES; c++) begin
        int unsigned n;
        n = b[S_SHORT_BASE + c] - a[S_SHORT_BASE + c];
        if (n != 0)
          $display("ACCOUNT   %6d  %5.1f%%  %s", n, 100.0 * real'(n) / real'(cycles), cause_name[c]);
      end
      $display("ACCOUNT vertices %0d, %0.3f a cycle, %0.2f cycles a vertex", b[S_VERTICES] - a[S_VERTICES],
               vertices / real'(cycles), real'(cycles) / vertices);
      show("pair stage busy", a, b, S_PAIR_BUSY, cycles, vertices);
      show("head stage busy", a, b, S_HEAD_BUSY, cycles, vertices);
      show("both stages busy", a, b, S_BOTH_BUSY, cycles, vertices);
      show("either stage busy", a, b, S_EITHER_BUSY, cycles, vertices);
      show("row beat held, head free", a, b, S_ROW_HOL, cycles, vertices);
      show("head beat held, pair free", a, b, S_COL_HOL, cycles, vertices);
      show("read stalled for queue space", a, b, S_NO_SPACE, cycles, vertices);
      show("beats read", a, b, S_READS, cycles, vertices);
      show("lines popped", a, b, S_POPS, cycles, vertices);
      show("row beats to pair stage", a, b, S_ROW_BEATS, cycles, vertices);
      show("column beats to head", a, b, S_COL_BEATS, cycles, vertices);
      show("frontier beats to head", a, b, S_FR_BEATS, cycles, vertices);
      show("head records served", a, b, S_HEAD_RECORDS, cycles, vertices);
      show("pair records served", a, b, S_PAIR_RECORDS, cycles, vertices);
      show("pairs sent", a, b, S_PAIRS, cycles, vertices);
      show("pairs sent on lane 1", a, b, S_LANE_PAIRS, cycles, vertices);
      show("level-1 requests offered", a, b, S_L1_REQUESTS, cycles, vertices);
      show("level-1 joins", a, b, S_L1_JOINS, cycles, vertices);
      show("level-2 requests", a, b, S_L2_REQUESTS, cycles, vertices);
      show("level-2 joins", a, b, S_L2_JOINS, cycles, vertices);
      show("two lists loaded", a, b, S_LOAD_TWO, cycles, vertices);
      show("level-1 table start accesses", a, b, S_L1_START, cycles, vertices);
      show("level-1 table end accesses", a, b, S_L1_END, cycles, vertices);
      show("level-2 table start accesses", a, b, S_L2_START, cycles, vertices);
      show("level-2 table end accesses", a, b, S_L2_END, cycles, vertices);
      show("lines in response FIFO", a, b, S_FIFO_LINES, cycles, vertices);
      show("tags busy", a, b, S_TAGS, cycles, vertices);
      show("no tag offered", a, b, S_NO_TAG, cycles, vertices);
      show("waiters held", a, b, S_POOL, cycles, vertices);
      show("pool full", a, b, S_POOL_FULL, cycles, vertices);
      show("level-1 lead, slots", a, b, S_LEAD, cycles, vertices);
      show("level-1 hold", a, b, S_HOLD, cycles, vertices);
      show("no vertex offered", a, b, S_NO_VERTEX, cycles, vertices);
      show("level-1 window entries", a, b, S_L1_WINDOW, cycles, vertices);
      show("level-2 window entries", a, b, S_L2_WINDOW, cycles, vertices);
      show("level-2 window full", a, b, S_L2_FULL, cycles, vertices);
      show("table writes", a, b, S_TABLE_WRITE, cycles, vertices);
      show("table reads", a, b, S_TABLE_READ, cycles, vertices);
      show("frontier fetches", a, b, S_FETCH_FR, cycles, vertices);
      show("row-pointer fetches", a, b, S_FETCH_L1, cycles, vertices);
      show("column fetches", a, b, S_FETCH_L2, cycles, vertices);
      show("straddled pairs formed", a, b, S_DERIVED, cycles, vertices);
      show("level-1 pair requests", a, b, S_L1_PAIRS, cycles, vertices);
      show("level-1 head requests", a, b, S_L1_HEADS, cycles, vertices);
      show("level-1 tail requests", a, b, S_L1_TAILS, cycles, vertices);
      show("level-1 attaches, own waiter", a, b, S_L1_ATTACH_NEW, cycles, vertices);
      show("level-1 attaches, widened", a, b, S_L1_ATTACH_WIDEN, cycles, vertices);
      show("level-2 attaches, own waiter", a, b, S_L2_ATTACH_NEW, cycles, vertices);
      show("level-2 attaches, widened", a, b, S_L2_ATTACH_WIDEN, cycles, vertices);
      show("row fetched again, line open", a, b, S_ROW_AGAIN_OPEN, cycles, vertices);
      show("row fetched again, line closed", a, b, S_ROW_AGAIN_CLOSED, cycles, vertices);
      show("column fetched again, line open", a, b, S_COL_AGAIN_OPEN, cycles, vertices);
      show("column fetched again, line closed", a, b, S_COL_AGAIN_CLOSED, cycles, vertices);
      show("attaches and widenings", a, b, S_ATTACH, cycles, vertices);
      show("issue idle", a, b, S_ISSUE_IDLE, cycles, vertices);
      show("extraction, both stages", a, b, S_X_BOTH, cycles, vertices);
      show("extraction, pair stage holds queue", a, b, S_X_PAIR_HOLDS, cycles, vertices);
      show("extraction, pair stage alone", a, b, S_X_PAIR_ONLY, cycles, vertices);
      show("extraction, head stage alone", a, b, S_X_HEAD_ONLY, cycles, vertices);
      show("extraction idle, lines waiting", a, b, S_X_IDLE_WAITING, cycles, vertices);
      show("extraction idle, FIFO empty", a, b, S_X_IDLE_EMPTY, cycles, vertices);
      begin
        real n;
        n = real'(b[S_L_COUNT] - a[S_L_COUNT]);
        $display("ACCOUNT latency of %0.0f elements read, mean cycles by stage:", n);
        for (int s = S_L_ROW_ISSUE; s <= S_L_ORDER; s++)
          $display("ACCOUNT   %-40s %7.1f", latency_name[s - S_L_ROW_ISSUE], real'(b[s] - a[s]) / n);
      end
    end
    got_log.delete();
    tally_log.delete();
  endtask

  task automatic show(input string name, input tally_t a, input tally_t b, input stat_t s, input int unsigned cycles,
                      input real vertices);
    int unsigned n;
    n = b[s] - a[s];
    $display("ACCOUNT   %-30s %8d  %7.3f a cycle  %6.2f a vertex", name, n, real'(n) / real'(cycles),
             real'(n) / vertices);
  endtask

endmodule

bind gather_engine_tb rate_account u_rate_account ();
