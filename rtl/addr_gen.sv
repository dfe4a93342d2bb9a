// Row-pointer and column-index request generation with slot and ROB allocation.
module addr_gen
  import ge_pkg::*;
(
  input  logic                clk,
  input  logic                pipe_rst,

  // VERTEX STREAM
  input  logic                fv_valid,
  output logic                fv_ready,
  input  logic [WA-1:0]       fv_id,
  input  logic                fv_bad,
  input  logic                fv_token,
  input  logic [CQ_W-1:0]     fv_cmd,
  input  logic                fv_last,
  input  logic [3:0][WA-1:0]  cq_rpbase,
  input  logic [3:0][WA-1:0]  cq_cbase,

  // LEVEL-1 WINDOW INPUT
  output logic                l1_in_valid,
  input  logic                l1_in_ready,
  output logic [LA-1:0]       l1_in_line,
  output rec_t                l1_in_rec,

  // ROW-POINTER PAIRS
  input  logic                pair_valid,
  output logic                pair_ready,
  input  logic [SLOT_W-1:0]   pair_slot,
  input  logic [63:0]         pair_start,
  input  logic [63:0]         pair_end,

  // LEVEL-2 WINDOW INPUT
  output logic                l2_in_valid,
  input  logic                l2_in_ready,
  output logic [LA-1:0]       l2_in_line,
  output rec_t                l2_in_rec,

  // ROB ALLOCATION
  output logic                alloc_valid,
  input  logic                alloc_ready,
  output logic [3:0]          alloc_count,
  output logic                alloc_empty,
  output logic                alloc_eov,
  output logic                alloc_eoc,
  input  logic [ROB_W-1:0]    alloc_pos,

  // COUNTERS AND ERRORS
  output logic                cnt_vertex,
  output logic                err_pair_order,
  output logic                err_addr_wrap,
  output logic                err_vertex_range
);

  localparam logic [1:0] SLOT_NORMAL = 2'd0;
  localparam logic [1:0] SLOT_EMPTY = 2'd1;
  localparam logic [1:0] SLOT_TOKEN = 2'd2;

  localparam int SLOTS = 1 << SLOT_W;
  localparam int NEAR = 8;
  localparam int PAIR_BOUND = 8;

  // SLOT SEQUENCES
  logic [SLOT_W:0]  l1_seq;      // next slot to hand out
  logic [SLOT_W:0]  l2_seq;      // oldest slot still in use
  logic [SLOT_W:0]  rd_seq;      // next slot for level-2 generation
  logic [SLOT_W:0]  slots_used;
  logic             slot_free;

  assign slots_used = l1_seq - l2_seq;
  assign slot_free = !slots_used[SLOT_W];

  // PER-SLOT FLAGS
  logic [SLOTS-1:0][1:0]       slot_kind;
  logic [SLOTS-1:0][CQ_W-1:0]  slot_cmd;
  logic [SLOTS-1:0]            slot_last;
  logic [SLOTS-1:0]            slot_done;

  // LEVEL-1 ACCEPT
  logic             s1_valid;
  logic [WA-1:0]    s1_word;
  logic [SLOT_W-1:0] s1_slot;
  logic             tail_valid;
  logic [LA-1:0]    tail_line;
  logic [SLOT_W-1:0] tail_slot;
  logic             l1_free;
  logic             l1_hold;
  logic             s1_take;
  logic             accept;
  logic [WA:0]      pair_word;
  logic             l1_wrap;

  assign l1_free = !l1_in_valid || l1_in_ready;
  assign s1_take = s1_valid && l1_free && !tail_valid;
  assign fv_ready = slot_free && !l1_hold && (!s1_valid || s1_take);
  assign accept = fv_valid && fv_ready;
  assign pair_word = {1'b0, cq_rpbase[fv_cmd]} + {1'b0, fv_id};

  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      l1_seq <= '0;
      s1_valid <= 1'b0;
      s1_word <= '0;
      s1_slot <= '0;
      slot_kind <= '0;
      slot_cmd <= '0;
      slot_last <= '0;
    end else begin
      if (accept) begin
        slot_kind[l1_seq[SLOT_W-1:0]] <= fv_token ? SLOT_TOKEN : (fv_bad ? SLOT_EMPTY : SLOT_NORMAL);
        slot_cmd[l1_seq[SLOT_W-1:0]] <= fv_cmd;
        slot_last[l1_seq[SLOT_W-1:0]] <= fv_last;
        l1_seq <= l1_seq + 1'b1;
      end

      if (accept && !fv_token && !fv_bad) begin
        s1_valid <= 1'b1;
        s1_word <= pair_word[WA-1:0];
        s1_slot <= l1_seq[SLOT_W-1:0];
      end else if (s1_take) begin
        s1_valid <= 1'b0;
      end
    end
  end

  // LEVEL-1 REQUEST REGISTER
  logic [2:0] s1_first;

  assign s1_first = s1_word[2:0];
  assign l1_wrap = s1_take && (s1_first == 3'd7) && (&s1_word[WA-1:3]);

  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      l1_in_valid <= 1'b0;
      l1_in_line <= '0;
      l1_in_rec <= '0;
      tail_valid <= 1'b0;
      tail_line <= '0;
      tail_slot <= '0;
    end else begin
      if (tail_valid && l1_free) begin
        l1_in_valid <= 1'b1;
        l1_in_line <= tail_line;
        l1_in_rec <= '{level: LVL_ROW, kind: KIND_TAIL, index: {2'b00, tail_slot}, first: 3'd0, last: 3'd0, spare: '0};
        tail_valid <= 1'b0;
      end else if (s1_take) begin
        l1_in_valid <= 1'b1;
        l1_in_line <= s1_word[WA-1:3];
        if (s1_first == 3'd7) begin
          l1_in_rec <= '{level: LVL_ROW, kind: KIND_HEAD, index: {2'b00, s1_slot}, first: 3'd7, last: 3'd7, spare: '0};
          tail_valid <= 1'b1;
          tail_line <= s1_word[WA-1:3] + 1'b1;
          tail_slot <= s1_slot;
        end else begin
          l1_in_rec <= '{level: LVL_ROW, kind: KIND_PAIRS, index: {2'b00, s1_slot}, first: s1_first, last: s1_first + 3'd1, spare: '0};
        end
      end else if (l1_in_ready) begin
        l1_in_valid <= 1'b0;
      end
    end
  end

  // READER SLOT INFO
  logic             w_valid;
  logic [1:0]       w_kind;
  logic             w_last;
  logic [WA-1:0]    w_cbase;
  logic [SLOT_W:0]  rd_next;
  logic             rd_adv;

  assign rd_next = rd_seq + 1'b1;

  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      rd_seq <= '0;
      w_valid <= 1'b0;
      w_kind <= '0;
      w_last <= 1'b0;
      w_cbase <= '0;
    end else if (rd_adv) begin
      rd_seq <= rd_next;
      w_valid <= (rd_next != l1_seq);
      w_kind <= slot_kind[rd_next[SLOT_W-1:0]];
      w_last <= slot_last[rd_next[SLOT_W-1:0]];
      w_cbase <= cq_cbase[slot_cmd[rd_next[SLOT_W-1:0]]];
    end else if (!w_valid) begin
      w_valid <= (rd_seq != l1_seq);
      w_kind <= slot_kind[rd_seq[SLOT_W-1:0]];
      w_last <= slot_last[rd_seq[SLOT_W-1:0]];
      w_cbase <= cq_cbase[slot_cmd[rd_seq[SLOT_W-1:0]]];
    end
  end

  // PAIR BUFFER
  // Pairs for the eight slots from rd_seq on are kept in flops at slot mod 8, and only pairs further ahead
  // take the table port.
  logic [NEAR-1:0]        buffer_valid;
  logic [NEAR-1:0][63:0]  buffer_start;
  logic [NEAR-1:0][63:0]  buffer_end;
  logic [SLOT_W-1:0]      pair_ahead;
  logic                   pair_near;
  logic                   table_write;
  logic [2:0]             rd_entry;

  assign pair_ahead = pair_slot - rd_seq[SLOT_W-1:0];
  assign pair_near = (pair_ahead < SLOT_W'(NEAR));
  assign table_write = pair_valid && !pair_near;
  assign rd_entry = rd_seq[2:0];

  // READER DECISIONS
  logic             t_valid;
  logic             t_last;
  logic [WA-1:0]    t_cbase;
  logic             r_valid;
  logic             r_last;
  logic             p_valid;
  logic             w_normal;
  logic             rd_done;
  logic [1:0]       in_flight;
  logic             read_go;
  logic             buffer_go;
  logic             bypass;
  logic             empty_go;
  logic             r_go;
  logic             rec_valid;
  logic             list_room;

  assign w_normal = w_valid && (w_kind == SLOT_NORMAL);
  assign rd_done = slot_done[rd_seq[SLOT_W-1:0]];
  assign in_flight = {1'b0, t_valid} + {1'b0, r_valid} + {1'b0, p_valid};

  // A read waits for a cycle in which no pair is written to the table.
  assign read_go = w_normal && rd_done && !table_write && (in_flight <= 2'd1);
  assign buffer_go = w_normal && buffer_valid[rd_entry] && !t_valid && (!r_valid || r_go);
  assign bypass = w_normal && !rd_done && !t_valid && !r_valid && list_room && pair_valid && (pair_slot == rd_seq[SLOT_W-1:0]);
  assign empty_go = w_valid && !w_normal && !t_valid && !r_valid && list_room;
  assign r_go = r_valid && list_room;
  assign rec_valid = r_go || bypass || empty_go;
  assign rd_adv = read_go || buffer_go || bypass || empty_go;
  assign pair_ready = 1'b1;

  // PAIR BUFFER UPDATE
  // A bypassed pair also writes its entry's data but leaves it invalid, which keeps the bypass decision off
  // the enables of the data flops.
  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      buffer_valid <= '0;
      buffer_start <= '0;
      buffer_end <= '0;
    end else begin
      if (pair_valid && pair_near) begin
        buffer_start[pair_slot[2:0]] <= pair_start;
        buffer_end[pair_slot[2:0]] <= pair_end;
      end
      if (pair_valid && pair_near && !bypass) begin
        buffer_valid[pair_slot[2:0]] <= 1'b1;
      end
      if (buffer_go) begin
        buffer_valid[rd_entry] <= 1'b0;
      end
    end
  end

  // WAITING PAIRS
  // Level 1 takes no vertex while PAIR_BOUND pairs wait in the buffer or the table and the pair for rd_seq is one
  // of them. The lead over rd_seq then stays close to the vertices in flight, so that arriving pairs fall within
  // the buffer. Pairs waiting behind a late pair do not hold level 1, because that would only starve the
  // generator a round trip later.
  logic [SLOT_W:0]  pairs_waiting;
  logic [SLOT_W:0]  waiting_next;
  logic             pair_kept;
  logic             pair_taken;
  logic             rd_waiting;

  assign pair_kept = pair_valid && !bypass;
  assign pair_taken = read_go || buffer_go;
  assign waiting_next = pairs_waiting + {{SLOT_W{1'b0}}, pair_kept} - {{SLOT_W{1'b0}}, pair_taken};
  assign rd_waiting = buffer_valid[rd_entry] || rd_done;

  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      pairs_waiting <= '0;
      l1_hold <= 1'b0;
    end else begin
      pairs_waiting <= waiting_next;
      l1_hold <= (waiting_next >= (SLOT_W + 1)'(PAIR_BOUND)) && rd_waiting;
    end
  end

  // LEVEL-2 DESCRIPTOR TABLE
  logic [SLOT_W-1:0] table_address;
  logic [63:0]       table_start;
  logic [63:0]       table_end;

  assign table_address = table_write ? pair_slot : rd_seq[SLOT_W-1:0];

  sram_256x64 u_table_start (
    .clk        (clk),
    .enable     (table_write || read_go),
    .write      (table_write),
    .address    (table_address),
    .write_data (pair_start),
    .read_data  (table_start)
  );

  sram_256x64 u_table_end (
    .clk        (clk),
    .enable     (table_write || read_go),
    .write      (table_write),
    .address    (table_address),
    .write_data (pair_end),
    .read_data  (table_end)
  );

  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      slot_done <= '0;
    end else begin
      if (table_write) begin
        slot_done[pair_slot] <= 1'b1;
      end
      if (read_go) begin
        slot_done[rd_seq[SLOT_W-1:0]] <= 1'b0;
      end
    end
  end

  // TABLE READ PIPELINE
  // The read register takes its list's degree and column word already formed, so that the list
  // start needs no carry chain after the source select.
  logic [63:0]      load_start;
  logic [63:0]      load_end;
  logic [WA-1:0]    load_cbase;
  logic [WA:0]      r_col_sum;
  logic [64:0]      r_degree;
  logic             r_none;
  logic             r_high;

  assign load_start = t_valid ? table_start : buffer_start[rd_entry];
  assign load_end = t_valid ? table_end : buffer_end[rd_entry];
  assign load_cbase = t_valid ? t_cbase : w_cbase;

  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      t_valid <= 1'b0;
      t_last <= 1'b0;
      t_cbase <= '0;
      r_valid <= 1'b0;
      r_last <= 1'b0;
      r_col_sum <= '0;
      r_degree <= '0;
      r_none <= 1'b0;
      r_high <= 1'b0;
    end else begin
      t_valid <= read_go;
      if (read_go) begin
        t_last <= w_last;
        t_cbase <= w_cbase;
      end

      if (t_valid || buffer_go) begin
        r_valid <= 1'b1;
        r_last <= t_valid ? t_last : w_last;
        r_col_sum <= {1'b0, load_cbase} + {1'b0, load_start[WA-1:0]};
        r_degree <= {1'b0, load_end} - {1'b0, load_start};
        r_none <= load_end == load_start;
        r_high <= |load_start[63:WA];
      end else if (r_go) begin
        r_valid <= 1'b0;
      end
    end
  end

  // COLUMN ADDRESS AND DEGREE
  logic             src_last;
  logic [WA:0]      pair_col_sum;
  logic [64:0]      pair_degree;
  logic [WA:0]      col_sum;
  logic [64:0]      degree;
  logic             src_none;
  logic             src_high;
  logic             rec_token;
  logic             rec_empty;
  logic             rec_order;
  logic             rec_wrap;

  assign src_last = r_valid ? r_last : w_last;

  assign pair_col_sum = {1'b0, w_cbase} + {1'b0, pair_start[WA-1:0]};
  assign pair_degree = {1'b0, pair_end} - {1'b0, pair_start};
  assign col_sum = r_valid ? r_col_sum : pair_col_sum;
  assign degree = r_valid ? r_degree : pair_degree;
  assign src_none = r_valid ? r_none : (pair_end == pair_start);
  assign src_high = r_valid ? r_high : (|pair_start[63:WA]);

  assign rec_token = empty_go && (w_kind == SLOT_TOKEN);
  assign rec_order = !empty_go && degree[64];
  assign rec_empty = empty_go || degree[64] || src_none;
  assign rec_wrap = !rec_empty && (col_sum[WA] || src_high);

  // PENDING AND CURRENT LISTS
  logic             c_valid;
  logic             c_token;
  logic             c_empty;
  logic             c_order;
  logic             c_wrap;
  logic             c_last;
  logic             c_first;
  logic [LA-1:0]    c_line;
  logic [2:0]       c_word;
  logic [63:0]      c_rem;

  logic             p_token;
  logic             p_empty;
  logic             p_order;
  logic             p_wrap;
  logic             p_last;
  logic [LA-1:0]    p_line;
  logic [2:0]       p_word;
  logic [63:0]      p_rem;

  // LINE SPLIT
  logic             hi_zero;
  logic             hi_one;
  logic [3:0]       room;
  logic [3:0]       sum_low;
  logic             list_end;
  logic [3:0]       chunk_words;
  logic [60:0]      rem_hi_next;
  logic [2:0]       rem_lo_next;

  assign hi_zero = (c_rem[63:3] == 61'd0);
  assign hi_one = (c_rem[63:3] == 61'd1);
  assign room = 4'd8 - {1'b0, c_word};
  assign sum_low = {1'b0, c_rem[2:0]} + {1'b0, c_word};
  assign list_end = c_empty || (hi_zero ? ({1'b0, c_rem[2:0]} <= room) : (hi_one && !sum_low[3] && (sum_low[2:0] == 3'd0)));

  always_comb begin
    if (c_empty) begin
      chunk_words = 4'd1;
    end else if (hi_zero && ({1'b0, c_rem[2:0]} <= room)) begin
      chunk_words = {1'b0, c_rem[2:0]};
    end else begin
      chunk_words = room;
    end
  end

  // A chunk takes at most one line from the upper part of the count, because only the first line of a list starts past word 0.
  assign rem_hi_next = sum_low[3] ? c_rem[63:3] : c_rem[63:3] - 61'd1;
  assign rem_lo_next = sum_low[2:0];

  // ALLOCATION REGISTER
  logic             a_valid;
  logic             a_empty;
  logic             a_slot_end;
  logic [3:0]       a_count;
  logic             a_eov;
  logic             a_eoc;
  logic [LA-1:0]    a_line;
  logic [2:0]       a_first;
  logic [2:0]       a_last;
  logic             a_fire;
  logic             chunk_go;
  logic             c_free;

  assign a_fire = a_valid && alloc_ready && (a_empty || l2_in_ready);
  assign chunk_go = c_valid && (!a_valid || a_fire);

  // A list may follow into the current list register in the cycle its predecessor sends its last chunk.
  assign c_free = !c_valid || (chunk_go && list_end);
  assign list_room = !p_valid || c_free;

  assign alloc_valid = a_valid && (a_empty || l2_in_ready);
  assign alloc_count = a_count;
  assign alloc_empty = a_empty;
  assign alloc_eov = a_eov;
  assign alloc_eoc = a_eoc;

  // Allocation and the window request leave together, and the request takes the ROB tail of that cycle as its index.
  assign l2_in_valid = a_valid && !a_empty && alloc_ready;
  assign l2_in_line = a_line;
  assign l2_in_rec = '{level: LVL_COLUMN, kind: KIND_PAIRS, index: alloc_pos, first: a_first, last: a_last, spare: '0};

  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      a_valid <= 1'b0;
      a_empty <= 1'b0;
      a_slot_end <= 1'b0;
      a_count <= '0;
      a_eov <= 1'b0;
      a_eoc <= 1'b0;
      a_line <= '0;
      a_first <= '0;
      a_last <= '0;
    end else if (chunk_go) begin
      a_valid <= 1'b1;
      a_empty <= c_empty;
      a_slot_end <= list_end;
      a_count <= chunk_words;
      a_eov <= list_end && !c_token;
      a_eoc <= list_end && c_last;
      a_line <= c_line;
      a_first <= c_word;
      a_last <= 3'(c_word + chunk_words[2:0] - 3'd1);
    end else if (a_fire) begin
      a_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      l2_seq <= '0;
    end else if (a_fire && a_slot_end) begin
      l2_seq <= l2_seq + 1'b1;
    end
  end

  // CURRENT LIST
  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      c_valid <= 1'b0;
      c_token <= 1'b0;
      c_empty <= 1'b0;
      c_order <= 1'b0;
      c_wrap <= 1'b0;
      c_last <= 1'b0;
      c_first <= 1'b0;
      c_line <= '0;
      c_word <= '0;
      c_rem <= '0;
    end else if (p_valid && c_free) begin
      c_valid <= 1'b1;
      c_token <= p_token;
      c_empty <= p_empty;
      c_order <= p_order;
      c_wrap <= p_wrap;
      c_last <= p_last;
      c_first <= 1'b1;
      c_line <= p_line;
      c_word <= p_word;
      c_rem <= p_rem;
    end else if (rec_valid && c_free) begin
      c_valid <= 1'b1;
      c_token <= rec_token;
      c_empty <= rec_empty;
      c_order <= rec_order;
      c_wrap <= rec_wrap;
      c_last <= src_last;
      c_first <= 1'b1;
      c_line <= col_sum[WA-1:3];
      c_word <= col_sum[2:0];
      c_rem <= degree[63:0];
    end else if (chunk_go) begin
      if (list_end) begin
        c_valid <= 1'b0;
      end
      c_first <= 1'b0;
      c_line <= c_line + 1'b1;
      c_word <= 3'd0;
      c_rem <= {rem_hi_next, rem_lo_next};
    end
  end

  // PENDING LIST
  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      p_valid <= 1'b0;
      p_token <= 1'b0;
      p_empty <= 1'b0;
      p_order <= 1'b0;
      p_wrap <= 1'b0;
      p_last <= 1'b0;
      p_line <= '0;
      p_word <= '0;
      p_rem <= '0;
    end else if (rec_valid && (p_valid || !c_free)) begin
      p_valid <= 1'b1;
      p_token <= rec_token;
      p_empty <= rec_empty;
      p_order <= rec_order;
      p_wrap <= rec_wrap;
      p_last <= src_last;
      p_line <= col_sum[WA-1:3];
      p_word <= col_sum[2:0];
      p_rem <= degree[63:0];
    end else if (p_valid && c_free) begin
      p_valid <= 1'b0;
    end
  end

  // COUNTERS AND ERRORS
  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      cnt_vertex <= 1'b0;
      err_vertex_range <= 1'b0;
      err_pair_order <= 1'b0;
      err_addr_wrap <= 1'b0;
    end else begin
      cnt_vertex <= accept && !fv_token;
      err_vertex_range <= accept && !fv_token && fv_bad;
      err_pair_order <= chunk_go && c_first && c_order;
      err_addr_wrap <= (accept && !fv_token && !fv_bad && pair_word[WA])
                    || l1_wrap
                    || (chunk_go && c_first && c_wrap)
                    || (chunk_go && !list_end && (&c_line));
    end
  end

`ifndef SYNTHESIS
  // WAITING COUNT CHECK
  // The count stays unknown after a memory reset alone while the command side has never been reset.
  always_ff @(posedge clk) begin
    if (!pipe_rst && !$isunknown(pairs_waiting)) begin
      assert (pairs_waiting == (SLOT_W + 1)'($countones(buffer_valid) + $countones(slot_done)))
        else $fatal(1, "%0d pairs counted as waiting, %0d in the buffer and table", pairs_waiting,
                    $countones(buffer_valid) + $countones(slot_done));
    end
  end
`endif

endmodule
