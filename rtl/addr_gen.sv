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

  // ROW-POINTER PAIRS, TWO LANES
  input  logic [1:0]          pair_valid,
  output logic                pair_ready,
  input  logic [SLOT_W-1:0]   pair_slot [2],
  input  logic [63:0]         pair_start [2],
  input  logic [63:0]         pair_end [2],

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
  output logic [7:0]          alloc_eov,        // a bit per position of the allocation
  output logic                alloc_eoc,
  input  logic [ROB_W-1:0]    alloc_pos,

  // COUNTERS AND ERRORS
  output logic                cnt_vertex,
  output logic [1:0]          cnt_join,         // requests joined or left out, up to three a cycle
  output logic                err_pair_order,
  output logic                err_addr_wrap,
  output logic                err_vertex_range
);

  localparam logic [1:0] SLOT_NORMAL = 2'd0;
  localparam logic [1:0] SLOT_EMPTY = 2'd1;
  localparam logic [1:0] SLOT_TOKEN = 2'd2;

  localparam int SLOTS = 1 << SLOT_W;
  localparam int REACH = 44;          // pair buffer entries, slots rd_seq to rd_seq + 43
  localparam int HALF = REACH / 2;    // entries of each bank
  localparam int ENTRY_W = 6;
  localparam int DEGREE_W = 12;       // degree held in the pair buffer
  localparam int PAIR_BOUND = 16;

  // SLOT SEQUENCES
  logic [SLOT_W:0]  l1_seq;      // next slot to hand out
  logic [SLOT_W:0]  l2_seq;      // oldest slot still in use
  logic [SLOT_W:0]  rd_seq;      // next slot to load into the generator
  logic [SLOT_W:0]  slots_used;
  logic             slot_free;

  assign slots_used = l1_seq - l2_seq;
  assign slot_free = !slots_used[SLOT_W];

  // PER-SLOT FLAGS
  typedef struct packed {
    logic [1:0]       kind;
    logic             last;
    logic [CQ_W-1:0]  cmd;
  } info_t;

  // Kept in two banks by slot parity, so the four slots after rd_seq take a lookup of half depth each.
  info_t [1:0][SLOTS/2-1:0]  slot_info;
  logic [SLOTS-1:0]          slot_done;     // pair in the level-2 table, or the end of a formed pair
  logic [SLOTS-1:0]          slot_derived;  // pair formed from the pairs of the slots on either side

  // LEVEL-1 ACCEPT
  logic              s1_valid;
  logic [WA-1:0]     s1_word;
  logic [SLOT_W-1:0] s1_slot;
  logic              s1_join;           // pair continues the pair of the vertex before
  logic              s1_follow;         // vertex follows the vertex before, in the same command
  logic              chain_valid;       // last vertex taken was normal
  logic              chain_recent;      // a vertex was taken in the last cycle
  logic [WA-1:0]     chain_next_id;
  logic [CQ_W-1:0]   chain_cmd;
  logic              chain_open;        // its pair ends before word 7
  logic              l1_hold;
  logic              s1_take;
  logic              absorb;
  logic              accept;
  logic [WA:0]       pair_word;
  logic              l1_wrap;
  logic              follow_now;
  logic              derive;

  assign fv_ready = slot_free && !l1_hold && (!s1_valid || s1_take);
  assign accept = fv_valid && fv_ready;
  assign pair_word = {1'b0, cq_rpbase[fv_cmd]} + {1'b0, fv_id};
  assign follow_now = chain_valid && (fv_cmd == chain_cmd) && (fv_id == chain_next_id) && !fv_token && !fv_bad;

  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      l1_seq <= '0;
      s1_valid <= 1'b0;
      s1_word <= '0;
      s1_slot <= '0;
      s1_join <= 1'b0;
      s1_follow <= 1'b0;
      chain_valid <= 1'b0;
      chain_recent <= 1'b0;
      chain_next_id <= '0;
      chain_cmd <= '0;
      chain_open <= 1'b0;
      slot_info <= '0;
    end else begin
      chain_recent <= accept;

      if (accept) begin
        slot_info[l1_seq[0]][l1_seq[SLOT_W-1:1]] <= '{kind: fv_token ? SLOT_TOKEN : (fv_bad ? SLOT_EMPTY : SLOT_NORMAL),
                                                     last: fv_last, cmd: fv_cmd};
        l1_seq <= l1_seq + 1'b1;
        chain_valid <= !fv_token && !fv_bad;
        chain_next_id <= fv_id + 1'b1;
        chain_cmd <= fv_cmd;
        chain_open <= pair_word[2:0] <= 3'd5;
      end

      if (accept && !fv_token && !fv_bad) begin
        s1_valid <= 1'b1;
        s1_word <= pair_word[WA-1:0];
        s1_slot <= l1_seq[SLOT_W-1:0];
        s1_join <= follow_now && chain_open;
        s1_follow <= follow_now && chain_recent;
      end else if (s1_take) begin
        s1_valid <= 1'b0;
      end
    end
  end

  // LEVEL-1 REQUEST REGISTER
  // The request is kept back while the vertex behind it continues it, and then takes that vertex's pair as one
  // more word. A vertex continues only a pair that ends before word 7, so a request ending at word 7 is never
  // kept back.
  //
  // A straddled vertex that follows the vertex before it sends no request if the next vertex, which follows
  // it, is taken in the cycle it leaves s1. Its pair then lies in the words that the pairs on either side
  // bring: word 7 ends the pair before, and word 0 of the next line starts the pair after. The vertex before
  // must have been taken in the cycle before, because after a pause its pair could arrive before the slot is
  // marked as formed, and the end it brings would then never reach the table.
  logic             req_valid;
  logic             req_free;
  logic             tail_valid;
  logic [LA-1:0]    tail_line;
  logic [SLOT_W-1:0] tail_slot;
  logic [2:0]       s1_first;

  assign s1_first = s1_word[2:0];
  assign absorb = s1_valid && s1_join && req_valid;
  assign l1_in_valid = req_valid && !(s1_valid && s1_join);
  assign req_free = !req_valid || (l1_in_valid && l1_in_ready);
  assign s1_take = absorb || (s1_valid && req_free && !tail_valid);
  assign derive = s1_take && !absorb && (s1_first == 3'd7) && s1_follow && accept && follow_now;
  assign l1_wrap = s1_take && !absorb && (s1_first == 3'd7) && (&s1_word[WA-1:3]);

  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      req_valid <= 1'b0;
      l1_in_line <= '0;
      l1_in_rec <= '0;
      tail_valid <= 1'b0;
      tail_line <= '0;
      tail_slot <= '0;
    end else begin
      if (absorb) begin
        l1_in_rec.last <= l1_in_rec.last + 3'd1;
      end else if (tail_valid && req_free) begin
        req_valid <= 1'b1;
        l1_in_line <= tail_line;
        l1_in_rec <= '{level: LVL_ROW, kind: KIND_TAIL, index: {2'b00, tail_slot}, first: 3'd0, last: 3'd0, spare: '0};
        tail_valid <= 1'b0;
      end else if (s1_take && !derive) begin
        req_valid <= 1'b1;
        l1_in_line <= s1_word[WA-1:3];
        if (s1_first == 3'd7) begin
          l1_in_rec <= '{level: LVL_ROW, kind: KIND_HEAD, index: {2'b00, s1_slot}, first: 3'd7, last: 3'd7, spare: '0};
          tail_valid <= 1'b1;
          tail_line <= s1_word[WA-1:3] + 1'b1;
          tail_slot <= s1_slot;
        end else begin
          l1_in_rec <= '{level: LVL_ROW, kind: KIND_PAIRS, index: {2'b00, s1_slot}, first: s1_first, last: s1_first + 3'd1, spare: '0};
        end
      end else if (l1_in_valid && l1_in_ready) begin
        req_valid <= 1'b0;
      end
    end
  end

  // LIST AND PAIR FORMS
  // A pair with its column word and degree formed, as the pair buffer holds it.
  typedef struct packed {
    logic                order;   // end below start
    logic                none;    // end equal to start
    logic                wrap;    // column word carried out, or start above 37 bits
    logic [WA-1:0]       column;
    logic [DEGREE_W-1:0] degree;
  } formed_t;

  typedef struct packed {
    logic             token;
    logic             empty;
    logic             order;
    logic             wrap;
    logic             last;
    logic [LA-1:0]    line;
    logic [2:0]       word;
    logic [63:0]      rem;
  } list_t;

  function automatic list_t list_of(input info_t info, input logic order, input logic none, input logic wrap,
                                    input logic [WA-1:0] column, input logic [63:0] degree);
    list_t list;
    list.token = 1'b0;
    list.empty = order || none;
    list.order = order;
    list.wrap = !(order || none) && wrap;
    list.last = info.last;
    list.line = column[WA-1:3];
    list.word = column[2:0];
    list.rem = degree;
    return list;
  endfunction

  function automatic list_t list_alone(input info_t info);
    list_t list;
    list = '0;
    list.token = info.kind == SLOT_TOKEN;
    list.empty = 1'b1;
    list.last = info.last;
    return list;
  endfunction

  // NEXT TWO SLOTS
  // Flags of slots rd_seq and rd_seq + 1, looked up a cycle ahead. A slot counts as taken one cycle after level 1
  // takes it, once its flags are written.
  logic [SLOT_W:0]  rd_seq1;
  logic [SLOT_W:0]  rd_seq2;
  logic [SLOT_W:0]  rd_seq3;
  logic [SLOT_W:0]  rd_avail;
  logic             w0_valid;
  logic             w1_valid;
  info_t            w0;
  info_t            w1;
  logic             w0_normal;
  logic             w1_normal;
  logic [1:0]       rd_adv;
  logic [ENTRY_W-1:0] rd_entry;      // buffer entry of rd_seq
  logic [ENTRY_W-1:0] rd_entry1;     // of rd_seq + 1

  assign rd_seq2 = rd_seq + (SLOT_W + 1)'(2);
  assign rd_seq3 = rd_seq + (SLOT_W + 1)'(3);

  // Slots rd_seq to rd_seq + 3 lie two in each bank.
  logic [SLOT_W-2:0] bank_row;
  info_t             even_info [2];
  info_t             odd_info [2];
  info_t             ahead_info [4];

  assign bank_row = rd_seq[SLOT_W-1:1];
  assign even_info[0] = slot_info[0][bank_row + (SLOT_W - 1)'(rd_seq[0])];
  assign even_info[1] = slot_info[0][bank_row + (SLOT_W - 1)'(rd_seq[0]) + (SLOT_W - 1)'(1)];
  assign odd_info[0] = slot_info[1][bank_row];
  assign odd_info[1] = slot_info[1][bank_row + (SLOT_W - 1)'(1)];
  assign ahead_info[0] = rd_seq[0] ? odd_info[0] : even_info[0];
  assign ahead_info[1] = rd_seq[0] ? even_info[0] : odd_info[0];
  assign ahead_info[2] = rd_seq[0] ? odd_info[1] : even_info[1];
  assign ahead_info[3] = rd_seq[0] ? even_info[1] : odd_info[1];
  assign rd_avail = l1_seq - rd_seq;
  assign w0_normal = w0_valid && (w0.kind == SLOT_NORMAL);
  assign w1_normal = w1_valid && (w1.kind == SLOT_NORMAL);

  function automatic logic [ENTRY_W-1:0] entry_step(input logic [ENTRY_W-1:0] entry, input logic [1:0] step);
    logic [ENTRY_W:0] sum;
    sum = {1'b0, entry} + {{(ENTRY_W - 1){1'b0}}, step};
    return (sum >= (ENTRY_W + 1)'(REACH)) ? ENTRY_W'(sum - (ENTRY_W + 1)'(REACH)) : sum[ENTRY_W-1:0];
  endfunction

  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      rd_seq <= '0;
      rd_seq1 <= (SLOT_W + 1)'(1);
      rd_entry <= '0;
      rd_entry1 <= ENTRY_W'(1);
      w0_valid <= 1'b0;
      w1_valid <= 1'b0;
      w0 <= '0;
      w1 <= '0;
    end else begin
      case (rd_adv)
        2'd1: begin
          rd_seq <= rd_seq1;
          rd_seq1 <= rd_seq2;
          rd_entry <= rd_entry1;
          rd_entry1 <= entry_step(rd_entry1, 2'd1);
          w0 <= ahead_info[1];
          w1 <= ahead_info[2];
          w0_valid <= rd_avail > (SLOT_W + 1)'(1);
          w1_valid <= rd_avail > (SLOT_W + 1)'(2);
        end
        2'd2: begin
          rd_seq <= rd_seq2;
          rd_seq1 <= rd_seq3;
          rd_entry <= entry_step(rd_entry, 2'd2);
          rd_entry1 <= entry_step(rd_entry1, 2'd2);
          w0 <= ahead_info[2];
          w1 <= ahead_info[3];
          w0_valid <= rd_avail > (SLOT_W + 1)'(2);
          w1_valid <= rd_avail > (SLOT_W + 1)'(3);
        end
        default: begin
          w0 <= ahead_info[0];
          w1 <= ahead_info[1];
          w0_valid <= rd_avail > (SLOT_W + 1)'(0);
          w1_valid <= rd_avail > (SLOT_W + 1)'(1);
        end
      endcase
    end
  end

  // PAIR ARRIVAL
  // Each lane's pair has its column word and degree formed as it arrives. A pair for one of the REACH slots from
  // rd_seq on waits in the buffer in that form, and one further ahead goes to the level-2 table. So does a pair
  // whose ends differ above the buffer's degree bits, which keeps the wide difference off the load decision.
  logic [1:0]         lane_take;
  formed_t            lane_formed [2];
  logic [1:0]         lane_compact;
  logic [1:0]         lane_near;
  logic [ENTRY_W-1:0] lane_entry [2];
  logic [1:0]         lane_hit0;         // pair for rd_seq, ready to load
  logic [1:0]         lane_hit1;         // for rd_seq + 1
  logic [WA-1:0]      near_cbase;        // column base of w0's command, taken a cycle after w0
  logic [CQ_W-1:0]    near_cmd;
  logic               near_ok0;
  logic               near_ok1;

  // A pair loaded straight from its lane takes its column word from near_cbase, so that the slot's own lookup
  // and the sum that follows it stay off the load; a lane is loaded only while near_cbase is its command's.
  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      near_cbase <= '0;
      near_cmd <= '0;
    end else begin
      near_cbase <= cq_cbase[w0.cmd];
      near_cmd <= w0.cmd;
    end
  end

  assign near_ok0 = near_cmd == w0.cmd;
  assign near_ok1 = near_ok0 && (w1.cmd == w0.cmd);
  logic [1:0]         lane_table;
  list_t              lane_list [2];
  info_t              lane_info [2];
  logic [WA-1:0]      lane_cbase [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [WA:0]         column;
      logic [WA:0]         command_column [4];
      logic [WA:0]         near_column;
      logic [DEGREE_W:0]   degree;
      logic [SLOT_W-1:0]   ahead;
      logic [ENTRY_W:0]    entry;
      lane_take[l] = pair_valid[l] && pair_ready;
      // The sum for each command's base is formed beside the slot's command lookup, which then picks one.
      for (int c = 0; c < 4; c++)
        command_column[c] = {1'b0, cq_cbase[c]} + {1'b0, pair_start[l][WA-1:0]};
      column = command_column[slot_info[pair_slot[l][0]][pair_slot[l][SLOT_W-1:1]].cmd];
      lane_cbase[l] = cq_cbase[slot_info[pair_slot[l][0]][pair_slot[l][SLOT_W-1:1]].cmd];
      degree = {1'b0, pair_end[l][DEGREE_W-1:0]} - {1'b0, pair_start[l][DEGREE_W-1:0]};
      lane_formed[l].order = degree[DEGREE_W];
      lane_formed[l].none = pair_end[l][DEGREE_W-1:0] == pair_start[l][DEGREE_W-1:0];
      lane_formed[l].wrap = column[WA] || (|pair_start[l][63:WA]);
      lane_formed[l].column = column[WA-1:0];
      lane_formed[l].degree = degree[DEGREE_W-1:0];
      lane_compact[l] = pair_end[l][63:DEGREE_W] == pair_start[l][63:DEGREE_W];

      ahead = pair_slot[l] - rd_seq[SLOT_W-1:0];
      lane_near[l] = ahead < SLOT_W'(REACH);
      entry = {1'b0, rd_entry} + {1'b0, ahead[ENTRY_W-1:0]};
      lane_entry[l] = (entry >= (ENTRY_W + 1)'(REACH)) ? ENTRY_W'(entry - (ENTRY_W + 1)'(REACH)) : entry[ENTRY_W-1:0];

      lane_hit0[l] = lane_take[l] && lane_compact[l] && near_ok0 && (pair_slot[l] == rd_seq[SLOT_W-1:0]);
      lane_hit1[l] = lane_take[l] && lane_compact[l] && near_ok1 && (pair_slot[l] == rd_seq1[SLOT_W-1:0]);
      lane_table[l] = lane_take[l] && !(lane_near[l] && lane_compact[l]);

      lane_info[l] = '{kind: SLOT_NORMAL, last: (lane_hit0[l] ? w0.last : w1.last), cmd: '0};
      near_column = {1'b0, near_cbase} + {1'b0, pair_start[l][WA-1:0]};
      lane_list[l] = list_of(lane_info[l], lane_formed[l].order, lane_formed[l].none,
                             near_column[WA] || (|pair_start[l][63:WA]), near_column[WA-1:0],
                             64'(lane_formed[l].degree));
    end
  end

  // PAIR BUFFER
  // Entry e lies in bank e mod 2, and the entries of rd_seq and rd_seq + 1 are always in different banks.
  logic [1:0][HALF-1:0] buffer_valid;
  formed_t              buffer [2][HALF];
  logic [ENTRY_W-2:0]   bank_entry [2];
  formed_t              bank_pair [2];
  logic                 buffer_hit0;
  logic                 buffer_hit1;
  formed_t              buffer_pair0;
  formed_t              buffer_pair1;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_entry[b] = (rd_entry[0] == 1'(b)) ? rd_entry[ENTRY_W-1:1] : rd_entry1[ENTRY_W-1:1];
      bank_pair[b] = buffer[b][bank_entry[b]];
    end
  end

  assign buffer_pair0 = bank_pair[rd_entry[0]];
  assign buffer_pair1 = bank_pair[!rd_entry[0]];
  assign buffer_hit0 = buffer_valid[rd_entry[0]][rd_entry[ENTRY_W-1:1]];
  assign buffer_hit1 = buffer_valid[rd_entry1[0]][rd_entry1[ENTRY_W-1:1]];

  // LEVEL-2 TABLE
  // The generator's read goes first, so that it never waits behind arriving pairs. Pairs for the table that find
  // it busy wait in a two-entry hold register. The table also collects the two ends of each formed pair: the end
  // of the pair before a formed slot goes into the start macro at that slot, and the start of the pair after it
  // into the end macro. An end that finds its macro busy waits in a two-entry queue of that macro. The lanes are
  // closed while anything waits.
  logic [1:0]         hold_count;
  logic               hold_valid;
  logic [SLOT_W-1:0]  hold_slot [2];
  logic [63:0]        hold_start [2];
  logic [63:0]        hold_end [2];
  logic               table_write;
  logic [SLOT_W-1:0]  write_slot;
  logic [63:0]        write_start;
  logic [63:0]        write_end;
  logic               rd_done;
  logic               rd1_done;
  logic               read_raw;
  logic               read_go;
  logic [SLOT_W:0]    read_seq;          // slot the table read is for
  logic [SLOT_W:0]    rq_seq;            // slot after the last read
  logic               read_next;         // read_seq is rd_seq + 1
  logic               t_valid;
  logic               r_valid;

  // Ends of formed pairs found on the lanes. A formed flag counts only for a slot of this round, so the slot after
  // a lane's pair must not be l1_seq, and the slot before it is checked only when the pair is not the oldest.
  logic [1:0]         cap_start_raw;
  logic [1:0]         cap_end_raw;
  logic [1:0]         cap_start;
  logic [1:0]         cap_end;
  logic [SLOT_W-1:0]  cap_start_slot [2];
  logic [SLOT_W-1:0]  cap_end_slot [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      cap_start_slot[l] = pair_slot[l] + SLOT_W'(1);
      cap_end_slot[l] = pair_slot[l] - SLOT_W'(1);
      cap_start_raw[l] = lane_take[l] && slot_derived[cap_start_slot[l]]
                         && (cap_start_slot[l] != l1_seq[SLOT_W-1:0]);
      cap_end_raw[l] = lane_take[l] && slot_derived[cap_end_slot[l]] && (pair_slot[l] != l2_seq[SLOT_W-1:0]);
    end
  end

  // FORMED PAIR REGISTER
  // The first end of a formed pair to arrive is kept here instead of in the table while the register is free, and
  // the other end completes the pair from its lane. The pair then loads straight from that lane, as a lane's own
  // pair does, or waits here formed. Neither end goes to the table, so the slot is never read. Ends that find the
  // register busy, and ends of two formed pairs in one cycle, take the table path.
  logic               part_valid;
  logic               part_complete;     // both ends in, list formed
  logic               part_end;          // the end is held, the start is missing
  logic [SLOT_W-1:0]  part_seq;
  logic [SLOT_W-1:0]  part_match;        // slot whose pair brings the missing end
  logic [63:0]        part_half;
  logic [WA-1:0]      part_cbase;
  list_t              part_list;
  logic [SLOTS-1:0]   slot_half;         // one end of the formed pair has arrived
  logic [1:0]         part_arrive;       // lane brings the missing end
  logic [1:0]         first_start;
  logic [1:0]         first_end;
  logic               part_take;
  logic               part_take_end;
  logic [SLOT_W-1:0]  part_take_seq;
  logic [SLOT_W-1:0]  part_take_match;
  logic [63:0]        part_take_half;
  logic [WA-1:0]      part_take_cbase;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      part_arrive[l] = part_valid && !part_complete && lane_take[l] && (pair_slot[l] == part_match);
      first_start[l] = cap_start_raw[l] && !slot_half[cap_start_slot[l]];
      first_end[l] = cap_end_raw[l] && !slot_half[cap_end_slot[l]];
    end
  end

  // Only a lone end in its cycle is taken, which leaves out both ends of one pair arriving together.
  always_comb begin
    logic [2:0] ends;
    ends = 3'(cap_start_raw[0]) + 3'(cap_start_raw[1]) + 3'(cap_end_raw[0]) + 3'(cap_end_raw[1]);
    part_take = !part_valid && (ends == 3'd1) && (|first_start || |first_end);
    part_take_end = |first_end;
    if (first_end[0] || first_start[0]) begin
      part_take_seq = first_end[0] ? cap_end_slot[0] : cap_start_slot[0];
      part_take_match = first_end[0] ? pair_slot[0] - SLOT_W'(2) : pair_slot[0] + SLOT_W'(2);
      part_take_half = first_end[0] ? pair_start[0] : pair_end[0];
      part_take_cbase = lane_cbase[0];
    end else begin
      part_take_seq = first_end[1] ? cap_end_slot[1] : cap_start_slot[1];
      part_take_match = first_end[1] ? pair_slot[1] - SLOT_W'(2) : pair_slot[1] + SLOT_W'(2);
      part_take_half = first_end[1] ? pair_start[1] : pair_end[1];
      part_take_cbase = lane_cbase[1];
    end
  end

  // The ends kept out of the table
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      cap_start[l] = cap_start_raw[l] && !(part_arrive[l] && part_end) && !(part_take && first_start[l]);
      cap_end[l] = cap_end_raw[l] && !(part_arrive[l] && !part_end) && !(part_take && first_end[l]);
    end
  end

  // END QUEUES
  // Index 0 is the start macro and index 1 the end macro.
  logic [1:0]         end_count [2];
  logic [SLOT_W-1:0]  end_slot [2][2];
  logic [63:0]        end_word [2][2];
  logic [1:0]         cap [2];
  logic [SLOT_W-1:0]  cap_slot [2][2];
  logic [63:0]        cap_word [2][2];
  logic [1:0]         half_write;
  logic [SLOT_W-1:0]  half_slot [2];
  logic [63:0]        half_word [2];
  logic [1:0]         direct;

  always_comb begin
    cap[0] = cap_start;
    cap[1] = cap_end;
    for (int l = 0; l < 2; l++) begin
      cap_slot[0][l] = cap_start_slot[l];
      cap_word[0][l] = pair_end[l];
      cap_slot[1][l] = cap_end_slot[l];
      cap_word[1][l] = pair_start[l];
    end
    for (int m = 0; m < 2; m++) begin
      direct[m] = 1'b0;
      half_write[m] = 1'b0;
      half_slot[m] = end_slot[m][0];
      half_word[m] = end_word[m][0];
      if (!read_go && !hold_valid && (|lane_table) == 1'b0) begin
        if (end_count[m] != 2'd0) begin
          half_write[m] = 1'b1;
        end else if (cap[m] != 2'b00) begin
          half_write[m] = 1'b1;
          direct[m] = 1'b1;
          half_slot[m] = cap[m][0] ? cap_slot[m][0] : cap_slot[m][1];
          half_word[m] = cap[m][0] ? cap_word[m][0] : cap_word[m][1];
        end
      end
    end
  end

  assign hold_valid = hold_count != 2'd0;
  assign pair_ready = !hold_valid && (end_count[0] == 2'd0) && (end_count[1] == 2'd0);
  assign table_write = !read_go && (hold_valid || (|lane_table));
  assign write_slot = hold_valid ? hold_slot[0] : (lane_table[0] ? pair_slot[0] : pair_slot[1]);
  assign write_start = hold_valid ? hold_start[0] : (lane_table[0] ? pair_start[0] : pair_start[1]);
  assign write_end = hold_valid ? hold_end[0] : (lane_table[0] ? pair_end[0] : pair_end[1]);
  // The start of a formed pair came with the pair before it, which the generator has taken once the formed slot
  // is rd_seq, so it is in the table once the start macro's queue is empty. A formed pair is read only as rd_seq.
  logic [1:0] r_count;
  logic       read_room;

  assign rd_done = slot_done[rd_seq[SLOT_W-1:0]] && (!slot_derived[rd_seq[SLOT_W-1:0]] || (end_count[0] == 2'd0));
  assign rd1_done = slot_done[rd_seq1[SLOT_W-1:0]] && !slot_derived[rd_seq1[SLOT_W-1:0]];

  // Reads go out for rd_seq and rd_seq + 1 in slot order, one a cycle, while the two result registers have room.
  assign read_seq = (t_valid || r_count != 2'd0) ? rq_seq : rd_seq;
  assign read_next = read_seq != rd_seq;
  assign read_room = (2'(t_valid) + r_count) < 2'd2;
  assign read_go = read_room && (read_next ? ((read_seq == rd_seq1) && w1_normal && rd1_done) : (w0_normal && rd_done));
  assign read_raw = slot_done[read_seq[SLOT_W-1:0]] && !slot_derived[read_seq[SLOT_W-1:0]];

  // The lanes bring pairs only while the hold register is empty, so it takes at most the two of one cycle.
  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      hold_count <= '0;
      for (int e = 0; e < 2; e++) begin
        hold_slot[e] <= '0;
        hold_start[e] <= '0;
        hold_end[e] <= '0;
      end
    end else if (hold_valid) begin
      if (table_write) begin
        hold_slot[0] <= hold_slot[1];
        hold_start[0] <= hold_start[1];
        hold_end[0] <= hold_end[1];
        hold_count <= hold_count - 2'd1;
      end
    end else if (read_go) begin
      hold_slot[0] <= lane_table[0] ? pair_slot[0] : pair_slot[1];
      hold_start[0] <= lane_table[0] ? pair_start[0] : pair_start[1];
      hold_end[0] <= lane_table[0] ? pair_end[0] : pair_end[1];
      hold_slot[1] <= pair_slot[1];
      hold_start[1] <= pair_start[1];
      hold_end[1] <= pair_end[1];
      hold_count <= 2'(lane_table[0]) + 2'(lane_table[1]);
    end else if (&lane_table) begin
      hold_slot[0] <= pair_slot[1];
      hold_start[0] <= pair_start[1];
      hold_end[0] <= pair_end[1];
      hold_count <= 2'd1;
    end
  end

  // The lanes bring ends only while both queues are empty, so a queue takes at most the two of one cycle.
  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      for (int m = 0; m < 2; m++) begin
        end_count[m] <= '0;
        end_slot[m][0] <= '0;
        end_slot[m][1] <= '0;
        end_word[m][0] <= '0;
        end_word[m][1] <= '0;
      end
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (end_count[m] != 2'd0) begin
          if (half_write[m]) begin
            end_slot[m][0] <= end_slot[m][1];
            end_word[m][0] <= end_word[m][1];
            end_count[m] <= end_count[m] - 2'd1;
          end
        end else if (cap[m] == 2'b11 && direct[m]) begin
          end_slot[m][0] <= cap_slot[m][1];
          end_word[m][0] <= cap_word[m][1];
          end_count[m] <= 2'd1;
        end else if (!direct[m]) begin
          end_slot[m][0] <= cap[m][0] ? cap_slot[m][0] : cap_slot[m][1];
          end_word[m][0] <= cap[m][0] ? cap_word[m][0] : cap_word[m][1];
          end_slot[m][1] <= cap_slot[m][1];
          end_word[m][1] <= cap_word[m][1];
          end_count[m] <= 2'(cap[m][0]) + 2'(cap[m][1]);
        end
      end
    end
  end

  logic [63:0] table_start;
  logic [63:0] table_end;

  sram_256x64 u_table_start (
    .clk        (clk),
    .enable     (table_write || half_write[0] || read_go),
    .write      (table_write || half_write[0]),
    .address    (table_write ? write_slot : (half_write[0] ? half_slot[0] : read_seq[SLOT_W-1:0])),
    .write_data (table_write ? write_start : half_word[0]),
    .read_data  (table_start)
  );

  sram_256x64 u_table_end (
    .clk        (clk),
    .enable     (table_write || half_write[1] || read_go),
    .write      (table_write || half_write[1]),
    .address    (table_write ? write_slot : (half_write[1] ? half_slot[1] : read_seq[SLOT_W-1:0])),
    .write_data (table_write ? write_end : half_word[1]),
    .read_data  (table_end)
  );

  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      slot_done <= '0;
      slot_derived <= '0;
      slot_half <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (cap_start_raw[l]) begin
          slot_half[cap_start_slot[l]] <= 1'b1;
        end
        if (cap_end_raw[l]) begin
          slot_half[cap_end_slot[l]] <= 1'b1;
        end
      end
      if (derive) begin
        slot_half[s1_slot] <= 1'b0;
      end
      if (table_write) begin
        slot_done[write_slot] <= 1'b1;
      end
      if (half_write[1]) begin
        slot_done[half_slot[1]] <= 1'b1;
      end
      if (accept) begin
        slot_derived[l1_seq[SLOT_W-1:0]] <= 1'b0;
      end
      if (derive) begin
        slot_derived[s1_slot] <= 1'b1;
      end
      if (read_go) begin
        slot_done[read_seq[SLOT_W-1:0]] <= 1'b0;
      end
    end
  end

  // TABLE READ PIPELINE
  // The result registers hold their lists formed, in slot order, so a list from the table loads like one from
  // the buffer.
  logic [WA-1:0]   t_cbase;
  info_t           t_info;
  logic [SLOT_W:0] t_seq;
  logic [SLOT_W:0] r_seq [2];
  list_t           r_list [2];
  list_t           t_list;
  logic            r_hit0;               // r_list[0] is for rd_seq
  logic            r_hit1;               // a result is for rd_seq + 1
  list_t           r_pick1;
  logic [1:0]      r_pop;

  assign r_valid = r_count != 2'd0;
  assign r_hit0 = r_valid && (r_seq[0] == rd_seq);
  assign r_hit1 = (r_valid && (r_seq[0] == rd_seq1)) || ((r_count == 2'd2) && (r_seq[1] == rd_seq1));
  assign r_pick1 = (r_seq[0] == rd_seq1) ? r_list[0] : r_list[1];

  always_comb begin
    logic [WA:0]  column;
    logic [64:0]  degree;
    column = {1'b0, t_cbase} + {1'b0, table_start[WA-1:0]};
    degree = {1'b0, table_end} - {1'b0, table_start};
    t_list = list_of(t_info, degree[64], table_end == table_start, column[WA] || (|table_start[63:WA]),
                     column[WA-1:0], degree[63:0]);
  end

  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      t_valid <= 1'b0;
      t_cbase <= '0;
      t_info <= '0;
      t_seq <= '0;
      rq_seq <= '0;
      r_count <= '0;
      r_seq[0] <= '0;
      r_seq[1] <= '0;
      r_list[0] <= '0;
      r_list[1] <= '0;
    end else begin
      t_valid <= read_go;
      if (read_go) begin
        t_cbase <= cq_cbase[read_next ? w1.cmd : w0.cmd];
        t_info <= read_next ? w1 : w0;
        t_seq <= read_seq;
        rq_seq <= read_seq + 1'b1;
      end

      // Loads take results from the front, and a read's result joins behind what is left.
      case (r_pop)
        2'd1: begin
          r_seq[0] <= r_seq[1];
          r_list[0] <= r_list[1];
        end
        default: ;
      endcase
      if (t_valid) begin
        if (r_count == r_pop) begin
          r_seq[0] <= t_seq;
          r_list[0] <= t_list;
        end else begin
          r_seq[1] <= t_seq;
          r_list[1] <= t_list;
        end
      end
      r_count <= r_count - r_pop + 2'(t_valid);
    end
  end

  // FORMED PAIR FORMS
  // The missing end comes on a lane and is formed with the held end as a lane's own pair is, with near_cbase, and
  // in full for the register.
  logic        part_hit0;                // formed pair for rd_seq, loads from its lane
  logic        part_hit1;
  logic        part_ready0;              // formed pair for rd_seq, waiting formed
  logic        part_ready1;
  list_t       part_lane_list;
  list_t       part_full_list;
  logic        part_at0;
  logic        part_at1;

  assign part_at0 = part_seq == rd_seq[SLOT_W-1:0];
  assign part_at1 = part_seq == rd_seq1[SLOT_W-1:0];
  assign part_ready0 = part_valid && part_complete && part_at0;
  assign part_ready1 = part_valid && part_complete && part_at1;

  always_comb begin
    logic [63:0]         start_word [2];
    logic [63:0]         end_word [2];
    logic [1:0]          compact;
    logic [63:0]         arrive_start;
    logic [63:0]         arrive_end;
    logic [WA:0]         near_column;
    logic [WA:0]         column;
    logic [DEGREE_W:0]   degree;
    logic [64:0]         full_degree;
    for (int l = 0; l < 2; l++) begin
      start_word[l] = part_end ? pair_end[l] : part_half;
      end_word[l] = part_end ? part_half : pair_start[l];
      compact[l] = end_word[l][63:DEGREE_W] == start_word[l][63:DEGREE_W];
    end
    part_hit0 = (part_arrive[0] && compact[0]) || (part_arrive[1] && compact[1]);
    part_hit0 = part_hit0 && part_at0 && near_ok0;
    part_hit1 = (part_arrive[0] && compact[0]) || (part_arrive[1] && compact[1]);
    part_hit1 = part_hit1 && part_at1 && near_ok1;

    arrive_start = part_arrive[0] ? start_word[0] : start_word[1];
    arrive_end = part_arrive[0] ? end_word[0] : end_word[1];
    near_column = {1'b0, near_cbase} + {1'b0, arrive_start[WA-1:0]};
    degree = {1'b0, arrive_end[DEGREE_W-1:0]} - {1'b0, arrive_start[DEGREE_W-1:0]};
    part_lane_list = list_of('{kind: SLOT_NORMAL, last: 1'b0, cmd: '0}, degree[DEGREE_W],
                             arrive_end[DEGREE_W-1:0] == arrive_start[DEGREE_W-1:0],
                             near_column[WA] || (|arrive_start[63:WA]), near_column[WA-1:0],
                             64'(degree[DEGREE_W-1:0]));

    column = {1'b0, part_cbase} + {1'b0, arrive_start[WA-1:0]};
    full_degree = {1'b0, arrive_end} - {1'b0, arrive_start};
    part_full_list = list_of('{kind: SLOT_NORMAL, last: 1'b0, cmd: '0}, full_degree[64], arrive_end == arrive_start,
                             column[WA] || (|arrive_start[63:WA]), column[WA-1:0], full_degree[63:0]);
  end

  // LOADING
  // The list registers take the lists of rd_seq and rd_seq + 1 in order, from the buffer, the table read
  // register, a lane, the formed pair register or, for an empty or token slot, with no pair at all.
  logic   ready0;
  logic   ready1;
  list_t  new0;
  list_t  new1;
  logic   load0;
  logic   load1;
  logic [1:0] load_room;

  always_comb begin
    ready0 = 1'b0;
    new0 = list_alone(w0);
    if (w0_valid && !w0_normal) begin
      ready0 = 1'b1;
    end else if (w0_normal && buffer_hit0) begin
      ready0 = 1'b1;
      new0 = list_of(w0, buffer_pair0.order, buffer_pair0.none, buffer_pair0.wrap, buffer_pair0.column,
                     64'(buffer_pair0.degree));
    end else if (w0_normal && r_hit0) begin
      ready0 = 1'b1;
      new0 = r_list[0];
    end else if (w0_normal && lane_hit0[0]) begin
      ready0 = 1'b1;
      new0 = lane_list[0];
    end else if (w0_normal && lane_hit0[1]) begin
      ready0 = 1'b1;
      new0 = lane_list[1];
    end else if (w0_normal && part_ready0) begin
      ready0 = 1'b1;
      new0 = part_list;
      new0.last = w0.last;
    end else if (w0_normal && part_hit0) begin
      ready0 = 1'b1;
      new0 = part_lane_list;
      new0.last = w0.last;
    end

    ready1 = 1'b0;
    new1 = list_alone(w1);
    if (w1_valid && !w1_normal) begin
      ready1 = 1'b1;
    end else if (w1_normal && buffer_hit1) begin
      ready1 = 1'b1;
      new1 = list_of(w1, buffer_pair1.order, buffer_pair1.none, buffer_pair1.wrap, buffer_pair1.column,
                     64'(buffer_pair1.degree));
    end else if (w1_normal && r_hit1) begin
      ready1 = 1'b1;
      new1 = r_pick1;
    end else if (w1_normal && lane_hit1[0]) begin
      ready1 = 1'b1;
      new1 = lane_list[0];
    end else if (w1_normal && lane_hit1[1]) begin
      ready1 = 1'b1;
      new1 = lane_list[1];
    end else if (w1_normal && part_ready1) begin
      ready1 = 1'b1;
      new1 = part_list;
      new1.last = w1.last;
    end else if (w1_normal && part_hit1) begin
      ready1 = 1'b1;
      new1 = part_lane_list;
      new1.last = w1.last;
    end
  end

  assign load0 = ready0 && (load_room != 2'd0);
  assign load1 = load0 && ready1 && (load_room == 2'd2);
  assign rd_adv = {1'b0, load0} + {1'b0, load1};
  assign r_pop = 2'(load0 && !buffer_hit0 && r_hit0) + 2'(load1 && !buffer_hit1 && r_hit1);

  // FORMED PAIR REGISTER UPDATE
  // A slot's own pair, buffer entry or table result never exists for a formed slot, so the register's two forms are
  // the only sources that can load it.
  logic part_loaded;

  assign part_loaded = (load0 && (part_ready0 || part_hit0)) || (load1 && (part_ready1 || part_hit1));

  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      part_valid <= 1'b0;
      part_complete <= 1'b0;
      part_end <= 1'b0;
      part_seq <= '0;
      part_match <= '0;
      part_half <= '0;
      part_cbase <= '0;
      part_list <= '0;
    end else begin
      if (part_take) begin
        part_valid <= 1'b1;
        part_complete <= 1'b0;
        part_end <= part_take_end;
        part_seq <= part_take_seq;
        part_match <= part_take_match;
        part_half <= part_take_half;
        part_cbase <= part_take_cbase;
      end else if (part_loaded) begin
        part_valid <= 1'b0;
      end else if (|part_arrive) begin
        part_complete <= 1'b1;
      end
      if (|part_arrive) begin
        part_list <= part_full_list;
      end
    end
  end

  // PAIR BUFFER UPDATE
  // A pair loaded straight from its lane also writes its entry's data but leaves it invalid, which keeps the
  // load decision off the enables of the data flops.
  logic [1:0] lane_loaded;

  assign lane_loaded[0] = (load0 && !buffer_hit0 && !r_hit0 && lane_hit0[0])
                        || (load1 && !buffer_hit1 && !r_hit1 && lane_hit1[0]);
  assign lane_loaded[1] = (load0 && !buffer_hit0 && !r_hit0 && !lane_hit0[0] && lane_hit0[1])
                        || (load1 && !buffer_hit1 && !r_hit1 && !lane_hit1[0] && lane_hit1[1]);

  // The entries' data needs no reset, because an entry is read only while valid.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (lane_take[l] && lane_near[l] && lane_compact[l]) begin
        buffer[lane_entry[l][0]][lane_entry[l][ENTRY_W-1:1]] <= lane_formed[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      buffer_valid <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (lane_take[l] && lane_near[l] && lane_compact[l] && !lane_loaded[l]) begin
          buffer_valid[lane_entry[l][0]][lane_entry[l][ENTRY_W-1:1]] <= 1'b1;
        end
      end
      if (load0 && buffer_hit0) begin
        buffer_valid[rd_entry[0]][rd_entry[ENTRY_W-1:1]] <= 1'b0;
      end
      if (load1 && buffer_hit1) begin
        buffer_valid[rd_entry1[0]][rd_entry1[ENTRY_W-1:1]] <= 1'b0;
      end
    end
  end

  // WAITING PAIRS
  // Level 1 takes no vertex while PAIR_BOUND pairs wait in the buffer, the hold register or the table and the
  // pair for rd_seq is one of them. The lead over rd_seq then stays close to the vertices in flight, so that
  // arriving pairs fall within the buffer. Pairs waiting behind a late pair do not hold level 1, because that
  // would only starve the generator a round trip later.
  logic [SLOT_W:0]  pairs_waiting;
  logic [SLOT_W:0]  waiting_next;
  logic [1:0]       pairs_kept;
  logic [1:0]       pairs_taken;
  logic             rd_waiting;

  assign pairs_kept = {1'b0, lane_take[0] && !lane_loaded[0]} + {1'b0, lane_take[1] && !lane_loaded[1]};
  assign pairs_taken = {1'b0, read_go && read_raw} + {1'b0, load0 && buffer_hit0} + {1'b0, load1 && buffer_hit1};
  assign waiting_next = pairs_waiting + (SLOT_W + 1)'(pairs_kept) - (SLOT_W + 1)'(pairs_taken);
  assign rd_waiting = buffer_hit0 || rd_done || r_hit0;

  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      pairs_waiting <= '0;
      l1_hold <= 1'b0;
    end else begin
      pairs_waiting <= waiting_next;
      l1_hold <= (waiting_next >= (SLOT_W + 1)'(PAIR_BOUND)) && rd_waiting;
    end
  end

  // LIST REGISTERS
  // c holds the list being split into line requests and p the list after it.
  logic             c_valid;
  logic             c_first;
  list_t            c_list;
  logic             p_valid;
  list_t            p_list;

  // LINE SPLIT
  logic             hi_zero;
  logic             hi_one;
  logic [3:0]       room;
  logic [3:0]       sum_low;
  logic             list_end;
  logic [3:0]       chunk_words;
  logic [60:0]      rem_hi_next;
  logic [2:0]       rem_lo_next;

  assign hi_zero = (c_list.rem[63:3] == 61'd0);
  assign hi_one = (c_list.rem[63:3] == 61'd1);
  assign room = 4'd8 - {1'b0, c_list.word};
  assign sum_low = {1'b0, c_list.rem[2:0]} + {1'b0, c_list.word};
  assign list_end = c_list.empty || (hi_zero ? ({1'b0, c_list.rem[2:0]} <= room) : (hi_one && !sum_low[3] && (sum_low[2:0] == 3'd0)));

  always_comb begin
    if (c_list.empty) begin
      chunk_words = 4'd1;
    end else if (hi_zero && ({1'b0, c_list.rem[2:0]} <= room)) begin
      chunk_words = {1'b0, c_list.rem[2:0]};
    end else begin
      chunk_words = room;
    end
  end

  // A chunk takes at most one line from the upper part of the count, because only the first line of a list starts past word 0.
  assign rem_hi_next = sum_low[3] ? c_list.rem[63:3] : c_list.rem[63:3] - 61'd1;
  assign rem_lo_next = sum_low[2:0];

  // JOIN
  // The next list joins the request when it belongs to the same command, is not empty and starts at the word after
  // the current list's last word in the same line. It then contributes its words up to the line end.
  logic             join_go;
  logic             next_hi_zero;
  logic [3:0]       next_room;
  logic             next_end;
  logic [3:0]       next_words;
  logic [3:0]       next_sum;
  logic [60:0]      next_hi_rest;
  logic [2:0]       next_lo_rest;

  assign join_go = c_valid && p_valid && !c_list.empty && !c_list.last && !p_list.empty && hi_zero && !sum_low[3]
                   && (p_list.word == sum_low[2:0]) && (p_list.line == c_list.line);
  assign next_hi_zero = (p_list.rem[63:3] == 61'd0);
  assign next_room = 4'd8 - {1'b0, p_list.word};
  assign next_end = next_hi_zero && ({1'b0, p_list.rem[2:0]} <= next_room);
  assign next_words = next_end ? {1'b0, p_list.rem[2:0]} : next_room;
  assign next_sum = {1'b0, p_list.rem[2:0]} + {1'b0, p_list.word};
  assign next_hi_rest = next_sum[3] ? p_list.rem[63:3] : p_list.rem[63:3] - 61'd1;
  assign next_lo_rest = next_sum[2:0];

  // ALLOCATION REGISTER
  logic             a_valid;
  logic             a_empty;
  logic [1:0]       a_ends;          // lists that end in the request
  logic [3:0]       a_split;         // positions of the first list
  logic [3:0]       a_count;
  logic [7:0]       a_eov;
  logic             a_eoc;
  logic [LA-1:0]    a_line;
  logic [2:0]       a_first;
  logic [2:0]       a_last;
  logic             a_join;
  logic             a_fire;
  logic             chunk_go;
  logic [3:0]       total_words;
  logic [7:0]       eov_mask;

  assign a_fire = a_valid && alloc_ready && (a_empty || l2_in_ready);
  assign chunk_go = c_valid && (!a_valid || a_fire);
  assign total_words = chunk_words + (join_go ? next_words : 4'd0);

  always_comb begin
    eov_mask = '0;
    if (list_end && !c_list.token)
      eov_mask[3'(chunk_words - 4'd1)] = 1'b1;
    if (join_go && next_end)
      eov_mask[3'(total_words - 4'd1)] = 1'b1;
  end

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
      a_ends <= '0;
      a_split <= '0;
      a_count <= '0;
      a_eov <= '0;
      a_eoc <= 1'b0;
      a_line <= '0;
      a_first <= '0;
      a_last <= '0;
      a_join <= 1'b0;
    end else if (chunk_go) begin
      a_valid <= 1'b1;
      a_empty <= c_list.empty;
      a_ends <= {1'b0, list_end} + {1'b0, join_go && next_end};
      a_split <= chunk_words;
      a_count <= total_words;
      a_eov <= eov_mask;
      a_eoc <= (list_end && c_list.last) || (join_go && next_end && p_list.last);
      a_line <= c_list.line;
      a_first <= c_list.word;
      a_last <= 3'(c_list.word + total_words[2:0] - 3'd1);
      a_join <= join_go;
    end else if (a_fire) begin
      a_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      l2_seq <= '0;
    end else if (a_fire) begin
      l2_seq <= l2_seq + (SLOT_W + 1)'(a_ends);
    end
  end

  // LIST REGISTER UPDATE
  // After this cycle's request, `kept` lists stay: the current list when it has more lines, or the next list,
  // whole or after its joined words. Loaded lists fill the registers behind them.
  logic [1:0]  listed;
  logic [1:0]  used;
  logic [1:0]  kept;
  list_t       c_stepped;
  list_t       p_stepped;

  assign listed = {1'b0, c_valid} + {1'b0, p_valid};
  assign used = !chunk_go ? 2'd0 : (!list_end ? 2'd0 : ((join_go && next_end) ? 2'd2 : 2'd1));
  assign kept = listed - used;
  assign load_room = 2'd2 - kept;

  always_comb begin
    c_stepped = c_list;
    c_stepped.line = c_list.line + 1'b1;
    c_stepped.word = 3'd0;
    c_stepped.rem = {rem_hi_next, rem_lo_next};
    p_stepped = p_list;
    p_stepped.line = p_list.line + 1'b1;
    p_stepped.word = 3'd0;
    p_stepped.rem = {next_hi_rest, next_lo_rest};
  end

  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      c_valid <= 1'b0;
      c_first <= 1'b0;
      c_list <= '0;
      p_valid <= 1'b0;
      p_list <= '0;
    end else begin
      if (used == 2'd0) begin
        if (chunk_go) begin
          c_list <= c_stepped;
          c_first <= 1'b0;
        end
        if (!c_valid) begin
          c_valid <= load0;
          c_first <= 1'b1;
          c_list <= new0;
          p_valid <= load1;
          p_list <= new1;
        end else if (!p_valid) begin
          p_valid <= load0;
          p_list <= new0;
        end
      end else if (kept == 2'd1) begin
        c_list <= join_go ? p_stepped : p_list;
        c_first <= !join_go;
        p_valid <= load0;
        p_list <= new0;
      end else begin
        c_valid <= load0;
        c_first <= 1'b1;
        c_list <= new0;
        p_valid <= load1;
        p_list <= new1;
      end
    end
  end

  // COUNTERS AND ERRORS
  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      cnt_vertex <= 1'b0;
      cnt_join <= '0;
      err_vertex_range <= 1'b0;
      err_pair_order <= 1'b0;
      err_addr_wrap <= 1'b0;
    end else begin
      cnt_vertex <= accept && !fv_token;
      cnt_join <= 2'(a_fire && a_join) + 2'(absorb) + (derive ? 2'd2 : 2'd0);
      err_vertex_range <= accept && !fv_token && fv_bad;
      err_pair_order <= chunk_go && c_first && c_list.order;
      err_addr_wrap <= (accept && !fv_token && !fv_bad && pair_word[WA])
                    || l1_wrap
                    || (chunk_go && c_first && c_list.wrap)
                    || (chunk_go && join_go && p_list.wrap)
                    || (chunk_go && !list_end && (&c_list.line))
                    || (chunk_go && join_go && !next_end && (&c_list.line));
    end
  end

`ifndef SYNTHESIS
  // FORMED PAIR REGISTER CHECK
  // The end that completes the held pair must be one that the table path would have taken, and a slot that the
  // register holds is never read from the table.
  // Like the count check below, it waits while the state is unknown after a memory reset alone.
  always_ff @(posedge clk) begin
    if (!pipe_rst && !$isunknown({part_arrive, part_end, part_valid, part_seq, cap_start_raw, cap_end_raw, read_go,
                                  read_seq})) begin
      for (int l = 0; l < 2; l++) begin
        assert (!part_arrive[l] || (part_end ? cap_start_raw[l] : cap_end_raw[l]))
          else $fatal(1, "lane %0d pair for slot %0d completes held slot %0d without its end", l, pair_slot[l],
                      part_seq);
      end
      assert (!(read_go && part_valid && (read_seq[SLOT_W-1:0] == part_seq)))
        else $fatal(1, "table read of slot %0d, which the formed pair register holds", part_seq);
    end
  end

  // WAITING COUNT CHECK
  // The count stays unknown after a memory reset alone while the command side has never been reset.
  always_ff @(posedge clk) begin
    if (!pipe_rst && !$isunknown(pairs_waiting)) begin
      assert (pairs_waiting == (SLOT_W + 1)'($countones(buffer_valid) + $countones(slot_done & ~slot_derived)
                                             + 32'(hold_count)))
        else $fatal(1, "%0d pairs counted as waiting, %0d in the buffer, hold register and table", pairs_waiting,
                    $countones(buffer_valid) + $countones(slot_done & ~slot_derived) + 32'(hold_count));
    end
  end
`endif

endmodule
