module ge_mem_model (
  input  logic         mem_clk,
  input  logic         mem_rst_n,
  input  logic         mem_req_valid,
  output logic         mem_req_ready,
  input  logic [39:0]  mem_req_addr,
  input  logic [5:0]   mem_req_tag,
  output logic         mem_rsp_valid,
  input  logic         mem_rsp_ready,
  output logic [255:0] mem_rsp_data,
  output logic [5:0]   mem_rsp_tag,
  output logic         mem_rsp_last,
  input  logic         checks_on,
  input  int           seed,
  input  int           latency_ps,     // fixed part of the round trip
  input  int           jitter_ps,      // random extra per line
  input  int           reorder,        // lines eligible at once are picked at random among the first this many
  input  int           req_ready_pct,
  input  int           req_limit,      // no more than this many lines accepted and unanswered
  input  int           rsp_gap_pct,    // idle cycle before a line
  input  int           beat_gap_pct,   // idle cycle between the two beats of a line
  input  logic         rsp_hold,
  input  logic         hold_region,    // hold only the lines from hold_from to hold_to
  input  logic [33:0]  hold_from,
  input  logic [33:0]  hold_to,
  input  int           rsp_spacing,    // idle cycles after every line
  input  int           batch,          // nonzero: wait for this many eligible lines, then send them by address
  input  int           batch_order,    // 0 ascending, 1 descending
  input  int           inject_at,      // line number (counted at its first beat) of the first damaged line
  input  logic [31:0]  inject_modes,   // four bits a line from inject_at on, 0 ends the sequence
  output int           accepted,
  output int           outstanding,
  output int           lines_started,
  output int           rsp_stall_cycles
);
  import ge_ref_pkg::*;

  typedef struct packed {
    bit [33:0] line;
    bit [5:0]  tag;
    bit [63:0] due_ps;
  } pending_t;

  pending_t   queue[$];
  bit         tag_out [64];
  longint     tag_sent_ps [64];
  Rng         rng;

  bit         active = 1'b0;       // a line is being returned
  bit         beat_index = 1'b0;
  pending_t   current;
  bit [5:0]   tag_beat [2];
  bit         last_beat [2];
  bit         fire = 1'b0;         // beat on the port transfers at the coming edge
  bit         gap_pending = 1'b0;
  int         spacing_left = 0;
  bit         req_hold_check = 1'b0;
  logic [45:0] req_held = '0;
  longint     batch_wait_start = -1;
  int         batch_left = 0;      // lines of a formed batch still to send
  int         reset_cycles = 0;

  initial begin
    mem_req_ready = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_data = '0;
    mem_rsp_tag = '0;
    mem_rsp_last = 1'b0;
    accepted = 0;
    outstanding = 0;
    lines_started = 0;
    rsp_stall_cycles = 0;
    foreach (tag_out[i]) begin
      tag_out[i] = 1'b0;
      tag_sent_ps[i] = -64'sd1_000_000_000;
    end
  end

  function automatic bit [5:0] unknown_tag(longint now_ps);
    for (int t = 0; t < 64; t++)
      if (!tag_out[t] && now_ps - tag_sent_ps[t] > 4_000_000)
        return 6'(t);
    fail("memory model: no idle tag left to damage a line with");
    return 6'd63;
  endfunction

  // Index into queue of the next line to return, or -1.
  function automatic int pick_line(longint now_ps);
    int eligible[$];
    int chosen;
    foreach (queue[i])
      if (longint'(queue[i].due_ps) <= now_ps &&
          !(hold_region && queue[i].line >= hold_from && queue[i].line <= hold_to))
        eligible.push_back(i);
    if (eligible.size() == 0)
      return -1;
    if (batch > 0) begin
      if (batch_left > 0) begin
        batch_left--;
      end else if (eligible.size() >= batch) begin
        batch_left = batch - 1;
      end else begin
        if (batch_wait_start < 0)
          batch_wait_start = now_ps;
        if (now_ps - batch_wait_start < 400_000)
          return -1;
      end
      batch_wait_start = -1;
      chosen = eligible[0];
      for (int k = 1; k < eligible.size() && k < batch; k++)
        if ((batch_order == 0) ? (queue[eligible[k]].line < queue[chosen].line)
                               : (queue[eligible[k]].line > queue[chosen].line))
          chosen = eligible[k];
      return chosen;
    end
    if (reorder <= 1)
      return eligible[0];
    return eligible[rng.below(unsigned'((eligible.size() < reorder) ? eligible.size() : reorder))];
  endfunction

  function automatic void load_beat();
    bit [255:0] data;
    for (int k = 0; k < 4; k++)
      data[64*k +: 64] = read_word({current.line, beat_index, 2'(k)});
    mem_rsp_valid = 1'b1;
    mem_rsp_data = data;
    mem_rsp_tag = tag_beat[beat_index];
    mem_rsp_last = last_beat[beat_index];
  endfunction

  always @(negedge mem_clk) begin
    longint   now_ps;
    int       index;
    bit [3:0] mode;
    now_ps = longint'($realtime * 1000.0);
    if (rng == null)
      rng = new(64'(seed) * 4 + 64'd5);

    reset_cycles = mem_rst_n ? 0 : reset_cycles + 1;
    if (checks_on && reset_cycles >= 3 && (mem_req_valid !== 1'b0 || mem_rsp_ready !== 1'b0))
      fail($sformatf("memory reset held but mem_req_valid %b mem_rsp_ready %b", mem_req_valid, mem_rsp_ready));

    if (!mem_rst_n) begin
      // RESET DROPS EVERY LINE
      queue.delete();
      foreach (tag_out[i])
        tag_out[i] = 1'b0;
      outstanding = 0;
      active = 1'b0;
      fire = 1'b0;
      gap_pending = 1'b0;
      spacing_left = 0;
      req_hold_check = 1'b0;
      batch_wait_start = -1;
      batch_left = 0;
      mem_req_ready = 1'b0;
      mem_rsp_valid = 1'b0;
    end else begin
      // BEAT TAKEN AT THE LAST EDGE
      if (fire) begin
        fire = 1'b0;
        mem_rsp_valid = 1'b0;
        if (beat_index == 1'b1) begin
          active = 1'b0;
          tag_out[current.tag] = 1'b0;
          tag_sent_ps[current.tag] = now_ps;
          outstanding--;
          gap_pending = rng.chance(rsp_gap_pct);
          spacing_left = rsp_spacing;
        end else begin
          beat_index = 1'b1;
          if (!rng.chance(beat_gap_pct))
            load_beat();
        end
      end else if (active && !mem_rsp_valid) begin
        load_beat();
      end

      // NEXT LINE
      if (!active) begin
        if (spacing_left > 0) begin
          spacing_left--;
        end else if (gap_pending || rsp_hold) begin
          gap_pending = 1'b0;
        end else begin
          index = pick_line(now_ps);
          if (index >= 0) begin
            current = queue[index];
            queue.delete(index);
            active = 1'b1;
            beat_index = 1'b0;
            tag_beat[0] = current.tag;
            tag_beat[1] = current.tag;
            last_beat[0] = 1'b0;
            last_beat[1] = 1'b1;
            mode = 4'd0;
            if (inject_at >= 0 && lines_started >= inject_at && lines_started - inject_at < 8)
              mode = inject_modes[4*(lines_started - inject_at) +: 4];
            case (mode)
              4'd1: begin
                tag_beat[0] = unknown_tag(now_ps);
                tag_beat[1] = tag_beat[0];
              end
              4'd2: last_beat[0] = 1'b1;
              4'd3: last_beat[1] = 1'b0;
              4'd4: tag_beat[1] = unknown_tag(now_ps);
              default: ;
            endcase
            if (mode != 0)
              $display("memory model: line %0d (tag %0d, address %h) damaged in mode %0d", lines_started,
                       current.tag, {current.line, 6'd0}, mode);
            lines_started++;
            load_beat();
          end
        end
      end

      // REQUEST PORT CHECKS
      if (checks_on && ($isunknown(mem_req_valid) || $isunknown(mem_rsp_ready)))
        fail($sformatf("mem_req_valid %b or mem_rsp_ready %b unknown", mem_req_valid, mem_rsp_ready));
      if (checks_on && req_hold_check && (mem_req_valid !== 1'b1 || {mem_req_addr, mem_req_tag} !== req_held))
        fail($sformatf("mem_req withdrawn or changed while stalled: valid %b addr %h tag %0d, offered addr %h tag %0d",
                       mem_req_valid, mem_req_addr, mem_req_tag, req_held[45:6], req_held[5:0]));

      // READY AND TRANSFERS AT THE COMING EDGE
      mem_req_ready = (outstanding < req_limit) && rng.chance(req_ready_pct);
      fire = mem_rsp_valid && (mem_rsp_ready === 1'b1);
      if (mem_rsp_valid && mem_rsp_ready !== 1'b1)
        rsp_stall_cycles++;
      if (mem_req_valid === 1'b1 && mem_req_ready) begin
        pending_t entry;
        if (checks_on && $isunknown({mem_req_addr, mem_req_tag}))
          fail($sformatf("mem_req addr %h tag %h unknown", mem_req_addr, mem_req_tag));
        if (checks_on && mem_req_addr[5:0] != 6'd0)
          fail($sformatf("mem_req_addr %h is not line aligned", mem_req_addr));
        if (checks_on && tag_out[mem_req_tag])
          fail($sformatf("mem_req tag %0d issued again before its line was returned (addr %h)", mem_req_tag,
                         mem_req_addr));
        entry.line = mem_req_addr[39:6];
        entry.tag = mem_req_tag;
        entry.due_ps = 64'(now_ps + latency_ps + ((jitter_ps > 0) ? rng.range(0, jitter_ps) : 0));
        queue.push_back(entry);
        request_log.push_back(entry.line);
        tag_out[mem_req_tag] = 1'b1;
        accepted++;
        outstanding++;
      end
      req_hold_check = (mem_req_valid === 1'b1) && !mem_req_ready;
      req_held = {mem_req_addr, mem_req_tag};
    end
  end

endmodule
