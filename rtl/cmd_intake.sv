// Command queue, frontier line fetch and frontier buffer.
module cmd_intake
  import ge_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  pipe_rst,
  input  logic                  pipe_rst_copy,

  // COMMAND PORT
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [127:0]          cmd_data,
  input  logic                  await_marker,

  // FRONTIER LINE REQUESTS
  output logic                  fr_valid,
  input  logic                  fr_ready,
  output logic [LA-1:0]         fr_line,
  output rec_t                  fr_rec,

  // FRONTIER WORDS
  input  logic [3:0]            fb_wr_en,
  input  logic [FB_W-1:0]       fb_wr_idx [4],
  input  logic [63:0]           fb_wr_data [4],

  // VERTEX STREAM
  output logic                  fv_valid,
  input  logic                  fv_ready,
  output logic [WA-1:0]         fv_id,
  output logic                  fv_bad,
  output logic                  fv_token,
  output logic [CQ_W-1:0]       fv_cmd,
  output logic                  fv_last,
  output logic [3:0][WA-1:0]    cq_rpbase,
  output logic [3:0][WA-1:0]    cq_cbase,

  // COMMAND BOOKKEEPING
  output logic                  cmd_head_abort,
  input  logic                  cmd_retire,

  // COUNTERS, ERRORS AND STATUS
  output logic                  cnt_cmd,
  output logic                  err_addr_wrap,
  output logic                  err_mem_reset,
  output logic                  st_busy,
  output logic                  st_queue_full,
  output logic [2:0]            st_queued
);

  // INPUT REGISTER
  logic         in_valid;
  logic [126:0] in_data;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      in_valid <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= cmd_valid & cmd_ready;
      if (cmd_ready) begin
        in_data <= cmd_data[126:0];
      end
    end
  end

  // COMMAND QUEUE
  logic [3:0][WA-1:0] q_fbase;
  logic [3:0][15:0]   q_count;
  logic [3:0]         q_abort;
  logic [CQ_W-1:0]    q_head;
  logic [CQ_W-1:0]    q_tail;
  logic [2:0]         q_used;
  logic [2:0]         q_used_next;
  logic               retire;

  assign retire = cmd_retire & (q_used != 3'd0);
  assign q_used_next = q_used + {2'b00, in_valid} - {2'b00, retire};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      q_fbase <= '0;
      cq_rpbase <= '0;
      cq_cbase <= '0;
      q_count <= '0;
      q_abort <= '0;
      q_head <= '0;
      q_tail <= '0;
      q_used <= '0;
    end else begin
      // A memory reset aborts every command accepted so far.
      if (pipe_rst_copy) begin
        q_abort <= '1;
      end

      if (in_valid) begin
        q_fbase[q_tail] <= in_data[36:0];
        cq_rpbase[q_tail] <= in_data[73:37];
        cq_cbase[q_tail] <= in_data[110:74];
        q_count[q_tail] <= in_data[126:111];
        q_abort[q_tail] <= pipe_rst_copy;
        q_tail <= q_tail + 1'b1;
      end

      if (retire) begin
        q_head <= q_head + 1'b1;
      end

      q_used <= q_used_next;
    end
  end

  // The input register always finds room, because the ready flop counts it as a queue entry.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= !pipe_rst_copy && !await_marker && (q_used_next + {2'b00, cmd_valid & cmd_ready} < 3'd4);
    end
  end

  assign cmd_head_abort = (q_used != 3'd0) && q_abort[q_head];

  // MEMORY RESET FLAG
  logic core_rst_q;

  // The cycle after a core reset is not flagged, because the two reset synchronisers may release a cycle apart.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_rst_q <= 1'b1;
      err_mem_reset <= 1'b0;
    end else begin
      core_rst_q <= 1'b0;
      err_mem_reset <= pipe_rst_copy && !core_rst_q;
    end
  end

  // STATUS
  assign cnt_cmd = in_valid;
  // The command in the input register counts as queued from the cycle after it is taken.
  assign st_queued = q_used + {2'b00, in_valid};
  assign st_busy = (st_queued != 3'd0);
  assign st_queue_full = (st_queued == 3'd4);

  // FRONTIER BUFFER STATE
  logic [FB_DEPTH-1:0]                fb_valid;
  logic [FB_DEPTH-1:0][WA-1:0]        fb_id;
  logic [FB_DEPTH-1:0]                fb_bad;
  logic [FB_DEPTH-1:0]                fb_token;
  logic [FB_DEPTH-1:0][CQ_W-1:0]      fb_cmd;
  logic [FB_DEPTH-1:0]                fb_last;
  logic [FB_W-1:0]                    fb_head;
  logic [FB_W-1:0]                    fb_tail;
  logic [FB_W:0]                      fb_used;

  // FETCH STATE
  logic             fetch_active;
  logic [CQ_W-1:0]  fetch_cmd;
  logic [2:0]       fetch_todo;
  logic [WA-1:0]    fetch_addr;
  logic [15:0]      fetch_left;

  // CHUNK SIZE
  logic [2:0]       first_word;
  logic [3:0]       room;
  logic             token;
  logic             final_chunk;
  logic [3:0]       chunk_words;
  logic             fb_has_room;
  logic             fr_free;
  logic             chunk_go;
  logic [FB_W:0]    fb_free;

  assign first_word = fetch_addr[2:0];
  assign room = 4'd8 - {1'b0, first_word};
  assign token = (fetch_left == 16'd0);
  assign final_chunk = token || ((fetch_left[15:4] == 12'd0) && (fetch_left[3:0] <= room));

  always_comb begin
    if (token) begin
      chunk_words = 4'd1;
    end else if (final_chunk) begin
      chunk_words = fetch_left[3:0];
    end else begin
      chunk_words = room;
    end
  end

  assign fb_free = 8'(FB_DEPTH) - fb_used;
  assign fb_has_room = (fb_free >= {4'b0000, chunk_words});
  assign fr_free = !fr_valid || fr_ready;
  assign chunk_go = fetch_active && fb_has_room && (token || fr_free);

  // POP
  logic pop;

  assign pop = fb_valid[fb_head] && (!fv_valid || fv_ready);

  // FETCH SEQUENCING
  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      fetch_active <= 1'b0;
      fetch_todo <= '0;
      fetch_addr <= '0;
      fetch_left <= '0;
      if (core_rst) begin
        fetch_cmd <= '0;
      end else begin
        fetch_cmd <= q_tail + {1'b0, in_valid};
      end
    end else begin
      if (!fetch_active && (fetch_todo != 3'd0)) begin
        fetch_active <= 1'b1;
        fetch_addr <= q_fbase[fetch_cmd];
        fetch_left <= q_count[fetch_cmd];
      end

      if (chunk_go) begin
        fetch_addr <= {fetch_addr[WA-1:3] + 1'b1, 3'b000};
        fetch_left <= fetch_left - {12'd0, chunk_words};
        if (final_chunk) begin
          fetch_active <= 1'b0;
          fetch_cmd <= fetch_cmd + 1'b1;
        end
      end

      fetch_todo <= fetch_todo + {2'b00, in_valid} - {2'b00, chunk_go & final_chunk};
    end
  end

  // LINE REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      fr_valid <= 1'b0;
      fr_line <= '0;
      fr_rec <= '0;
      err_addr_wrap <= 1'b0;
    end else begin
      err_addr_wrap <= chunk_go && !final_chunk && (&fetch_addr[WA-1:3]);

      if (chunk_go && !token) begin
        fr_valid <= 1'b1;
        fr_line <= fetch_addr[WA-1:3];
        fr_rec.level <= LVL_FRONTIER;
        fr_rec.kind <= KIND_PAIRS;
        fr_rec.index <= {3'b000, fb_tail};
        fr_rec.first <= first_word;
        fr_rec.last <= 3'(first_word + chunk_words[2:0] - 3'd1);
        fr_rec.spare <= '0;
      end else if (fr_ready) begin
        fr_valid <= 1'b0;
      end
    end
  end

  // FRONTIER WRITE LANES
  // The words of one beat always go to consecutive entries, so each write is steered to the lane of its
  // entry index modulo 4, and every entry then has a single data source.
  logic [3:0]          lane_en;
  logic [FB_W-3:0]     lane_row [4];
  logic [WA-1:0]       lane_id [4];
  logic [3:0]          lane_bad;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_en[lane] = 1'b0;
      lane_row[lane] = '0;
      lane_id[lane] = '0;
      lane_bad[lane] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (fb_wr_en[p] && (fb_wr_idx[p][1:0] == 2'(lane))) begin
          lane_en[lane] = 1'b1;
          lane_row[lane] = fb_wr_idx[p][FB_W-1:2];
          lane_id[lane] = fb_wr_data[p][WA-1:0];
          lane_bad[lane] = |fb_wr_data[p][63:WA];
        end
      end
    end
  end

  // FRONTIER BUFFER
  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      fb_valid <= '0;
      fb_id <= '0;
      fb_bad <= '0;
      fb_token <= '0;
      fb_cmd <= '0;
      fb_last <= '0;
      fb_head <= '0;
      fb_tail <= '0;
      fb_used <= '0;
    end else begin
      // Reservation
      if (chunk_go) begin
        for (int i = 0; i < 8; i++) begin
          if (i < int'(chunk_words)) begin
            fb_cmd[fb_tail + FB_W'(i)] <= fetch_cmd;
            fb_token[fb_tail + FB_W'(i)] <= token;
            fb_last[fb_tail + FB_W'(i)] <= final_chunk && (i == int'(chunk_words) - 1);
          end
        end
        if (token) begin
          fb_valid[fb_tail] <= 1'b1;
        end
        fb_tail <= fb_tail + FB_W'(chunk_words);
      end

      // Words from the response path
      for (int i = 0; i < FB_DEPTH; i++) begin
        if (lane_en[i % 4] && (lane_row[i % 4] == (FB_W-2)'(i / 4))) begin
          fb_valid[i] <= 1'b1;
          fb_id[i] <= lane_id[i % 4];
          fb_bad[i] <= lane_bad[i % 4];
        end
      end

      if (pop) begin
        fb_valid[fb_head] <= 1'b0;
        fb_head <= fb_head + 1'b1;
      end

      fb_used <= fb_used + (chunk_go ? {4'b0000, chunk_words} : 8'd0) - {7'd0, pop};
    end
  end

  // VERTEX STREAM REGISTER
  always_ff @(posedge clk) begin
    if (pipe_rst) begin
      fv_valid <= 1'b0;
      fv_id <= '0;
      fv_bad <= 1'b0;
      fv_token <= 1'b0;
      fv_cmd <= '0;
      fv_last <= 1'b0;
    end else begin
      if (pop) begin
        fv_valid <= 1'b1;
        fv_id <= fb_id[fb_head];
        fv_bad <= fb_bad[fb_head];
        fv_token <= fb_token[fb_head];
        fv_cmd <= fb_cmd[fb_head];
        fv_last <= fb_last[fb_head];
      end else if (fv_ready) begin
        fv_valid <= 1'b0;
      end
    end
  end

endmodule
