// Line request arbiter with the tag free list, the tracker write and the merge with lines in flight.
module req_issue
  import ge_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               fr_valid,
  output logic               fr_ready,
  input  logic [LA-1:0]      fr_line,
  input  rec_t               fr_rec,

  input  logic               l1_valid,
  output logic               l1_ready,
  input  logic [LA-1:0]      l1_line,
  input  rec_t               l1_rec,
  input  logic [15:0]        l1_stamp,
  input  logic               l1_hit,

  input  logic               l2_valid,
  output logic               l2_ready,
  input  logic [LA-1:0]      l2_line,
  input  rec_t               l2_rec,
  input  logic [15:0]        l2_stamp,
  input  logic               l2_hit,

  input  logic               await_marker,

  output logic               rq_push,
  output logic [LA-1:0]      rq_line,
  output logic [TAG_W-1:0]   rq_tag,
  input  logic               rq_full,

  input  logic               trk_rd_en,    // extraction reads the tracker this cycle
  input  logic [TAG_W-1:0]   trk_rd_tag,
  output logic               trk_wr_en,
  output logic [TAG_W-1:0]   trk_wr_tag,
  output rec_t               trk_wr_rec,

  input  logic               tag_free_valid,
  input  logic [TAG_W-1:0]   tag_free_tag,
  output logic [63:0]        tag_busy,

  output logic               attach_valid,
  input  logic               attach_ready,
  output logic [TAG_W-1:0]   attach_tag,
  output wait_t              attach_rec,
  input  logic [WAITERS-1:0] attach_entry,
  output logic               extend_valid,
  output logic [WAITERS-1:0] extend_entry,
  output logic [2:0]         extend_last,

  output logic [15:0]        now,
  output logic               issued_valid,
  output logic [LA-1:0]      issued_line,

  output logic               cnt_line_fr,
  output logic               cnt_line_l1,
  output logic               cnt_line_l2,
  output logic               cnt_row_hit,
  output logic               cnt_attach
);

  // Bits of the one set bit's index.
  function automatic logic [TAG_W-1:0] onehot_index(input logic [63:0] vector);
    logic [TAG_W-1:0] index;
    index = '0;
    for (int t = 0; t < 64; t++) begin
      if (vector[t])
        index = index | TAG_W'(t);
    end
    return index;
  endfunction

  function automatic wait_t wait_of(input rec_t rec);
    return '{kind: rec.kind, index: rec.index, first: rec.first, last: rec.last};
  endfunction

  function automatic logic [4:0] lowest_index(input logic [31:0] vector);
    logic [4:0] index;
    index = '0;
    for (int i = 31; i >= 0; i--) begin
      if (vector[i])
        index = 5'(i);
    end
    return index;
  endfunction

  // FREE TAG CANDIDATES
  // Each bank offers one free tag from a register. The next offer skips the current one whether or not it is
  // taken, so the search never waits on this cycle's grant.
  logic [1:0] offer_valid;
  logic [4:0] offer_row [2];
  logic       prefer_bank;

  for (genvar b = 0; b < 2; b++) begin : g_offer
    logic [31:0] free_rows;
    logic [31:0] search_rows;

    for (genvar r = 0; r < 32; r++) begin : g_row
      assign free_rows[r] = ~tag_busy[2 * r + b];
    end

    assign search_rows = free_rows & ~(offer_valid[b] ? 32'd1 << offer_row[b] : 32'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        offer_valid[b] <= 1'b0;
        offer_row[b] <= '0;
      end else begin
        offer_valid[b] <= |search_rows;
        offer_row[b] <= lowest_index(search_rows);
      end
    end
  end

  // BANK CHOICE
  logic [1:0] bank_ok;
  logic       bank;
  logic       can_issue;

  assign bank_ok[0] = offer_valid[0] && !(trk_rd_en && !trk_rd_tag[0]);
  assign bank_ok[1] = offer_valid[1] && !(trk_rd_en && trk_rd_tag[0]);
  assign bank = (&bank_ok) ? prefer_bank : bank_ok[1];
  assign can_issue = |bank_ok && !rq_full && !await_marker;

  // LINES IN FLIGHT
  // A level-1 or level-2 line is open from its issue until the end of the cycle in which extraction looks its tag
  // up; the pool claims an attach made in that cycle. A line fetched again because the pool was full is not
  // opened, so at most one tag per line is open and the hit vectors are one-hot.
  logic [LA-1:0] flight_line [64];
  logic [63:0]   flight_column;
  logic [63:0]   flight_open;
  logic [63:0]   closing;
  logic [63:0]   l1_match;
  logic [63:0]   l2_match;

  always_comb begin
    for (int t = 0; t < 64; t++) begin
      closing[t] = trk_rd_en && trk_rd_tag == TAG_W'(t);
      l1_match[t] = flight_open[t] && !closing[t] && !flight_column[t] && flight_line[t] == l1_line;
      l2_match[t] = flight_open[t] && !closing[t] && flight_column[t] && flight_line[t] == l2_line;
    end
  end

  // LAST WAITER OF EACH LEVEL
  // A request that continues the waiter last written for its level widens that waiter instead of taking an entry.
  // The waiter stays extendable until its tag is looked up, which is also when the pool claims it, so its tag is
  // open for the same line and needs no compare of its own. A waiter written in the cycle of its tag's lookup is
  // claimed at once and is never extendable. Index 0 is level 1 and index 1 is level 2.
  logic               last_valid [2];
  logic [TAG_W-1:0]   last_tag [2];
  logic [WAITERS-1:0] last_entry [2];
  logic [LA-1:0]      last_line [2];
  logic [9:0]         last_index [2];    // index and first word a continuation starts at
  logic [2:0]         last_first [2];
  logic [1:0]         last_closing;
  logic               l1_extend;
  logic               l2_extend;

  function automatic logic continuable(input logic column, input rec_t rec);
    return column ? rec.last != 3'd7 : rec.kind == KIND_PAIRS;
  endfunction

  function automatic logic [9:0] next_index(input logic column, input rec_t rec);
    return rec.index + 10'(rec.last - rec.first) + 10'(column);
  endfunction

  function automatic logic [2:0] next_first(input logic column, input rec_t rec);
    return rec.last + 3'(column);
  endfunction

  // Slots of level 1 wrap at 256 and ROB positions of level 2 at 1,024.
  function automatic logic continues(input logic column, input logic [9:0] index, input logic [2:0] first,
                                     input rec_t rec);
    if (column)
      return rec.index == index && rec.first == first;
    return rec.kind == KIND_PAIRS && rec.index[7:0] == index[7:0] && rec.first == first;
  endfunction

  assign last_closing[0] = trk_rd_en && trk_rd_tag == last_tag[0];
  assign last_closing[1] = trk_rd_en && trk_rd_tag == last_tag[1];

  // HELD COMPARE
  // Both compares of a window output are registered, and the output is taken from its second cycle on. A tag looked
  // up while the compare is made is left out of it, and an attach to a tag looked up in the cycle of the take is
  // claimed by that lookup in the pool. A waiter is not widened in the cycle its tag is looked up, because the
  // lookup has already counted its beats. Only a level's own output opens or joins lines of that level, and it
  // cannot be taken in its first cycle, so nothing else can make the results stale.
  logic             l1_older;            // the level-1 output is the older of two shown outputs
  logic             l1_shown;            // the same output was on offer in the last cycle
  logic             l2_shown;
  logic             l1_hit_q;
  logic             l2_hit_q;
  logic [TAG_W-1:0] l1_tag_q;
  logic [TAG_W-1:0] l2_tag_q;
  logic             l1_extend_q;
  logic             l2_extend_q;
  logic             l1_present;
  logic             l2_present;
  logic             l1_hit_flight;
  logic             l2_hit_flight;

  assign l1_present = l1_valid && l1_shown;
  assign l2_present = l2_valid && l2_shown;
  assign l1_hit_flight = l1_hit_q;
  assign l2_hit_flight = l2_hit_q;
  assign l1_extend = l1_extend_q && last_valid[0] && !last_closing[0];
  assign l2_extend = l2_extend_q && last_valid[1] && !last_closing[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_older <= 1'b0;
      l1_shown <= 1'b0;
      l2_shown <= 1'b0;
      l1_hit_q <= 1'b0;
      l2_hit_q <= 1'b0;
      l1_tag_q <= '0;
      l2_tag_q <= '0;
      l1_extend_q <= 1'b0;
      l2_extend_q <= 1'b0;
    end else begin
      l1_older <= $signed(l1_stamp - l2_stamp) <= 16'sd0;
      l1_shown <= l1_valid && !l1_ready;
      l2_shown <= l2_valid && !l2_ready;
      l1_hit_q <= |l1_match;
      l2_hit_q <= |l2_match;
      l1_tag_q <= onehot_index(l1_match);
      l2_tag_q <= onehot_index(l2_match);
      l1_extend_q <= last_valid[0] && !last_closing[0] && last_line[0] == l1_line
                     && continues(1'b0, last_index[0], last_first[0], l1_rec);
      l2_extend_q <= last_valid[1] && !last_closing[1] && last_line[1] == l2_line
                     && continues(1'b1, last_index[1], last_first[1], l2_rec);
    end
  end

  // ARBITRATION
  logic l1_turn;
  logic l2_turn;
  logic l1_join_hit;
  logic l2_join_hit;
  logic l1_join;
  logic l2_join;
  logic take_fr;
  logic attach_l1;
  logic attach_l2;
  logic fetch_l1;
  logic fetch_l2;
  logic grant;

  assign l1_turn = l1_shown && !fr_valid && (!l2_present || l1_older);
  assign l2_turn = l2_shown && !fr_valid && !(l1_present && l1_older);
  assign l1_join_hit = (attach_ready || l1_extend) && !await_marker;
  assign l2_join_hit = (attach_ready || l2_extend) && !await_marker;
  assign l1_join = l1_hit_flight && l1_join_hit;
  assign l2_join = l2_hit_flight && l2_join_hit;

  assign fr_ready = can_issue;
  assign l1_ready = (can_issue || l1_join) && l1_turn;
  assign l2_ready = (can_issue || l2_join) && l2_turn;
  assign take_fr = fr_valid && fr_ready;
  assign attach_l1 = l1_valid && l1_turn && l1_join;
  assign attach_l2 = l2_valid && l2_turn && l2_join;
  assign fetch_l1 = l1_valid && l1_turn && can_issue && !l1_join;
  assign fetch_l2 = l2_valid && l2_turn && can_issue && !l2_join;
  assign grant = take_fr | fetch_l1 | fetch_l2;

  // ATTACH OR EXTEND
  // The fields follow the level whose turn it is, which is known before the join, so the pool's compare of the
  // attach tag with the lookup tag does not wait for the grant. Only one level's output can be on its turn.
  logic l1_side;

  assign l1_side = l1_valid && l1_turn;
  assign attach_valid = (attach_l1 && !l1_extend) || (attach_l2 && !l2_extend);
  assign attach_tag = l1_side ? l1_tag_q : l2_tag_q;
  assign attach_rec = l1_side ? wait_of(l1_rec) : wait_of(l2_rec);
  assign extend_valid = (attach_l1 && l1_extend) || (attach_l2 && l2_extend);
  assign extend_entry = l1_side ? last_entry[0] : last_entry[1];
  assign extend_last = l1_side ? l1_rec.last : l2_rec.last;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int v = 0; v < 2; v++) begin
        last_valid[v] <= 1'b0;
        last_tag[v] <= '0;
        last_entry[v] <= '0;
        last_line[v] <= '0;
        last_index[v] <= '0;
        last_first[v] <= '0;
      end
    end else begin
      if (attach_l1) begin
        last_valid[0] <= continuable(1'b0, l1_rec) && !(trk_rd_en && !l1_extend && trk_rd_tag == l1_tag_q);
        last_line[0] <= l1_line;
        last_index[0] <= next_index(1'b0, l1_rec);
        last_first[0] <= next_first(1'b0, l1_rec);
        if (!l1_extend) begin
          last_tag[0] <= l1_tag_q;
          last_entry[0] <= attach_entry;
        end
      end else if (last_closing[0]) begin
        last_valid[0] <= 1'b0;
      end
      if (attach_l2) begin
        last_valid[1] <= continuable(1'b1, l2_rec) && !(trk_rd_en && !l2_extend && trk_rd_tag == l2_tag_q);
        last_line[1] <= l2_line;
        last_index[1] <= next_index(1'b1, l2_rec);
        last_first[1] <= next_first(1'b1, l2_rec);
        if (!l2_extend) begin
          last_tag[1] <= l2_tag_q;
          last_entry[1] <= attach_entry;
        end
      end else if (last_closing[1]) begin
        last_valid[1] <= 1'b0;
      end
    end
  end

  // REQUEST AND RECORD
  logic [TAG_W-1:0] tag;

  assign tag = {offer_row[bank], bank};

  always_comb begin
    if (take_fr) begin
      rq_line = fr_line;
      trk_wr_rec = fr_rec;
    end else if (l1_valid && l1_turn) begin
      rq_line = l1_line;
      trk_wr_rec = l1_rec;
    end else begin
      rq_line = l2_line;
      trk_wr_rec = l2_rec;
    end
  end

  assign rq_push = grant;
  assign rq_tag = tag;
  assign trk_wr_en = grant;
  assign trk_wr_tag = tag;

  // TAG STATE
  // The line of the older window output is written into the offered tag's entry in every cycle, which keeps the
  // grant off the enables of the 2,176 line flops. The offered tag is free and so never open.
  logic          open_l1;
  logic          open_l2;
  logic [LA-1:0] window_line;

  assign open_l1 = !l1_hit_flight && l1_valid && l1_turn && can_issue;
  assign open_l2 = !l2_hit_flight && l2_valid && l2_turn && can_issue;
  assign window_line = (l1_valid && l1_turn) ? l1_line : l2_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_busy <= '0;
      prefer_bank <= 1'b0;
      flight_open <= '0;
      flight_column <= '0;
      for (int t = 0; t < 64; t++)
        flight_line[t] <= '0;
    end else begin
      for (int t = 0; t < 64; t++) begin
        if (grant && tag == 6'(t))
          tag_busy[t] <= 1'b1;
        else if (tag_free_valid && tag_free_tag == 6'(t))
          tag_busy[t] <= 1'b0;
        if ((open_l1 || open_l2) && tag == 6'(t)) begin
          flight_open[t] <= 1'b1;
          flight_column[t] <= open_l2;
        end else if (closing[t]) begin
          flight_open[t] <= 1'b0;
        end
        if (offer_valid[bank] && tag == 6'(t))
          flight_line[t] <= window_line;
      end
      if (grant)
        prefer_bank <= ~bank;
    end
  end

  // CYCLE COUNTER AND BROADCAST
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
      issued_valid <= 1'b0;
      issued_line <= '0;
      cnt_line_fr <= 1'b0;
      cnt_line_l1 <= 1'b0;
      cnt_line_l2 <= 1'b0;
      cnt_row_hit <= 1'b0;
      cnt_attach <= 1'b0;
    end else begin
      now <= now + 16'd1;
      issued_valid <= grant;
      if (grant)
        issued_line <= rq_line;
      cnt_line_fr <= take_fr;
      cnt_line_l1 <= fetch_l1;
      cnt_line_l2 <= fetch_l2;
      cnt_row_hit <= (fetch_l1 && l1_hit) || (fetch_l2 && l2_hit);
      cnt_attach <= attach_l1 | attach_l2;
    end
  end

endmodule
