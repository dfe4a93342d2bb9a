// Response line reader that hands useful words to the frontier buffer, the reorder buffer and pair completion.
module rsp_extract
  import ge_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic [5:0]       rl_avail,
  input  logic [4:0]       rl_rptr,
  input  rsp_flags_t       rl_flags_0,
  input  rsp_flags_t       rl_flags_1,
  output logic             rl_pop,
  output logic             rl_rd_en,
  output logic [5:0]       rl_rd_addr,
  input  logic [255:0]     rl_rd_data,

  output logic             trk_rd_en,
  output logic [TAG_W-1:0] trk_rd_tag,
  input  rec_t             trk_rd_rec,

  input  logic [63:0]      tag_busy,
  output logic             tag_free_valid,
  output logic [TAG_W-1:0] tag_free_tag,

  output logic [3:0]       fb_wr_en,
  output logic [FB_W-1:0]  fb_wr_idx [4],
  output logic [63:0]      fb_wr_data [4],

  output logic [3:0]       rw_valid,
  output logic [ROB_W-1:0] rw_pos [4],
  output logic [63:0]      rw_data [4],
  input  logic             rw_ready,

  output logic             pair_valid,
  input  logic             pair_ready,
  output logic [7:0]       pair_slot,
  output logic [63:0]      pair_start,
  output logic [63:0]      pair_end,

  output logic             await_marker,
  output logic             err_unknown_tag,
  output logic             err_framing
);

  // LOOKUP STATE
  // cur is the line at the read pointer and next the one after it. A record read for either is on the tracker
  // output for one cycle (fresh) and is held in flops after that.
  logic             cur_looked;
  logic             cur_fresh;
  logic             cur_second;          // beat 0 already read
  logic             cur_marker;
  logic             cur_framing;
  logic             cur_unknown;
  logic [TAG_W-1:0] cur_tag;
  rec_t             cur_rec_q;

  logic             next_looked;
  logic             next_fresh;
  logic             next_marker;
  logic             next_framing;
  logic             next_unknown;
  logic [TAG_W-1:0] next_tag;
  rec_t             next_rec_q;

  // BEAT QUEUE
  typedef struct packed {
    rec_t       rec;
    logic       beat;
  } beat_t;

  logic         read_valid_q;            // beat data arrives from the register file this cycle
  beat_t        read_beat_q;
  logic [1:0]   queue_valid;
  beat_t        queue_beat [2];
  logic [255:0] queue_data [2];

  // PAIR STATE
  logic [1:0]   pairs_done;
  logic [63:0]  word3_q;                 // word 3 of the last level-1 beat 0
  logic         pend_valid;              // half table read in flight
  logic         pend_head;               // own half is the start
  logic [7:0]   pend_slot;
  logic [63:0]  pend_word;
  logic [255:0] head_flags;
  logic [255:0] tail_flags;
  logic [63:0]  table_start_data;
  logic [63:0]  table_end_data;

  // LOOKUP
  logic       look_cur;
  logic       look_next;
  rsp_flags_t look_flags;
  logic       look_unknown;
  logic       free_now;

  assign look_cur = !cur_looked && rl_avail != 6'd0;
  assign look_next = cur_looked && !next_looked && rl_avail >= 6'd2;
  assign look_flags = look_cur ? rl_flags_0 : rl_flags_1;

  // A duplicate tag right behind the line that frees it must not free it again.
  assign look_unknown = !tag_busy[look_flags.tag] || (free_now && look_flags.tag == cur_tag);

  // The tracker is read for marker and framing lines too, which is harmless and keeps the enable shallow.
  assign trk_rd_en = look_cur | look_next;
  assign trk_rd_tag = look_flags.tag;

  // LINE STEP
  rec_t  cur_rec;
  logic  cur_special;
  logic  beat0_useful;
  logic  beat1_useful;
  logic  read_beat;
  logic  line_done;
  logic  dequeue;
  logic  space;
  logic  work;

  assign cur_rec = cur_fresh ? trk_rd_rec : cur_rec_q;
  assign cur_special = cur_marker | cur_framing | cur_unknown;
  assign beat0_useful = !cur_rec.first[2];
  assign beat1_useful = cur_rec.last[2];
  assign read_beat = cur_second | !beat0_useful;
  assign line_done = cur_special | read_beat | !beat1_useful;

  // Two queue entries, so a read goes out only if its beat will find room after this cycle's dequeue.
  assign space = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(read_valid_q) <= 2'(dequeue) + 2'd1;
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
      cur_rec_q <= '0;
      next_looked <= 1'b0;
      next_fresh <= 1'b0;
      next_marker <= 1'b0;
      next_framing <= 1'b0;
      next_unknown <= 1'b0;
      next_tag <= '0;
      next_rec_q <= '0;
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
        cur_rec_q <= next_fresh ? trk_rd_rec : next_rec_q;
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
        cur_rec_q <= trk_rd_rec;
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
        next_rec_q <= trk_rd_rec;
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

  // BEAT QUEUE
  logic  read_into_0;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      read_beat_q <= '0;
    end else begin
      read_valid_q <= rl_rd_en;
      if (rl_rd_en) begin
        read_beat_q.rec <= cur_rec;
        read_beat_q.beat <= read_beat;
      end
    end
  end

  assign read_into_0 = !queue_valid[0] || (dequeue && !queue_valid[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      queue_beat[0] <= '0;
      queue_beat[1] <= '0;
      queue_data[0] <= '0;
      queue_data[1] <= '0;
    end else begin
      if (read_into_0) begin
        queue_valid[0] <= read_valid_q;
        queue_beat[0] <= read_beat_q;
        queue_data[0] <= rl_rd_data;
      end else if (dequeue) begin
        queue_valid[0] <= 1'b1;
        queue_beat[0] <= queue_beat[1];
        queue_data[0] <= queue_data[1];
      end
      if (!read_into_0 && (dequeue || !queue_valid[1])) begin
        queue_valid[1] <= read_valid_q;
        queue_beat[1] <= read_beat_q;
        queue_data[1] <= rl_rd_data;
      end
    end
  end

  // HEAD BEAT
  rec_t        head_rec;
  logic        head_beat;
  logic [63:0] head_word [4];
  logic [3:0]  in_range;
  logic        head_level0;
  logic        head_level1;
  logic        head_level2;
  logic        head_pairs;
  logic        head_half;

  assign head_rec = queue_beat[0].rec;
  assign head_beat = queue_beat[0].beat;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0] word;
      word = {head_beat, 2'(k)};
      head_word[k] = queue_data[0][64 * k +: 64];
      in_range[k] = word >= head_rec.first && word <= head_rec.last;
    end
  end

  assign head_level0 = queue_valid[0] && head_rec.level == LVL_FRONTIER;
  assign head_level1 = queue_valid[0] && head_rec.level == LVL_ROW;
  assign head_level2 = queue_valid[0] && head_rec.level == LVL_COLUMN;
  assign head_pairs = head_level1 && head_rec.kind == KIND_PAIRS;
  assign head_half = head_level1 && head_rec.kind != KIND_PAIRS;

  // FRONTIER AND COLUMN WORDS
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

  // PAIRS WITHIN A LINE
  // A pair belongs to the beat of its upper word, so the pair across the beats uses word 3 held from beat 0.
  logic [3:0] upper_low;
  logic [3:0] upper_high;
  logic [2:0] pair_count;
  logic [2:0] upper;
  logic [2:0] lower;
  logic       pair_room;
  logic       emit;
  logic       pairs_last;

  always_comb begin
    upper_low = head_beat ? 4'd4 : 4'd0;
    if ({1'b0, head_rec.first} + 4'd1 > upper_low)
      upper_low = {1'b0, head_rec.first} + 4'd1;
    upper_high = head_beat ? 4'd7 : 4'd3;
    if ({1'b0, head_rec.last} < upper_high)
      upper_high = {1'b0, head_rec.last};
    pair_count = (upper_high >= upper_low) ? 3'(upper_high - upper_low + 4'd1) : 3'd0;
  end

  assign upper = upper_low[2:0] + 3'(pairs_done);
  assign lower = upper - 3'd1;
  assign pair_room = !pend_valid && (!pair_valid || pair_ready);
  assign emit = head_pairs && pair_count > 3'(pairs_done) && pair_room;
  assign pairs_last = pair_count <= 3'(pairs_done) + 3'd1;

  // HALF TABLE
  // Flags change in the cycle of the table access, so a head and tail of one slot in back-to-back beats meet.
  logic [7:0]  half_slot;
  logic        half_is_head;
  logic [63:0] half_word;
  logic        other_present;
  logic        half_complete;
  logic        half_store;

  assign half_slot = head_rec.index[7:0];
  assign half_is_head = head_rec.kind == KIND_HEAD;
  assign half_word = half_is_head ? head_word[3] : head_word[0];
  assign other_present = half_is_head ? tail_flags[half_slot] : head_flags[half_slot];
  assign half_complete = head_half && other_present && pair_room;
  assign half_store = head_half && !other_present && pair_room;

  sram_256x64 u_table_start (
    .clk        (clk),
    .enable     ((half_store && half_is_head) || (half_complete && !half_is_head)),
    .write      (half_store && half_is_head),
    .address    (half_slot),
    .write_data (half_word),
    .read_data  (table_start_data)
  );

  sram_256x64 u_table_end (
    .clk        (clk),
    .enable     ((half_store && !half_is_head) || (half_complete && half_is_head)),
    .write      (half_store && !half_is_head),
    .address    (half_slot),
    .write_data (half_word),
    .read_data  (table_end_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      head_flags <= '0;
      tail_flags <= '0;
    end else begin
      if (half_store && half_is_head)
        head_flags[half_slot] <= 1'b1;
      if (half_store && !half_is_head)
        tail_flags[half_slot] <= 1'b1;
      if (half_complete && half_is_head)
        tail_flags[half_slot] <= 1'b0;
      if (half_complete && !half_is_head)
        head_flags[half_slot] <= 1'b0;
    end
  end

  // DEQUEUE
  // The queue room check above uses this term too, so it stays free of the half-flag lookup.
  always_comb begin
    dequeue = 1'b0;
    if (queue_valid[0]) begin
      if (head_level2)
        dequeue = rw_ready;
      else if (head_pairs)
        dequeue = pair_count <= 3'(pairs_done) || (pairs_last && pair_room);
      else if (head_half)
        dequeue = pair_room;
      else
        dequeue = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pairs_done <= '0;
      word3_q <= '0;
    end else begin
      if (dequeue)
        pairs_done <= '0;
      else if (emit)
        pairs_done <= pairs_done + 2'd1;
      if (head_level1 && !head_beat)
        word3_q <= head_word[3];
    end
  end

  // PAIR OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
      pend_head <= 1'b0;
      pend_slot <= '0;
      pend_word <= '0;
      pair_valid <= 1'b0;
      pair_slot <= '0;
      pair_start <= '0;
      pair_end <= '0;
    end else begin
      pend_valid <= half_complete;
      if (half_complete) begin
        pend_head <= half_is_head;
        pend_slot <= half_slot;
        pend_word <= half_word;
      end
      if (pend_valid) begin
        pair_valid <= 1'b1;
        pair_slot <= pend_slot;
        pair_start <= pend_head ? pend_word : table_start_data;
        pair_end <= pend_head ? table_end_data : pend_word;
      end else if (emit) begin
        pair_valid <= 1'b1;
        pair_slot <= head_rec.index[7:0] + 8'(lower - head_rec.first);
        pair_start <= (upper == 3'd4) ? word3_q : head_word[lower[1:0]];
        pair_end <= head_word[upper[1:0]];
      end else if (pair_ready) begin
        pair_valid <= 1'b0;
      end
    end
  end

endmodule
