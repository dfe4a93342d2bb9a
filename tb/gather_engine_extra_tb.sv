module gather_engine_extra_tb;
  import ge_ref_pkg::*;

  localparam bit [5:0] RegId          = 6'h00;
  localparam bit [5:0] RegControl     = 6'h01;
  localparam bit [5:0] RegStatus      = 6'h02;
  localparam bit [5:0] RegError       = 6'h03;
  localparam bit [5:0] RegBankMap     = 6'h04;
  localparam bit [5:0] RegScratch     = 6'h06;
  localparam bit [5:0] RegCommands    = 6'h08;
  localparam bit [5:0] RegLinesRow    = 6'h0C;
  localparam bit [5:0] RegLinesColumn = 6'h0D;
  localparam bit [5:0] RegMerges      = 6'h0E;
  localparam bit [5:0] RegRowHits     = 6'h0F;
  localparam bit [31:0] IdValue = 32'h4745_0100;

  // Rates are measured in two windows of core cycles. The one before closes where the late line is taken from the
  // memory. The one after opens a settling time after the last element of the late line's vertices is taken, so
  // that the ROB's backlog from the hold has drained before the engine is judged.
  localparam int BeforeWindowCycles   = 1024;
  localparam int RecoverySettleCycles = 256;
  localparam int RecoveryWindowCycles = 1024;
  localparam int LateCycles           = 40;
  localparam int Vertices             = 4096;

  // CLOCKS AND RESETS
  real    period_ns = 1.0;
  real    cfg_period_ns = 10.0;
  real    watchdog_ns = 40000.0;
  real    mem_shift_ns = 0.0;       // stretches the next low phase of mem_clk once
  real    cfg_shift_ns = 0.0;       // stretches the next low phase of cfg_clk once
  logic   core_clk = 1'b0;
  logic   mem_clk = 1'b0;
  logic   cfg_clk = 1'b0;
  logic   scan_clk = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   mem_rst_n = 1'b0;
  logic   cfg_rst_n = 1'b0;

  // DUT PORTS
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         nbr_valid;
  logic         nbr_ready = 1'b0;
  logic [127:0] nbr_data;
  logic [1:0]   nbr_keep;
  logic [1:0]   nbr_eov;
  logic         nbr_eoc;
  logic         mem_req_valid;
  logic         mem_req_ready;
  logic [39:0]  mem_req_addr;
  logic [5:0]   mem_req_tag;
  logic         mem_rsp_valid;
  logic         mem_rsp_ready;
  logic [255:0] mem_rsp_data;
  logic [5:0]   mem_rsp_tag;
  logic         mem_rsp_last;
  logic         cfg_cyc = 1'b0;
  logic         cfg_stb = 1'b0;
  logic         cfg_we = 1'b0;
  logic [5:0]   cfg_adr = '0;
  logic [3:0]   cfg_sel = '0;
  logic [31:0]  cfg_wdat = '0;
  logic [31:0]  cfg_rdat;
  logic         cfg_ack;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;

  // MEMORY MODEL SIDE
  // The request port can be closed at a mem_clk edge, which the model sees as no request.
  logic         req_closed = 1'b0;
  logic         close_request = 1'b0;
  logic         model_req_valid;
  logic         model_req_ready;
  logic         model_valid;
  logic         model_ready;
  logic [255:0] model_data;
  logic [5:0]   model_tag;
  logic         model_last;
  int           mem_accepted;
  int           mem_outstanding;
  int           mem_lines_started;
  int           mem_rsp_stalls;

  // LATE LINE
  logic         late_enable = 1'b0;
  logic [33:0]  late_line = '0;
  int           late_lines = 1;
  longint       late_delay_ps = 40000;
  int           late_requests;
  int           late_held;
  int           late_returned;
  longint       late_held_ps;
  longint       late_sent_ps;
  longint       late_done_ps;

  // HELD LINES
  // Watch 0 is the late line. The others hold their lines until the run allows each response out.
  localparam int Watches = 8;
  logic         hold_on [Watches];
  logic [33:0]  hold_line [Watches];
  int           hold_lines [Watches];
  longint       hold_delay_ps [Watches];
  int           hold_allow [Watches];
  int           hold_requests [Watches];
  int           hold_held [Watches];
  int           hold_returned [Watches];

  initial
    for (int w = 0; w < Watches; w++) begin
      hold_on[w] = 1'b0;
      hold_line[w] = '0;
      hold_lines[w] = 1;
      hold_delay_ps[w] = 0;
      hold_allow[w] = 0;
    end

  // RUN STATE
  string      test_name = "late_line";
  string      plant = "";
  int         seed = 1;
  bit         checks_on = 1'b0;
  Scoreboard  sb;
  longint     core_cycles = 0;
  bit [127:0] cmd_queue[$];
  bit         cmd_taken = 1'b0;
  int         lines_base = 0;       // lines requested before the last counter clear

  gather_engine dut (
    .core_clk      (core_clk),
    .mem_clk       (mem_clk),
    .cfg_clk       (cfg_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .mem_rst_n     (mem_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .nbr_valid     (nbr_valid),
    .nbr_ready     (nbr_ready),
    .nbr_data      (nbr_data),
    .nbr_keep      (nbr_keep),
    .nbr_eov       (nbr_eov),
    .nbr_eoc       (nbr_eoc),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_addr  (mem_req_addr),
    .mem_req_tag   (mem_req_tag),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_data  (mem_rsp_data),
    .mem_rsp_tag   (mem_rsp_tag),
    .mem_rsp_last  (mem_rsp_last),
    .cfg_cyc       (cfg_cyc),
    .cfg_stb       (cfg_stb),
    .cfg_we        (cfg_we),
    .cfg_adr       (cfg_adr),
    .cfg_sel       (cfg_sel),
    .cfg_wdat      (cfg_wdat),
    .cfg_rdat      (cfg_rdat),
    .cfg_ack       (cfg_ack),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );

  assign model_req_valid = mem_req_valid && !req_closed;
  assign mem_req_ready = model_req_ready && !req_closed;

  always @(posedge mem_clk)
    req_closed <= close_request;

  ge_mem_model u_mem (
    .mem_clk          (mem_clk),
    .mem_rst_n        (mem_rst_n),
    .mem_req_valid    (model_req_valid),
    .mem_req_ready    (model_req_ready),
    .mem_req_addr     (mem_req_addr),
    .mem_req_tag      (mem_req_tag),
    .mem_rsp_valid    (model_valid),
    .mem_rsp_ready    (model_ready),
    .mem_rsp_data     (model_data),
    .mem_rsp_tag      (model_tag),
    .mem_rsp_last     (model_last),
    .checks_on        (checks_on),
    .seed             (seed),
    .latency_ps       (60000),
    .jitter_ps        (0),
    .reorder          (4),
    .req_ready_pct    (100),
    .req_limit        (64),
    .rsp_gap_pct      (0),
    .beat_gap_pct     (0),
    .rsp_hold         (1'b0),
    .hold_region      (1'b0),
    .hold_from        (34'd0),
    .hold_to          ('1),
    .rsp_spacing      (0),
    .batch            (0),
    .batch_order      (0),
    .inject_at        (-1),
    .inject_modes     (32'd0),
    .accepted         (mem_accepted),
    .outstanding      (mem_outstanding),
    .lines_started    (mem_lines_started),
    .rsp_stall_cycles (mem_rsp_stalls)
  );

  late_line_delay #(.Watches(Watches)) u_late (
    .clk           (mem_clk),
    .rst_n         (mem_rst_n),
    .enable        (late_enable),
    .line          (late_line),
    .lines         (late_lines),
    .delay_ps      (late_delay_ps),
    .req_valid     (mem_req_valid),
    .req_ready     (mem_req_ready),
    .req_addr      (mem_req_addr),
    .req_tag       (mem_req_tag),
    .model_valid   (model_valid),
    .model_ready   (model_ready),
    .model_data    (model_data),
    .model_tag     (model_tag),
    .model_last    (model_last),
    .rsp_valid     (mem_rsp_valid),
    .rsp_ready     (mem_rsp_ready),
    .rsp_data      (mem_rsp_data),
    .rsp_tag       (mem_rsp_tag),
    .rsp_last      (mem_rsp_last),
    .requests      (late_requests),
    .held          (late_held),
    .returned      (late_returned),
    .first_held_ps (late_held_ps),
    .first_sent_ps (late_sent_ps),
    .last_done_ps  (late_done_ps),
    .watch_on       (hold_on),
    .watch_line     (hold_line),
    .watch_lines    (hold_lines),
    .watch_delay_ps (hold_delay_ps),
    .watch_allow    (hold_allow),
    .watch_requests (hold_requests),
    .watch_held     (hold_held),
    .watch_returned (hold_returned)
  );

  // RUN END
  task automatic finish_run();
    if (sb.pending.size() != 0)
      fail($sformatf("%0d commands never ended", sb.pending.size()));
    if (mismatches == 0) begin
      $display("%0d commands, %0d elements, %0d beats checked in %0.0f ns", sb.total_accepted, sb.total_elements,
               sb.beats, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d mismatches)", mismatches);
    end
    $finish;
  endtask

  // OUTPUT SINK
  // The tile always takes the beat, as in the rate runs. Transfers are judged at falling edges.
  always @(negedge core_clk) begin
    core_cycles++;
    nbr_ready = core_rst_n;
    if (checks_on && core_rst_n) begin
      if ($isunknown(nbr_valid))
        fail("nbr_valid unknown");
      if (nbr_valid === 1'b1) begin
        if ($isunknown({nbr_keep, nbr_eov, nbr_eoc}))
          fail($sformatf("nbr flags unknown: keep %b eov %b eoc %b", nbr_keep, nbr_eov, nbr_eoc));
        sb.beat(nbr_data, nbr_keep, nbr_eov, nbr_eoc, $realtime);
      end
    end
    if (mismatches >= 25)
      finish_run();
  end

  // COMMAND DRIVER
  always @(negedge core_clk) begin
    if (cmd_taken || !cmd_valid) begin
      cmd_taken = 1'b0;
      cmd_valid = cmd_queue.size() > 0 && core_rst_n;
      cmd_data = cmd_valid ? cmd_queue.pop_front() : '0;
    end
    if (cmd_valid && cmd_ready === 1'b1 && core_rst_n) begin
      CmdExpect c;
      c = sb.accept(cmd_data, $realtime);
      if (plant == "element") begin
        slot_t changed;
        changed = c.slots[c.slots.size() / 2];
        changed.data = changed.data ^ 64'h1;
        c.slots[c.slots.size() / 2] = changed;
        $display("planted: expected slot %0d of the command changed", c.slots.size() / 2);
      end
      cmd_taken = 1'b1;
    end
  end

  // REGISTER HOST
  task automatic reg_access(input bit write, input bit [5:0] address, input bit [31:0] data,
                            output bit [31:0] value);
    int waited;
    @(negedge cfg_clk);
    cfg_cyc = 1'b1;
    cfg_stb = 1'b1;
    cfg_we = write;
    cfg_adr = address;
    cfg_sel = 4'hF;
    cfg_wdat = write ? data : 32'h0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 200);
    if (cfg_ack !== 1'b1)
      fail($sformatf("register %h: no cfg_ack after 200 cycles", address));
    value = cfg_rdat;
    cfg_cyc = 1'b0;
    cfg_stb = 1'b0;
    cfg_we = 1'b0;
  endtask

  task automatic reg_read(input bit [5:0] address, output bit [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic reg_write(input bit [5:0] address, input bit [31:0] data);
    bit [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_expect(input bit [5:0] address, input bit [31:0] expected);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  // GRAPH
  // Consecutive vertices of one degree with adjacent lists, frontier 0 to count - 1.
  task automatic build_command(input int degree, input int count, input int column_offset, output bit [127:0] word,
                               output bit [36:0] rpbase);
    bit [36:0] cbase;
    bit [36:0] fbase;
    rpbase = allocate(count + 1, 0);
    cbase = allocate(degree * count + 8, column_offset);
    for (int v = 0; v <= count; v++)
      write_word(rpbase + 37'(v), 64'(degree * v));
    fbase = allocate(count + 1, 0);
    for (int v = 0; v < count; v++)
      write_word(fbase + 37'(v), 64'(v));
    word = make_command(fbase, rpbase, cbase, count);
  endtask

  // LATE-LINE RUN
  task automatic test_late_line(input int degree, input real floor, input int decimals, input string name);
    bit [127:0] word;
    bit [36:0]  rpbase;
    bit [36:0]  middle;
    int         last_vertex;
    longint     total;
    longint     base;
    longint     accept_cycle;
    longint     held_cycle;
    longint     elements_at [$];
    longint     before_low;
    longint     after_low;
    longint     after_high;
    real        before_rate;
    real        after_rate;
    real        held_cycles;

    build_command(degree, Vertices, (degree == 2) ? 0 : 3, word, rpbase);
    total = longint'(degree) * Vertices;

    // the row-pointer line of the middle vertex, and the last vertex whose pair touches it
    middle = rpbase + 37'(Vertices / 2);
    late_line = middle[36:3];
    last_vertex = int'({middle[36:3], 3'd7} - rpbase);
    if (plant == "unreached")
      late_line = late_line + 34'd4096;
    late_delay_ps = longint'(real'(LateCycles) * period_ns * 1000.0);
    late_enable = 1'b1;
    $display("%s: %0d vertices of degree %0d, row-pointer line %h (vertices up to %0d) held %0d core cycles", name,
             Vertices, degree, {late_line, 6'd0}, last_vertex, LateCycles);

    // per-cycle count of elements taken, from the command's acceptance
    base = sb.total_elements;
    held_cycle = -1;
    after_low = -1;
    after_high = -1;
    cmd_queue.push_back(word);
    while (sb.pending.size() == 0)
      @(negedge core_clk);
    accept_cycle = core_cycles;
    while (sb.pending.size() != 0) begin
      @(negedge core_clk);
      elements_at.push_back(sb.total_elements - base);
      if (held_cycle < 0 && late_held_ps >= 0)
        held_cycle = elements_at.size() - 1;
      if (after_low < 0 && late_returned > 0 &&
          elements_at[elements_at.size() - 1] >= longint'(last_vertex + 1) * degree)
        after_low = elements_at.size() - 1 + RecoverySettleCycles;
      if (after_low >= 0 && after_high < 0 && elements_at.size() - 1 == after_low + RecoveryWindowCycles)
        after_high = elements_at.size() - 1;
      if (core_cycles - accept_cycle > 60000) begin
        fail($sformatf("%s: command not finished after 60000 cycles", name));
        finish_run();
      end
    end

    // windows
    if (late_held == 0 || late_returned != late_held) begin
      fail($sformatf("%s: the late line was held %0d times and returned %0d times", name, late_held, late_returned));
      return;
    end
    held_cycles = real'(late_sent_ps - late_held_ps) / (1000.0 * period_ns);
    before_low = held_cycle - BeforeWindowCycles;
    if (before_low < 0 || elements_at[before_low] == 0) begin
      fail($sformatf("%s: the window before the late line opens at cycle %0d, before the first element", name,
                     before_low));
      return;
    end
    if (after_high < 0 || elements_at[after_high] >= total) begin
      fail($sformatf("%s: the recovery window does not close before the command's last element", name));
      return;
    end
    before_rate = real'(elements_at[held_cycle] - elements_at[before_low]) / real'(BeforeWindowCycles);
    after_rate = real'(elements_at[after_high] - elements_at[after_low]) / real'(RecoveryWindowCycles);

    $display("%s: %0d elements in %0d cycles; late line requested %0d times, held from cycle %0d for %0.1f cycles",
             name, total, elements_at.size(), late_requests, held_cycle, held_cycles);
    $display("%s: before window cycles %0d to %0d, recovery window cycles %0d to %0d", name, before_low, held_cycle,
             after_low, after_high);
    $display("FIGURE %s_rate_before %0.3f", name, before_rate);
    $display("FIGURE %s_rate_after %0.3f", name, after_rate);
    $display("FIGURE %s_held_cycles %0.1f", name, held_cycles);
    if (held_cycles < real'(LateCycles) - 0.5)
      fail($sformatf("%s: the late line was held %0.1f cycles, fewer than %0d", name, held_cycles, LateCycles));

    // judged at the precision of the floor
    if ($rtoi(after_rate * 10.0 ** decimals + 0.5) < $rtoi(floor * 10.0 ** decimals + 0.5))
      fail($sformatf("%s: %0.3f elements per cycle after the late line, below the floor %0.2f", name, after_rate,
                     floor));
    else
      $display("%s: %0.3f elements per cycle after the late line, at or above the floor %0.2f", name, after_rate,
               floor);
  endtask

`ifdef BENCH_PROBES
  // QUEUED DEGREE-2 COMMANDS
  // The degree2 graph in eight commands queued back to back, measured from the third command's first element to
  // the sixth command's last, so that neither the first command's start nor the queue's end falls in the window.
  localparam int QueuedCommands = 8;

  task automatic test_degree2_queued();
    bit [127:0] word;
    bit [36:0]  rpbase;
    longint     per_command;
    longint     base;
    longint     taken;
    longint     cycles;
    longint     start_cycle;
    longint     end_cycle;
    real        rate;

    per_command = 2 * Vertices;
    for (int c = 0; c < QueuedCommands; c++) begin
      build_command(2, Vertices, 0, word, rpbase);
      cmd_queue.push_back(word);
    end

    base = sb.total_elements;
    cycles = 0;
    start_cycle = -1;
    end_cycle = -1;
    while (end_cycle < 0) begin
      @(negedge core_clk);
      cycles++;
      taken = sb.total_elements - base;
      if (start_cycle < 0 && taken > 2 * per_command)
        start_cycle = cycles;
      if (taken >= 6 * per_command)
        end_cycle = cycles;
      if (cycles > 100000) begin
        fail("degree2_queued: the sixth command not finished after 100000 cycles");
        finish_run();
      end
    end
    wait_commands("degree2_queued", 100000);

    rate = real'(4 * per_command) / real'(end_cycle - start_cycle + 1);
    $display("degree2_queued: %0d commands of %0d vertices; window cycles %0d to %0d, %0d elements", QueuedCommands,
             Vertices, start_cycle, end_cycle, 4 * per_command);
    $display("FIGURE degree2_queued_elements_per_cycle %0.3f", rate);
  endtask
`endif

  // FOUR HELD LINES
  // Four row-pointer lines are held together, so the wrapper holds four lines at once.
  task automatic test_held_four();
    bit [127:0] word;
    bit [36:0]  rpbase;
    longint     accept_cycle;

    build_command(3, 256, 3, word, rpbase);
    late_line = rpbase[36:3] + ((plant == "unreached") ? 34'd4096 : 34'd4);
    late_lines = 4;
    late_delay_ps = longint'(200.0 * period_ns * 1000.0);
    late_enable = 1'b1;
    $display("held_four: row-pointer lines %h to %h held 200 core cycles", {late_line, 6'd0}, {late_line + 34'd3, 6'd0});
    cmd_queue.push_back(word);
    while (sb.pending.size() == 0)
      @(negedge core_clk);
    accept_cycle = core_cycles;
    while (sb.pending.size() != 0) begin
      @(negedge core_clk);
      if (core_cycles - accept_cycle > 5000) begin
        fail($sformatf("held_four: command not finished after 5000 cycles, lines held %0d and returned %0d",
                       late_held, late_returned));
        finish_run();
      end
    end
    if (late_held != 4 || late_returned != 4)
      fail($sformatf("held_four: lines held %0d times and returned %0d times, expected 4", late_held, late_returned));
    $display("held_four: %0d lines held and returned, command ended after %0d cycles", late_returned,
             core_cycles - accept_cycle);
  endtask

  // COMMON STEPS
  task automatic wait_commands(input string label, input int limit);
    longint start;
    start = core_cycles;
    while (sb.pending.size() != 0 || cmd_queue.size() != 0 || cmd_valid) begin
      @(negedge core_clk);
      if (core_cycles - start > limit) begin
        fail($sformatf("%s: %0d commands not finished after %0d cycles", label, sb.pending.size() + cmd_queue.size(),
                       limit));
        finish_run();
      end
    end
  endtask

  function automatic bit [33:0] row_line(bit [36:0] rpbase, int vertex);
    bit [36:0] address;
    address = rpbase + 37'(vertex);
    return address[36:3];
  endfunction

  // Row pointers of vertices 0 to count, with degrees 1 to 5 in a fixed pattern, so a pair joined from the wrong
  // words gives a list of another start or length.
  task automatic build_rows(input int count, output bit [36:0] rpbase, output bit [36:0] cbase);
    longint total;
    rpbase = allocate(count + 1, 0);
    total = 0;
    for (int v = 0; v <= count; v++) begin
      write_word(rpbase + 37'(v), 64'(total));
      total += 1 + (v * 7) % 5;
    end
    cbase = allocate(total + 8, 3);
  endtask

  function automatic bit [127:0] frontier_command(bit [63:0] ids[$], int offset, bit [36:0] rpbase,
                                                  bit [36:0] cbase, output bit [36:0] fbase);
    fbase = allocate(ids.size(), offset);
    foreach (ids[i])
      write_word(fbase + 37'(i), ids[i]);
    return make_command(fbase, rpbase, cbase, ids.size());
  endfunction

  // RESPONSE MONITOR
  // Row-pointer lines taken by the engine beyond the pair buffer's reach of the late line's first slot while the
  // late line is held.
  bit [33:0] tag_line [64];
  bit        burst_on = 1'b0;
  bit [33:0] burst_low;
  bit [33:0] burst_high;
  int        burst_lines;

  // Lines taken by the engine right after one another (beat 0 at the edge after the other's beat 1), and watched
  // lines taken at least FarEdges mem_clk cycles after another.
  localparam int FarEdges = 100;
  longint    mem_edges = 0;
  bit [33:0] done_line;
  longint    done_edge = -2;
  longint    taken_edge [bit [33:0]];
  int        adjacent [bit [67:0]];
  int        apart [bit [67:0]];

  function automatic bit watched(bit [33:0] address);
    for (int w = 1; w < Watches; w++)
      if (hold_on[w] && address == hold_line[w])
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge mem_clk) begin
    mem_edges++;
    if (mem_rsp_valid === 1'b1 && mem_rsp_ready === 1'b1) begin
      if (mem_rsp_last === 1'b1) begin
        done_line = tag_line[mem_rsp_tag];
        done_edge = mem_edges;
      end else begin
        if (mem_edges == done_edge + 1)
          adjacent[{done_line, tag_line[mem_rsp_tag]}]++;
        if (watched(tag_line[mem_rsp_tag])) begin
          foreach (taken_edge[other])
            if (mem_edges - taken_edge[other] >= FarEdges)
              apart[{other, tag_line[mem_rsp_tag]}]++;
          taken_edge[tag_line[mem_rsp_tag]] = mem_edges;
        end
      end
    end
  end

  function automatic int count_of(int counts[bit [67:0]], bit [33:0] first, bit [33:0] second);
    return counts.exists({first, second}) ? counts[{first, second}] : 0;
  endfunction

  always @(posedge mem_clk) begin
    if (mem_req_valid === 1'b1 && mem_req_ready === 1'b1)
      tag_line[mem_req_tag] <= mem_req_addr[39:6];
    if (burst_on && mem_rsp_valid === 1'b1 && mem_rsp_ready === 1'b1 && mem_rsp_last === 1'b1 &&
        late_held > late_returned && tag_line[mem_rsp_tag] >= burst_low && tag_line[mem_rsp_tag] <= burst_high)
      burst_lines <= burst_lines + 1;
  end

  // TABLE BURST
  // One row-pointer line is held far longer than the pair buffer reaches, so level 1 runs on to the end of its slots
  // and the pairs of the later lines arrive two a cycle beyond the reach. The lines counted start 128 slots past the
  // held line, beyond any reach from the specification's least of 44 up to half the slots.
  localparam int BurstVertices = 1024;
  localparam int BurstFirst    = 64;     // first vertex of the held line
  localparam int BurstDistance = 128;
  localparam int BurstMinLines = 8;

  int build_degrees[2] = '{3, 2};

  task automatic test_table_burst();
    bit [127:0] word;
    bit [36:0]  rpbase;
    int         hold_cycles;

    foreach (build_degrees[phase]) begin
      build_command(build_degrees[phase], BurstVertices, 3, word, rpbase);
      hold_cycles = (plant == "short_hold") ? 20 : 400;
      late_line = row_line(rpbase, BurstFirst);
      late_lines = 1;
      late_delay_ps = longint'(real'(hold_cycles) * period_ns * 1000.0);
      late_enable = 1'b1;
      burst_low = row_line(rpbase, BurstFirst + 8 + BurstDistance);
      burst_high = row_line(rpbase, BurstVertices);
      burst_lines = 0;
      burst_on = 1'b1;
      $display("table_burst: degree %0d, %0d vertices, row-pointer line of vertices %0d to %0d held %0d cycles",
               build_degrees[phase], BurstVertices, BurstFirst, BurstFirst + 7, hold_cycles);
      cmd_queue.push_back(word);
      wait_commands("table_burst", 8000);
      burst_on = 1'b0;
      $display("table_burst: degree %0d, line held %0d times and returned %0d times, %0d row-pointer lines from vertex %0d on taken while it was held",
               build_degrees[phase], late_held, late_returned, burst_lines, BurstFirst + 8 + BurstDistance);
      if (late_held != phase + 1 || late_returned != late_held)
        fail($sformatf("table_burst: degree %0d, the held line was held %0d times and returned %0d times",
                       build_degrees[phase], late_held, late_returned));
      if (burst_lines < BurstMinLines)
        fail($sformatf("table_burst: degree %0d, only %0d row-pointer lines beyond the pair buffer's reach were taken while the line was held, fewer than %0d",
                       build_degrees[phase], burst_lines, BurstMinLines));
      wait_idle("table_burst");
      late_enable = 1'b0;
    end
  endtask

  // READ AHEAD
  // Vertices 8a+3 to 8a+7 and 8a+15. Line a+1 is returned and looked up before the frontier line that holds 8a+15
  // is let through, so 8a+15's head fetches line a+1 a second time. Line a+2 (tail of 8a+15) comes next, then line
  // a, and the second fetch of line a+1 behind line a's beat 1: at the next edge in the first command, and let out
  // 2, 4 and 8 core cycles after line a in the others.
  localparam int WatchRowA     = 1;
  localparam int WatchRowNext  = 2;
  localparam int WatchRowAfter = 3;
  localparam int WatchFrontier = 4;

  bit event_flag;
  int read_ahead_spacing[4] = '{1, 2, 4, 8};

  task automatic test_read_ahead();
    bit [127:0] word;
    bit [36:0]  rpbase;
    bit [36:0]  cbase;
    bit [36:0]  fbase;
    bit [63:0]  ids[$];
    int         a;
    int         base_held [Watches];
    int         base_returned [Watches];
    int         base_requests [Watches];

    foreach (read_ahead_spacing[round]) begin
      a = 2 + 3 * round;
      build_rows(8 * a + 24, rpbase, cbase);
      ids = '{64'(8 * a + 3), 64'(8 * a + 4), 64'(8 * a + 5), 64'(8 * a + 6), 64'(8 * a + 7), 64'(8 * a + 15)};
      word = frontier_command(ids, 3, rpbase, cbase, fbase);

      base_held = hold_held;
      base_returned = hold_returned;
      base_requests = hold_requests;
      hold_line[WatchRowA] = row_line(rpbase, 8 * a);
      hold_allow[WatchRowA] = base_held[WatchRowA];
      hold_line[WatchRowNext] = row_line(rpbase, 8 * a + 8);
      hold_allow[WatchRowNext] = base_held[WatchRowNext] + 1;
      hold_line[WatchRowAfter] = row_line(rpbase, 8 * a + 16);
      hold_allow[WatchRowAfter] = 1 << 30;
      hold_line[WatchFrontier] = fbase[36:3] + 34'd1;
      hold_allow[WatchFrontier] = base_held[WatchFrontier] + ((plant == "early_frontier") ? 1 : 0);
      foreach (hold_on[w])
        hold_on[w] = w >= WatchRowA && w <= WatchFrontier;
      $display("read_ahead: vertices %0d to %0d and %0d, row-pointer lines %h, %h, %h, line a+1 let out %0d cycles after line a",
               8 * a + 3, 8 * a + 7, 8 * a + 15, {hold_line[WatchRowA], 6'd0}, {hold_line[WatchRowNext], 6'd0},
               {hold_line[WatchRowAfter], 6'd0}, read_ahead_spacing[round]);
      cmd_queue.push_back(word);

      // line a+1 back and looked up, then the frontier line of 8a+15
      event_flag = 1'b0;
      for (int waited = 0; waited < 1000 && !event_flag; waited++) begin
        @(negedge core_clk);
        event_flag = hold_returned[WatchRowNext] > base_returned[WatchRowNext];
      end
      if (!event_flag)
        fail("read_ahead: line a+1 not returned within 1000 cycles");
      repeat (30)
        @(negedge core_clk);
      hold_allow[WatchFrontier] = base_held[WatchFrontier] + 1;

      // line a+2 back, line a and the second fetch of line a+1 held
      event_flag = 1'b0;
      for (int waited = 0; waited < 1000 && !event_flag; waited++) begin
        @(negedge core_clk);
        event_flag = hold_returned[WatchRowAfter] > base_returned[WatchRowAfter] &&
                     hold_held[WatchRowA] > base_held[WatchRowA] && hold_held[WatchRowNext] > base_held[WatchRowNext] + 1;
      end
      if (!event_flag)
        fail($sformatf("read_ahead: after 1000 cycles line a+2 returned %0d times, line a held %0d times, line a+1 held %0d times",
                       hold_returned[WatchRowAfter] - base_returned[WatchRowAfter],
                       hold_held[WatchRowA] - base_held[WatchRowA], hold_held[WatchRowNext] - base_held[WatchRowNext]));
      repeat (10)
        @(negedge core_clk);

      // line a, then the second fetch of line a+1
      hold_allow[WatchRowA] = 1 << 30;
      repeat ((plant == "spaced") ? 20 : read_ahead_spacing[round])
        @(negedge core_clk);
      hold_allow[WatchRowNext] = 1 << 30;
      wait_commands("read_ahead", 3000);
      wait_idle("read_ahead");
      $display("read_ahead: line a requested %0d times, line a+1 %0d times, line a+2 %0d times",
               hold_requests[WatchRowA] - base_requests[WatchRowA],
               hold_requests[WatchRowNext] - base_requests[WatchRowNext],
               hold_requests[WatchRowAfter] - base_requests[WatchRowAfter]);
      if (hold_requests[WatchRowNext] - base_requests[WatchRowNext] != 2)
        fail($sformatf("read_ahead: line a+1 was fetched %0d times, expected twice",
                       hold_requests[WatchRowNext] - base_requests[WatchRowNext]));
      if (round == 0 && count_of(adjacent, hold_line[WatchRowA], hold_line[WatchRowNext]) == 0)
        fail("read_ahead: the second fetch of line a+1 did not follow line a's beat 1 at the next edge");
      if (plant != "" && plant != "element")
        break;
    end
  endtask

  // FORMED PAIR AFTER A PAUSE
  // Vertices 8a+6, 8a+7 and 8a+8, with 8a+6 the last ID of one frontier line and the other two in the next one,
  // which is held until 8a+6's row-pointer line has come back and been read. The pair of 8a+7 lies in word 7 of line
  // a and word 0 of line a+1, and the pair of 8a+6 has then passed before 8a+7 reaches level 1, so a pair formed
  // from the neighbours of 8a+7 would miss its start word.
  localparam int WatchPauseRow      = 1;
  localparam int WatchPauseFrontier = 2;
  localparam int PauseReadCycles    = 60;

  task automatic test_formed_pause();
    bit [127:0] word;
    bit [36:0]  rpbase;
    bit [36:0]  cbase;
    bit [36:0]  fbase;
    bit [63:0]  ids[$];
    int         a;
    int         base_held [Watches];
    int         base_returned [Watches];

    for (int round = 0; round < 2; round++) begin
      a = 2 + 3 * round;
      build_rows(8 * a + 24, rpbase, cbase);
      ids = '{64'(8 * a + 6), 64'(8 * a + 7), 64'(8 * a + 8)};
      word = frontier_command(ids, 7, rpbase, cbase, fbase);

      base_held = hold_held;
      base_returned = hold_returned;
      hold_line[WatchPauseRow] = row_line(rpbase, 8 * a);
      hold_allow[WatchPauseRow] = 1 << 30;
      hold_line[WatchPauseFrontier] = fbase[36:3] + 34'd1;
      hold_allow[WatchPauseFrontier] = (plant == "no_pause") ? 1 << 30 : base_held[WatchPauseFrontier];
      foreach (hold_on[w])
        hold_on[w] = w == WatchPauseRow || w == WatchPauseFrontier;
      $display("formed_pause: vertices %0d, %0d and %0d, frontier line %h held until row-pointer line %h is back",
               8 * a + 6, 8 * a + 7, 8 * a + 8, {hold_line[WatchPauseFrontier], 6'd0}, {hold_line[WatchPauseRow], 6'd0});
      cmd_queue.push_back(word);

      // row-pointer line a back and read, then the second frontier line
      event_flag = 1'b0;
      for (int waited = 0; waited < 2000 && !event_flag; waited++) begin
        @(negedge core_clk);
        event_flag = hold_returned[WatchPauseRow] > base_returned[WatchPauseRow];
      end
      if (!event_flag)
        fail("formed_pause: row-pointer line a not returned within 2000 cycles");
      if (hold_returned[WatchPauseFrontier] > base_returned[WatchPauseFrontier])
        fail("formed_pause: the second frontier line came back before row-pointer line a");
      repeat (PauseReadCycles)
        @(negedge core_clk);
      hold_allow[WatchPauseFrontier] = 1 << 30;
      wait_commands("formed_pause", 3000);
      wait_idle("formed_pause");
      $display("formed_pause: row-pointer line a fetched %0d times, second frontier line held %0d times",
               hold_requests[WatchPauseRow], hold_held[WatchPauseFrontier] - base_held[WatchPauseFrontier]);
      if (hold_held[WatchPauseFrontier] - base_held[WatchPauseFrontier] != 1)
        fail($sformatf("formed_pause: the second frontier line was held %0d times, expected once",
                       hold_held[WatchPauseFrontier] - base_held[WatchPauseFrontier]));
    end
  endtask

  // FORMED PAIR BEFORE A TABLE PAIR
  // Vertices 8a+6, 8a+7 and 8a+8, where the list of 8a+8 runs across rp = 4096, so its pair does not fit the pair
  // buffer and goes to the level-2 table. The pair of 8a+7 straddles lines a and a+1 and is formed from its
  // neighbours' pairs. One of the two lines is held until the other has come back and been read, so the formed pair
  // waits for its second end. With line a first, the pair of 8a+8 brings that end while slot 8a+8 has no pair in
  // the buffer or the result registers. The rounds put 8a+7 on an odd and an even slot with each line first.
  localparam int WatchFormedHead = 1;
  localparam int WatchFormedTail = 2;
  localparam int FormedReadCycles = 60;

  function automatic int crossing_degree(int vertex, int crossing);
    return (vertex == crossing) ? 3 : 1 + (vertex * 7) % 5;
  endfunction

  task automatic test_formed_table();
    bit [127:0] word;
    bit [36:0]  rpbase;
    bit [36:0]  cbase;
    bit [36:0]  fbase;
    bit [63:0]  ids[$];
    longint     total;
    int         a;
    int         v;
    int         slot;
    int         first;
    int         second;
    int         held;
    bit         tail_first;
    int         base_held [Watches];
    int         base_returned [Watches];

    slot = 0;
    for (int round = 0; round < 4; round++) begin
      a = 2 + 3 * round;
      v = 8 * a + 7;
      tail_first = round >= 2;

      // rp[v + 1] = 4095 and a list of 3 after it
      rpbase = allocate(8 * a + 17, 0);
      total = 4095;
      for (int u = 0; u <= v; u++)
        total -= crossing_degree(u, v + 1);
      for (int u = 0; u <= 8 * a + 16; u++) begin
        write_word(rpbase + 37'(u), 64'(total));
        total += crossing_degree(u, v + 1);
      end
      cbase = allocate(total + 8, 3);
      ids = '{64'(v - 1), 64'(v), 64'(v + 1)};
      word = frontier_command(ids, round, rpbase, cbase, fbase);

      first = tail_first ? WatchFormedTail : WatchFormedHead;
      second = tail_first ? WatchFormedHead : WatchFormedTail;
      held = (plant == "swapped") ? first : second;
      base_held = hold_held;
      base_returned = hold_returned;
      hold_line[WatchFormedHead] = row_line(rpbase, v);
      hold_line[WatchFormedTail] = row_line(rpbase, v + 1);
      foreach (hold_on[w]) begin
        hold_on[w] = w == WatchFormedHead || w == WatchFormedTail;
        hold_allow[w] = (w == held) ? base_held[w] : 1 << 30;
      end
      $display("formed_table: round %0d, vertex %0d on slot %0d, line %h held until line %h is back", round, v,
               slot + 1, {hold_line[second], 6'd0}, {hold_line[first], 6'd0});
      cmd_queue.push_back(word);
      slot += ids.size();

      // one line back and read, then the other
      for (int waited = 0; waited < 2000 && hold_returned[first] == base_returned[first] &&
           hold_returned[second] == base_returned[second]; waited++)
        @(negedge core_clk);
      if (hold_returned[first] == base_returned[first] && hold_returned[second] == base_returned[second])
        fail($sformatf("formed_table: round %0d, neither line of vertex %0d returned within 2000 cycles", round, v));
      else if (hold_returned[second] > base_returned[second])
        fail($sformatf("formed_table: round %0d, the %0s line of vertex %0d came back first", round,
                       tail_first ? "head" : "tail", v));
      repeat (FormedReadCycles)
        @(negedge core_clk);
      hold_allow[held] = 1 << 30;
      wait_commands("formed_table", 3000);
      wait_idle("formed_table");
    end
    foreach (hold_on[w])
      hold_on[w] = 1'b0;
  endtask

  // STALE WAITER
  // IDs 0 to 7 lie in words 0 to 7 of row-pointer line X. Command A (5, 0, 1, 2 and 255 IDs out of range) leaves
  // the waiter of slots 1 to 3 (words 0 to 3) as level 1's last written, and is served and freed. Command B (5, 3)
  // takes slots 259 and 260, so slot 260's request (words 3 and 4) continues that freed waiter, and slot 259
  // fetches X again.
  localparam int WatchX = 1;

  task automatic test_stale_waiter();
    bit [127:0] word;
    bit [36:0]  rpbase;
    bit [36:0]  cbase;
    bit [36:0]  fbase;
    bit [63:0]  ids[$];

    build_rows(16, rpbase, cbase);
    hold_line[WatchX] = row_line(rpbase, 0);
    hold_allow[WatchX] = (plant == "stuck") ? 0 : 1 << 30;
    hold_delay_ps[WatchX] = (plant == "late_x") ? longint'(300.0 * period_ns * 1000.0) : 0;
    hold_on[WatchX] = 1'b1;

    ids = '{64'd5, 64'd0, 64'd1, 64'd2};
    for (int k = 0; k < ((plant == "late_x") ? 8 : 255); k++)
      ids.push_back(64'h8000_0000_0000_0000 | 64'(k));
    word = frontier_command(ids, 0, rpbase, cbase, fbase);
    cmd_queue.push_back(word);
    $display("stale_waiter: command A with 4 IDs in line %h and %0d out of range, command B with IDs 5 and 3 on slots %0d and %0d",
             {hold_line[WatchX], 6'd0}, ids.size() - 4, ids.size(), ids.size() + 1);
    ids = '{64'd5, 64'd3};
    word = frontier_command(ids, 0, rpbase, cbase, fbase);
    cmd_queue.push_back(word);

    // the second fetch of X only after the first was returned
    event_flag = 1'b0;
    for (int waited = 0; waited < 2000 && hold_requests[WatchX] < 2; waited++) begin
      @(negedge core_clk);
      event_flag = hold_requests[WatchX] >= 2 && hold_returned[WatchX] >= 1;
    end
    wait_commands("stale_waiter", 3000);
    $display("stale_waiter: line X requested %0d times and returned %0d times", hold_requests[WatchX],
             hold_returned[WatchX]);
    if (hold_requests[WatchX] != 2 || !event_flag)
      fail($sformatf("stale_waiter: line X was fetched %0d times, %0s; command B must fetch it again after command A's fetch was returned",
                     hold_requests[WatchX], event_flag ? "the second time after the first return" :
                     "never a second time after the first return"));
  endtask

  // STRADDLED PAIRS
  // Vertices 8a+6, 8a+7, 8a+8, then 8b+7 alone and 8c+7 last, in two commands of the same IDs. Each round returns
  // the two lines of every straddled pair in a given order, back to back or far apart.
  localparam int StraddleGap = 150;

  int  pair_first [3];
  int  pair_second [3];
  int  pairs_both [3];
  bit  releasing = 1'b0;

  function automatic bit waiting(int w);
    return hold_held[w] > hold_allow[w];
  endfunction

  task automatic release_pair(input int pair, input int gap);
    int first;
    int second;
    int waited;
    first = pair_first[pair];
    second = pair_second[pair];
    while (releasing) begin
      @(negedge core_clk);
      if (!waiting(first) && !waiting(second))
        continue;
      waited = 0;
      while (!(waiting(first) && waiting(second)) && waited < 300) begin
        @(negedge core_clk);
        waited++;
      end
      if (waiting(first) && waiting(second))
        pairs_both[pair]++;
      if (waiting(first))
        hold_allow[first]++;
      repeat (gap)
        @(negedge core_clk);
      if (waiting(second))
        hold_allow[second]++;
    end
  endtask

  task automatic test_straddle();
    bit [127:0] word;
    bit [36:0]  rpbase;
    bit [36:0]  cbase;
    bit [36:0]  fbase;
    bit [63:0]  ids[$];
    int         a;
    int         b;
    int         c;
    int         heads [3];
    bit         tail_first;
    int         gap;

    a = 1;
    b = 4;
    c = 7;
    build_rows(8 * c + 16, rpbase, cbase);
    ids = '{64'(8 * a + 6), 64'(8 * a + 7), 64'(8 * a + 8), 64'(8 * b + 7), 64'(8 * c + 7)};
    heads = '{a, b, c};
    for (int p = 0; p < 3; p++) begin
      hold_line[1 + 2 * p] = row_line(rpbase, 8 * heads[p]) + ((plant == "unstraddled") ? 34'd40 : 34'd0);
      hold_line[2 + 2 * p] = row_line(rpbase, 8 * heads[p] + 8) + ((plant == "unstraddled") ? 34'd40 : 34'd0);
      hold_on[1 + 2 * p] = 1'b1;
      hold_on[2 + 2 * p] = 1'b1;
    end

    for (int round = 0; round < 4; round++) begin
      int earlier [3];
      tail_first = round[0];
      if (round[1])
        gap = (plant == "close") ? 1 : StraddleGap;
      else
        gap = (plant == "spaced") ? 20 : 1;
      for (int p = 0; p < 3; p++) begin
        pair_first[p] = tail_first ? 2 + 2 * p : 1 + 2 * p;
        pair_second[p] = tail_first ? 1 + 2 * p : 2 + 2 * p;
        pairs_both[p] = 0;
        earlier[p] = count_of(round[1] ? apart : adjacent, hold_line[pair_first[p]], hold_line[pair_second[p]]);
      end
      $display("straddle: round %0d, %0s line first, %0s", round, tail_first ? "tail" : "head",
               round[1] ? $sformatf("%0d cycles apart", StraddleGap) : "back to back");
      releasing = 1'b1;
      fork
        release_pair(0, gap);
        release_pair(1, gap);
        release_pair(2, gap);
      join_none
      for (int k = 0; k < 2; k++) begin
        word = frontier_command(ids, round + k, rpbase, cbase, fbase);
        cmd_queue.push_back(word);
      end
      wait_commands("straddle", 4000);
      releasing = 1'b0;
      wait_idle("straddle");
      for (int p = 0; p < 3; p++) begin
        if (pairs_both[p] == 0)
          fail($sformatf("straddle: round %0d, the two lines of vertex %0d were never held together", round,
                         8 * heads[p] + 7));
        else if (count_of(round[1] ? apart : adjacent, hold_line[pair_first[p]], hold_line[pair_second[p]]) ==
                 earlier[p])
          fail($sformatf("straddle: round %0d, the two lines of vertex %0d were not returned %0s", round,
                         8 * heads[p] + 7, round[1] ? "far apart in the given order" : "back to back"));
      end
    end
  endtask

`ifdef BENCH_PROBES
  // FORMED-PAIR LOOP
  // Vertex 8a+7 straddles lines L and L+1. Alone it fetches both lines itself, and between 8a+6 and 8a+8 its
  // pair is formed in the level-2 table from the ends of theirs. Both lines are held together and then let out in
  // a given order. A case takes the cycles from the regfile read of the later half of the pair (L beat 1 or L+1
  // beat 0) to the level-2 window's take of the first request with the vertex's first column word.
  localparam int FormedFar = 200;        // core cycles between the lines far apart

  longint    formed_clock = 0;
  bit        formed_on = 1'b0;
  bit [33:0] formed_head;                // line L
  bit [33:0] formed_column_line;
  bit [2:0]  formed_column_word;
  longint    formed_head_read;
  longint    formed_tail_read;
  longint    formed_take;
  int        formed_derived;
  int        formed_ahead;               // other level-2 requests taken after the later half, before the vertex's
  bit        formed_trace = 1'b0;
  string     formed_log [$];

  // mem_clk edges of the held lines' beats
  longint    formed_edges = 0;
  longint    formed_beat0_edge [2];
  longint    formed_last_edge [2];

  always @(posedge mem_clk) begin
    bit [33:0] line;
    formed_edges++;
    if (formed_on && mem_rsp_valid === 1'b1 && mem_rsp_ready === 1'b1) begin
      line = tag_line[mem_rsp_tag];
      if (line == formed_head || line == formed_head + 34'd1) begin
        if (mem_rsp_last === 1'b1)
          formed_last_edge[line != formed_head] = formed_edges;
        else
          formed_beat0_edge[line != formed_head] = formed_edges;
      end
    end
  end

  always @(negedge core_clk) begin
    bit [33:0] line;
    formed_clock++;
    if (formed_on) begin
      if (dut.u_rsp_extract.rl_rd_en === 1'b1) begin
        line = tag_line[dut.u_rsp_extract.cur_tag];
        if (line == formed_head && dut.u_rsp_extract.read_beat === 1'b1)
          formed_head_read = formed_clock;
        if (line == formed_head + 34'd1 && dut.u_rsp_extract.read_beat === 1'b0)
          formed_tail_read = formed_clock;
      end
      if (formed_trace && formed_take < 0 && (formed_head_read >= 0 || formed_tail_read >= 0))
        formed_log.push_back($sformatf(
          "  %0d: read %b lane %b%b cap %b%b half %b%b q %0d%0d go %b derived %b t %b r %0d load %b%b c %b p %b chunk %b a %b l2 %b%b line %0h words %0d-%0d rd_seq %0d",
          formed_clock, dut.u_rsp_extract.rl_rd_en, dut.u_addr_gen.pair_valid[1], dut.u_addr_gen.pair_valid[0],
          dut.u_addr_gen.cap_start, dut.u_addr_gen.cap_end, dut.u_addr_gen.half_write[0],
          dut.u_addr_gen.half_write[1], dut.u_addr_gen.end_count[0], dut.u_addr_gen.end_count[1],
          dut.u_addr_gen.read_go, dut.u_addr_gen.slot_derived[dut.u_addr_gen.read_seq[7:0]],
          dut.u_addr_gen.t_valid, dut.u_addr_gen.r_count, dut.u_addr_gen.load0, dut.u_addr_gen.load1,
          dut.u_addr_gen.c_valid, dut.u_addr_gen.p_valid, dut.u_addr_gen.chunk_go, dut.u_addr_gen.a_valid,
          dut.u_window_l2.in_valid, dut.u_window_l2.in_ready, dut.u_window_l2.in_line,
          dut.u_window_l2.in_rec.first, dut.u_window_l2.in_rec.last, dut.u_addr_gen.rd_seq));
      if (formed_take < 0 && dut.u_window_l2.in_valid === 1'b1 && dut.u_window_l2.in_ready === 1'b1 &&
          dut.u_window_l2.in_line == formed_column_line && dut.u_window_l2.in_rec.first <= formed_column_word &&
          formed_column_word <= dut.u_window_l2.in_rec.last)
        formed_take = formed_clock;
      else if (formed_take < 0 && formed_head_read >= 0 && formed_tail_read >= 0 &&
               dut.u_window_l2.in_valid === 1'b1 && dut.u_window_l2.in_ready === 1'b1)
        formed_ahead++;
      if (dut.u_addr_gen.derive === 1'b1)
        formed_derived++;
    end
  end

  function automatic longint row_pointer(int vertex);
    longint total;
    total = 0;
    for (int v = 0; v < vertex; v++)
      total += 1 + (v * 7) % 5;
    return total;
  endfunction

  task automatic formed_case(input bit three, input int a, input bit tail_first, input int gap, input int phase,
                             input bit [36:0] rpbase,
                             input bit [36:0] cbase, input int offset, output int cycles, output int idle,
                             output int apart, output int ahead);
    bit [63:0] ids[$];
    bit [36:0] fbase;
    bit [36:0] column;
    bit [127:0] word;
    int        id;
    int        first;
    int        second;
    int        waited;
    id = 8 * a + 7;
    ids = three ? '{64'(id - 1), 64'(id), 64'(id + 1)} : '{64'(id)};
    if (three && plant == "unformed")
      ids = '{64'(id + 1), 64'(id), 64'(id - 1)};
    if (!three && plant == "formed")
      ids = '{64'(id - 1), 64'(id), 64'(id + 1)};
    hold_line[1] = row_line(rpbase, id);
    hold_line[2] = row_line(rpbase, id + 1);
    hold_on[1] = 1'b1;
    hold_on[2] = 1'b1;
    first = tail_first ? 2 : 1;
    second = tail_first ? 1 : 2;
    column = cbase + 37'(row_pointer(id));
    formed_head = hold_line[1];
    formed_column_line = column[36:3];
    formed_column_word = column[2:0];
    formed_head_read = -1;
    formed_tail_read = -1;
    formed_take = -1;
    formed_derived = 0;
    formed_ahead = 0;
    formed_beat0_edge = '{-1, -1};
    formed_last_edge = '{-1, -1};
    formed_log.delete();
    formed_on = 1'b1;

    word = frontier_command(ids, offset, rpbase, cbase, fbase);
    cmd_queue.push_back(word);
    waited = 0;
    while (!(waiting(first) && waiting(second)) && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!(waiting(first) && waiting(second)))
      fail($sformatf("formed_loop: the lines of vertex %0d were never held together", id));
    hold_allow[first]++;
    repeat (gap)
      @(negedge core_clk);
    #(0.3 * phase * period_ns);
    hold_allow[second]++;
    wait_commands("formed_loop", 4000);
    wait_idle("formed_loop");
    formed_on = 1'b0;
    hold_on[1] = 1'b0;
    hold_on[2] = 1'b0;

    idle = int'(formed_beat0_edge[!tail_first] - formed_last_edge[tail_first]) - 1;
    apart = int'(formed_tail_read - formed_head_read);
    ahead = formed_ahead;
    if (formed_head_read < 0 || formed_tail_read < 0 || formed_take < 0) begin
      fail($sformatf("formed_loop: vertex %0d, halves read at %0d and %0d, request taken at %0d", id,
                     formed_head_read, formed_tail_read, formed_take));
      cycles = 1000;
    end else begin
      cycles = int'(formed_take - ((formed_head_read > formed_tail_read) ? formed_head_read : formed_tail_read));
    end
    if (three && formed_derived == 0)
      fail($sformatf("formed_loop: the pair of vertex %0d was not formed from its neighbours' pairs", id));
    if (!three && formed_derived != 0)
      fail($sformatf("formed_loop: the pair of lone vertex %0d was formed", id));
    foreach (formed_log[i])
      $display("%s", formed_log[i]);
  endtask

  task automatic test_formed_loop(input bit three);
    bit [36:0] rpbase;
    bit [36:0] cbase;
    int        gaps [$];
    int        cycles;
    int        idle;
    int        apart;
    int        worst;
    int        ahead;
    int        worst_free;                 // over the cases with no other request taken ahead of the vertex's
    int        a;
    bit        idle_seen [2][8];
    string     missing;
    string     name;
    name = three ? "formed_loop" : "formed_loop_single";
    formed_trace = $test$plusargs("trace");
    gaps = '{1, 2, 3, 4, 5, 6, 7, 8, 9, FormedFar};
    if (plant == "near")
      gaps = '{1, FormedFar};
    build_rows(8 * (6 * gaps.size() + 4) + 16, rpbase, cbase);
    worst = 0;
    worst_free = 0;
    a = 1;
    for (int order = 0; order < 2; order++) begin
      foreach (gaps[g]) begin
        for (int phase = 0; phase < ((gaps[g] == FormedFar) ? 1 : 3); phase++) begin
          formed_case(three, a, order[0], gaps[g], phase, rpbase, cbase, a % 8, cycles, idle, apart, ahead);
          $display("%s: vertex %0d, %s line first, let out %0d.%0d cycles apart, %0d idle mem_clk cycles, halves read %0d cycles apart, %0d cycles, %0d requests taken ahead",
                   name, 8 * a + 7, order ? "tail" : "head", gaps[g], 3 * phase, idle, apart, cycles, ahead);
          if (ahead == 0 && cycles > worst_free)
            worst_free = cycles;
          if (idle >= 0 && idle <= 7)
            idle_seen[order][idle] = 1'b1;
          if (cycles > worst)
            worst = cycles;
          a++;
        end
      end
    end

    // lines back to back and 1 to 7 idle mem_clk cycles apart, in both orders
    missing = "";
    for (int order = 0; order < 2; order++)
      for (int wanted = 0; wanted <= 7; wanted++)
        if (!idle_seen[order][wanted])
          missing = {missing, $sformatf(" %0d (%s line first)", wanted, order ? "tail" : "head")};
    if (missing != "")
      fail($sformatf("%s: lines never returned with these idle cycles between them:%s", name, missing));
    $display("FIGURE %s_cycles %0d", name, worst);
    $display("FIGURE %s_free_cycles %0d", name, worst_free);
    if (worst > 5)
      fail($sformatf("%s: dependent loop of a straddled pair takes %0d cycles, more than 5", name, worst));
  endtask
`endif
  // WINDOW MERGE WITH A FULL POOL
  // Nineteen requests of one vertex in line L, which is held, give one fetch, sixteen waiters and two fetches
  // again, so the pool stays full while L is out. The request port is then closed and the fillers fill the request
  // FIFO, so issue stops with a filler presented and the rest in the window. Vertex u (command P) and vertex u + 1
  // (command Q) reach the level-1 window 60 cycles apart, and Q's request continues P's. Merged in the window, line
  // M is fetched once. Left apart, the second of them finds M in flight and no pool entry free, and M is fetched
  // twice. The rounds leave from 10 fillers to a full window in the window, so P's entry is a different one in each.
  localparam int WatchL       = 1;
  localparam int WatchM       = 2;
  localparam int WatchFillers = 3;
  localparam int WatchP       = 4;
  localparam int WatchQ       = 5;
  localparam int PoolCopies   = 19;

  int merge_fillers[8] = '{44, 47, 49, 50, 51, 52, 53, 54};

  task automatic wait_requests(input string label, input int limit, input int watch, input int target);
    int waited;
    waited = 0;
    while (hold_requests[watch] < target && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (hold_requests[watch] < target) begin
      fail($sformatf("%s not requested after %0d cycles", label, limit));
      finish_run();
    end
  endtask

  task automatic test_window_merge();
    bit [127:0] word;
    bit [36:0]  rpbase;
    bit [36:0]  cbase;
    bit [36:0]  fbase;
    bit [36:0]  filler_word;
    bit [63:0]  ids[$];
    int         u;
    int         copies;
    int         fillers;
    int         base [Watches];
    int         fetched_l;
    int         fetched_m;

    foreach (merge_fillers[round]) begin
      fillers = merge_fillers[round];
      build_rows(8 * (fillers + 3), rpbase, cbase);
      u = 10;
      copies = (plant == "pool_open") ? 12 : PoolCopies;
      base = hold_requests;
      foreach (hold_on[w]) begin
        hold_on[w] = w >= WatchL && w <= WatchQ;
        hold_allow[w] = hold_held[w];
      end
      hold_line[WatchL] = row_line(rpbase, 2);
      hold_line[WatchM] = row_line(rpbase, u);
      hold_allow[WatchM] = 1 << 30;

      // request fillers from frontier word 24 on
      ids = {};
      for (int k = 0; k < copies; k++)
        ids.push_back(64'd2);
      for (int k = 0; k < fillers; k++)
        ids.push_back(64'(8 * (k + 2) + 4));
      word = frontier_command(ids, 5 + PoolCopies - copies, rpbase, cbase, fbase);
      filler_word = fbase + 37'(copies);
      hold_line[WatchFillers] = filler_word[36:3];
      cmd_queue.push_back(word);

      ids = '{64'(u)};
      word = frontier_command(ids, 0, rpbase, cbase, fbase);
      hold_line[WatchP] = fbase[36:3];
      cmd_queue.push_back(word);
      ids = '{64'(u + 1)};
      word = frontier_command(ids, 0, rpbase, cbase, fbase);
      hold_line[WatchQ] = fbase[36:3];
      cmd_queue.push_back(word);
      $display("window_merge: %0d requests in line %h, %0d fillers, vertices %0d and %0d in line %h", copies,
               {hold_line[WatchL], 6'd0}, fillers, u, u + 1, {hold_line[WatchM], 6'd0});

      // pool full and every frontier line out, then the port closed
      wait_requests("window_merge: the frontier line of Q", 2000, WatchQ, base[WatchQ] + 1);
      wait_requests("window_merge: line L", 2000, WatchL, base[WatchL] + ((plant == "pool_open") ? 1 : 3));
      repeat (100)
        @(negedge core_clk);
      close_request = plant != "open_port";
      hold_allow[WatchFillers] = 1 << 30;
      repeat (300)
        @(negedge core_clk);
      hold_allow[WatchP] = 1 << 30;
      repeat (60)
        @(negedge core_clk);
      hold_allow[WatchQ] = 1 << 30;
      repeat (200)
        @(negedge core_clk);
      close_request = 1'b0;

      // M decided, then line L out
      wait_requests("window_merge: line M", 2000, WatchM, base[WatchM] + 1);
      repeat (300)
        @(negedge core_clk);
      hold_allow[WatchL] = 1 << 30;
      wait_commands("window_merge", 5000);
      wait_idle("window_merge");
      fetched_l = hold_requests[WatchL] - base[WatchL];
      fetched_m = hold_requests[WatchM] - base[WatchM];
      $display("window_merge: %0d fillers, line L fetched %0d times, line M fetched %0d times", fillers, fetched_l,
               fetched_m);
      if (fetched_l != 3)
        fail($sformatf("window_merge: %0d fillers, line L was fetched %0d times, expected 3 with the pool full",
                       fillers, fetched_l));
      if (fetched_m != 1)
        fail($sformatf("window_merge: %0d fillers, line M was fetched %0d times, expected once", fillers,
                       fetched_m));
      if (plant != "" && plant != "element")
        break;
    end
  endtask

  // WAITER IN A QUEUED BEAT
  // Command A asks twice for vertex 8x + w, so its second request waits on line X in pool entry 0. Command B fetches
  // line Y with four waiters of its own. Y and X are let out back to back, so the pair stage is still on Y when X's
  // beat is read and the beat waits in the row-pointer queue with entry 0 in its mask. Round 0 sends X's beat 0
  // through the second queue entry, round 1 its beat 1, and round 2 its beat 0 through the first, behind a Y with
  // beat 0 alone.
  localparam int WatchY = 1;
  localparam int WatchXQ = 2;

  task automatic test_queued_waiter();
    bit [127:0] word;
    bit [36:0]  rpbase;
    bit [36:0]  cbase;
    bit [36:0]  fbase;
    bit [63:0]  ids[$];
    int         x;
    int         y;
    int         w;
    int         base;
    int         earlier;

    x = 2;
    y = 4;
    build_rows(8 * y + 16, rpbase, cbase);
    hold_line[WatchY] = row_line(rpbase, 8 * y);
    hold_line[WatchXQ] = row_line(rpbase, 8 * x);
    hold_on[WatchY] = 1'b1;
    hold_on[WatchXQ] = 1'b1;

    for (int round = 0; round < 3; round++) begin
      w = (round == 1) ? 5 : 0;
      hold_allow[WatchY] = hold_returned[WatchY];
      hold_allow[WatchXQ] = hold_returned[WatchXQ];
      earlier = count_of(adjacent, hold_line[WatchY], hold_line[WatchXQ]);

      base = hold_requests[WatchXQ];
      ids = '{64'(8 * x + w), 64'(8 * x + w)};
      word = frontier_command(ids, round, rpbase, cbase, fbase);
      cmd_queue.push_back(word);
      wait_requests("queued_waiter: line X", 2000, WatchXQ, base + 1);
      repeat (60)
        @(negedge core_clk);

      base = hold_requests[WatchY];
      ids = {};
      for (int k = 0; k < ((round == 2) ? 3 : 7); k++)
        ids.push_back(64'(8 * y + k));
      ids = {ids, 64'(8 * y), 64'(8 * y + 2), 64'(8 * y + 1), 64'(8 * y)};
      word = frontier_command(ids, round + 1, rpbase, cbase, fbase);
      cmd_queue.push_back(word);
      wait_requests("queued_waiter: line Y", 2000, WatchY, base + 1);
      for (int waited = 0; waited < 1000 && !(waiting(WatchY) && waiting(WatchXQ)); waited++)
        @(negedge core_clk);
      repeat (20)
        @(negedge core_clk);

      $display("queued_waiter: round %0d, vertex %0d waits on line %h behind line %h", round, 8 * x + w,
               {hold_line[WatchXQ], 6'd0}, {hold_line[WatchY], 6'd0});
      hold_allow[WatchY] = 1 << 30;
      repeat ((plant == "spaced") ? 20 : 1)
        @(negedge core_clk);
      hold_allow[WatchXQ] = 1 << 30;
      wait_commands("queued_waiter", 3000);
      wait_idle("queued_waiter");
      if (count_of(adjacent, hold_line[WatchY], hold_line[WatchXQ]) == earlier)
        fail($sformatf("queued_waiter: round %0d, line X did not follow line Y back to back", round));
    end
  endtask

  // COUNTERS
  // Read on the idle engine at the end of the run. No reset or clear comes between, so they count the whole run.
  task automatic check_counters();
    bit [31:0] value [7];
    int        requests;
    for (int i = 0; i < 7; i++)
      reg_read(RegCommands + 6'(i), value[i]);
    requests = sb.row_requests + sb.column_requests + ((plant == "count") ? 1 : 0);
    $display("counters: commands %0d vertices %0d elements %0d lines %0d/%0d/%0d merges %0d", value[0], value[1],
             value[2], value[3], value[4], value[5], value[6]);
    if (value[0] != sb.commands || value[1] != sb.vertices || value[2] != sb.elements || value[3] != sb.frontier_lines)
      fail($sformatf("counters commands %0d vertices %0d elements %0d frontier lines %0d, expected %0d %0d %0d %0d",
                     value[0], value[1], value[2], value[3], sb.commands, sb.vertices, sb.elements,
                     sb.frontier_lines));
    if (value[4] + value[5] + value[6] != requests)
      fail($sformatf("row lines %0d + column lines %0d + merges %0d, expected %0d requests", value[4], value[5],
                     value[6], requests));
    if (value[3] + value[4] + value[5] != mem_accepted - lines_base)
      fail($sformatf("line counters sum to %0d, %0d lines were requested", value[3] + value[4] + value[5],
                     mem_accepted - lines_base));
  endtask

  task automatic wait_idle(input string label);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 40) begin
      @(negedge core_clk);
      waited++;
      quiet = (sb.pending.size() == 0 && cmd_queue.size() == 0 && !cmd_valid && mem_outstanding == 0 &&
               mem_req_valid !== 1'b1 && nbr_valid !== 1'b1) ? quiet + 1 : 0;
      if (waited > 5000) begin
        fail($sformatf("%s: not idle 5000 cycles after the command", label));
        finish_run();
      end
    end
  endtask

  // PACKED BEATS
  // Vertex v has degree v mod 9 and the lists are adjacent. Command A is vertex 8 alone, and command B, offered once
  // A's eoc beat is taken, holds vertices 9 to 16, so B opens with an empty list followed by a list of one element.
  localparam int PackRounds = 10;
  localparam int PackPhases = 3;

  bit    pack_on = 1'b0;
  string pack_case;
  int    pack_beats_seen;
  int    pack_half;
  string pack_first [$];

  function automatic bit slot_used(int s);
    return nbr_keep[s] === 1'b1 || nbr_eov[s] === 1'b1;
  endfunction

  always @(negedge core_clk)
    if (pack_on && core_rst_n && nbr_valid === 1'b1) begin
      pack_beats_seen++;
      // only the last beat of a command may carry one slot, and then in slot 0
      if ((nbr_eoc !== 1'b1 && !(slot_used(0) && slot_used(1))) ||
          (nbr_eoc === 1'b1 && slot_used(1) && !slot_used(0))) begin
        pack_half++;
        if (pack_first.size() < 5)
          pack_first.push_back($sformatf("%s: keep %b eov %b eoc %b", pack_case, nbr_keep, nbr_eov, nbr_eoc));
      end
    end

  task automatic test_pack_beats();
    bit [127:0] word;
    bit [36:0]  rpbase;
    bit [36:0]  cbase;
    bit [36:0]  fbase;
    bit [63:0]  ids[$];
    longint     total;
    int         half_before;

    pack_beats_seen = 0;
    pack_half = 0;
    pack_on = 1'b1;
    for (int phase = 0; phase < PackPhases; phase++) begin
      // mem_clk moves by a third of a core cycle against core_clk each phase
      if (phase > 0) begin
        @(posedge mem_clk);
        mem_shift_ns = period_ns / 3.0;
      end
      half_before = pack_half;
      for (int round = 0; round < PackRounds; round++) begin
        rpbase = allocate(18, 0);
        total = 0;
        for (int v = 0; v <= 17; v++) begin
          write_word(rpbase + 37'(v), 64'(total));
          total += v % 9;
        end
        cbase = allocate(total + 8, round % 8);

        pack_case = $sformatf("phase %0d, round %0d, command A", phase, round);
        ids = '{64'd8};
        word = frontier_command(ids, round % 8, rpbase, cbase, fbase);
        cmd_queue.push_back(word);
        wait_commands("pack_beats", 3000);

        pack_case = $sformatf("phase %0d, round %0d, command B", phase, round);
        ids = '{64'd9, 64'd10, 64'd11, 64'd12, 64'd13, 64'd14, 64'd15, 64'd16};
        word = frontier_command(ids, (round + 3) % 8, rpbase, cbase, fbase);
        cmd_queue.push_back(word);
        wait_commands("pack_beats", 3000);
        wait_idle("pack_beats");
      end
      $display("pack_beats: phase %0d, %0d commands, %0d beats with an empty slot before the command's end", phase,
               2 * PackRounds, pack_half - half_before);
    end
    pack_on = 1'b0;

    $display("pack_beats: %0d beats checked, %0d carry one slot without ending their command", pack_beats_seen,
             pack_half);
    foreach (pack_first[i])
      $display("pack_beats: half-empty beat in %s", pack_first[i]);
    if (pack_beats_seen == 0)
      fail("pack_beats: no beat was taken");
    if (pack_half > 0)
      fail($sformatf("pack_beats: %0d of %0d beats carry one slot without ending their command, first in %s",
                     pack_half, pack_beats_seen, pack_first[0]));
  endtask

  // WITHDRAWN REGISTER ACCESS
  // Transfers are judged as a Wishbone master takes them, so cfg_ack counts at a rising edge where cfg_cyc and
  // cfg_stb are high. Inputs change at falling edges, where cfg_ack is the value that the next rising edge takes.
  localparam int AckEdges = 30;
  localparam int WithdrawPhases = 4;

  int    port_faults;

  function automatic void port_fault(string message);
    port_faults++;
    if (port_faults <= 10)
      fail($sformatf("withdrawn_access: %s", message));
  endfunction

  // Offers one access for hold edges, or until its acknowledge when hold is 0. It leaves the port at the fall after
  // its last edge, and stale tells whether cfg_ack is high at the next edge, which the port has then left.
  task automatic port_access(input bit write, input bit [5:0] address, input bit [31:0] data, input int hold,
                             output bit acked, output bit [31:0] value, output bit stale);
    @(negedge cfg_clk);
    cfg_cyc = 1'b1;
    cfg_stb = 1'b1;
    cfg_we = write;
    cfg_adr = address;
    cfg_sel = 4'hF;
    cfg_wdat = write ? data : 32'h0;
    acked = 1'b0;
    value = '0;
    for (int edges = 1; ; edges++) begin
      if (cfg_ack === 1'b1) begin
        acked = 1'b1;
        value = cfg_rdat;
        break;
      end
      if (edges == ((hold > 0) ? hold : AckEdges))
        break;
      @(negedge cfg_clk);
    end

    @(negedge cfg_clk);
    cfg_cyc = 1'b0;
    cfg_stb = 1'b0;
    cfg_we = 1'b0;
    stale = cfg_ack === 1'b1;
  endtask

  task automatic port_idle(input int edges, input string label);
    repeat (edges) begin
      @(negedge cfg_clk);
      if (cfg_ack === 1'b1)
        port_fault($sformatf("%s: cfg_ack with no access on offer", label));
    end
  endtask

  // A read must be acknowledged, with its data, and the port must not acknowledge past the transfer.
  task automatic port_expect(input bit write, input bit [5:0] address, input bit [31:0] data,
                             input bit [31:0] expected, input string label);
    bit        acked;
    bit        stale;
    bit [31:0] value;
    port_access(write, address, data, 0, acked, value, stale);
    if (!acked)
      port_fault($sformatf("%s: no cfg_ack for the %s of register %h within %0d edges", label,
                           write ? "write" : "read", address, AckEdges));
    else if (!write && value !== expected)
      port_fault($sformatf("%s: the read of register %h was acknowledged with %h, expected %h", label, address,
                           value, expected));
    if (acked && stale)
      port_fault($sformatf("%s: cfg_ack high again at the edge after the transfer", label));
  endtask

  task automatic test_withdrawn_access();
    bit        acked;
    bit        stale;
    bit [31:0] value;
    bit [31:0] held;
    bit [31:0] offered;
    bit [31:0] allowed [$];
    int        cases;
    int        withdrawn;
    int        completed;
    int        late;
    string     label;

    port_faults = 0;
    cases = 0;
    withdrawn = 0;
    completed = 0;
    late = 0;
    for (int phase = 0; phase < WithdrawPhases; phase++) begin
      // cfg_clk moves by a quarter of a core cycle against core_clk each phase
      if (phase > 0) begin
        @(posedge cfg_clk);
        cfg_shift_ns = period_ns / 4.0;
      end
      for (int write = 0; write < 2; write++)
        for (int hold = 1; hold <= 6; hold++)
          for (int next = 0; next < 2; next++) begin
            label = $sformatf("phase %0d, %0s of SCRATCH withdrawn after %0d edges, then %0s", phase,
                              write ? "write" : "read", hold, next ? "a write of SCRATCH" : "a read of ID");

            // known SCRATCH
            held = 32'h5a5a_0000 | 32'(cases);
            port_expect(1'b1, RegScratch, held, '0, label);
            allowed = '{held};
            port_idle(4, label);

            // access offered for hold edges
            offered = 32'h0bad_0000 | 32'(cases);
            port_access(write[0], RegScratch, offered, hold, acked, value, stale);
            if (acked) begin
              completed++;
              if (write)
                allowed = '{offered};
              else if (!(value inside {allowed}))
                port_fault($sformatf("%s: the read of SCRATCH was acknowledged with %h, expected %h", label,
                                     value, held));
              if (stale)
                port_fault($sformatf("%s: cfg_ack high again at the edge after the transfer", label));
            end else begin
              // it may have been performed, and its acknowledge may show at the edge it left
              withdrawn++;
              late += stale;
              if (write)
                allowed.push_back(offered);
            end

            // one edge low, then the next access
            if (next) begin
              held = 32'hc0de_0000 | 32'(cases);
              port_expect(1'b1, RegScratch, held, '0, label);
              port_expect(1'b0, RegScratch, '0, held, label);
            end else begin
              port_expect(1'b0, RegId, '0, IdValue, label);
            end
            port_idle(20, label);
            cases++;
          end
    end

    // SCRATCH last written by an acknowledged write
    reg_read(RegScratch, value);
    if (value !== held)
      port_fault($sformatf("SCRATCH reads %h at the end, expected %h", value, held));
    $display("withdrawn_access: %0d cases, %0d accesses withdrawn (%0d with cfg_ack at the edge after), %0d acknowledged before the master left, %0d faults",
             cases, withdrawn, late, completed, port_faults);
    if (withdrawn == 0)
      fail("withdrawn_access: no access was withdrawn before its acknowledge");
    if (port_faults > 10)
      fail($sformatf("withdrawn_access: %0d faults in %0d cases, the first ten shown", port_faults, cases));
  endtask

  // ROW HITS
  // BANK_MAP 0x3A2F puts the bank and row fields above address bit 39, which read as 0, so every line lies in bank
  // 0, row 0. Each command is one vertex whose pair lies in one row-pointer line, sent once the engine is idle, so
  // every window request is fetched. Each finds row 0 open when chosen, opened by its own command's frontier line
  // at the latest.
  localparam int HitCommands = 60;
  localparam int HitSpanCommands = 10;

  task automatic clear_counters();
    reg_write(RegControl, 32'h1);
    sb.clear_counts();
    lines_base = mem_accepted;
  endtask

  task automatic row_hit_round(input int spans, input int commands);
    bit [36:0] rpbase;
    bit [36:0] cbase;
    bit [36:0] fbase;
    bit [63:0] ids[$];
    bit [31:0] lines_row;
    bit [31:0] lines_column;
    bit [31:0] merges;
    bit [31:0] hits;
    int        span;
    int        start;
    int        stop;
    int        vertex;
    int        rows;
    int        columns;

    wait_idle("row_hits");
    clear_counters();
    rows = 0;
    columns = 0;
    for (int i = 0; i < commands; i++) begin
      // words start to stop - 1 of the list touch span column lines
      span = 1 + (i * spans) / commands;
      stop = 8 * (span - 1) + 1 + (i * 5) % 8;
      start = (i * 3) % 8;
      if (start >= stop)
        start = stop - 1;
      vertex = i % 7;
      rpbase = allocate(8, 0);
      write_word(rpbase + 37'(vertex), 64'(start));
      write_word(rpbase + 37'(vertex + 1), 64'(stop));
      cbase = allocate(stop + 8, 0);
      ids = '{64'(vertex)};
      cmd_queue.push_back(frontier_command(ids, i % 8, rpbase, cbase, fbase));
      rows++;
      columns += span;
      wait_commands("row_hits", 3000);
      wait_idle("row_hits");
    end

    reg_read(RegLinesRow, lines_row);
    reg_read(RegLinesColumn, lines_column);
    reg_read(RegMerges, merges);
    reg_read(RegRowHits, hits);
    $display("row_hits: %0d commands with lists over 1 to %0d column lines: lines %0d/%0d, merges %0d, row hits %0d of %0d window requests",
             commands, spans, lines_row, lines_column, merges, hits, rows + columns);
    if (lines_row != rows || lines_column != columns || merges != 0)
      fail($sformatf("row_hits: lines %0d/%0d and merges %0d, expected %0d/%0d and 0", lines_row, lines_column,
                     merges, rows, columns));
    if (hits != rows + columns)
      fail($sformatf("row_hits: reads %0d after %0d window requests fetched with row 0 open, over lists of 1 to %0d column lines",
                     hits, rows + columns, spans));
  endtask

  task automatic test_row_hits();
    bit [31:0] value;
    reg_write(RegBankMap, 32'h0000_3A2F);
    reg_read(RegBankMap, value);
    if (value !== 32'h0000_3A2F)
      fail($sformatf("row_hits: BANK_MAP reads %h after a write of 00003a2f", value));
    row_hit_round(1, HitCommands);
    row_hit_round(4, 4 * HitSpanCommands);
  endtask

  // STATUS AROUND A COMMAND'S ACCEPTANCE
  // A read of STATUS is offered, and one or five commands follow a number of core cycles later, so that the core
  // performs the read in every cycle around the first command's acceptance. The sweep is repeated at three phases
  // of cfg_clk against core_clk.
  localparam int StatusOffsets = 48;
  localparam int StatusPhases = 3;

  task automatic test_status_queued();
    bit [127:0] word;
    bit [36:0]  rpbase;
    bit [31:0]  value;
    int         commands [2] = '{1, 5};
    int         reads;
    int         in_flight;
    int         bad;
    bit         seen [5];
    string      label;

    build_command(3, 1, 2, word, rpbase);
    reads = 0;
    in_flight = 0;
    bad = 0;
    for (int phase = 0; phase < StatusPhases; phase++) begin
      if (phase > 0) begin
        @(posedge cfg_clk);
        cfg_shift_ns = period_ns / 3.0;
      end
      foreach (commands[c])
        for (int offset = 0; offset < StatusOffsets; offset++) begin
          wait_idle("status_queued");
          @(negedge cfg_clk);
          fork
            reg_read(RegStatus, value);
            begin
              repeat (offset)
                @(negedge core_clk);
              repeat (commands[c])
                cmd_queue.push_back(word);
            end
          join
          reads++;
          label = $sformatf("phase %0d, %0d commands offered %0d core cycles into the read", phase, commands[c],
                            offset);
          if (value[0])
            in_flight++;
          if (value[5:3] <= 3'd4)
            seen[value[5:3]] = 1'b1;
          if (value[31:6] != 0 || value[1] || value[5:3] > 3'd4 || value[0] != (value[5:3] != 3'd0) ||
              value[2] != (value[5:3] == 3'd4)) begin
            bad++;
            if (bad <= 10)
              fail($sformatf("status_queued: %s: STATUS %h (busy %b, queue full %b, queued %0d)", label, value,
                             value[0], value[2], value[5:3]));
          end
          wait_commands("status_queued", 5000);
        end
    end

    wait_idle("status_queued");
    reg_read(RegStatus, value);
    if (value != 0)
      fail($sformatf("status_queued: STATUS %h on the idle engine", value));
    $display("status_queued: %0d reads, %0d while busy, queued values seen %b (4 to 0), %0d inconsistent", reads,
             in_flight, {seen[4], seen[3], seen[2], seen[1], seen[0]}, bad);
    if (in_flight == 0)
      fail("status_queued: no read fell while a command was accepted");
    if (bad > 10)
      fail($sformatf("status_queued: %0d of %0d STATUS reads inconsistent, the first ten shown", bad, reads));
  endtask

  // MAIN
  initial begin
    real    core_high;
    real    core_low;
    real    mem_high;
    real    mem_low;
    real    cfg_half;
    longint core_ps;
    longint mem_ps;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("plant=%s", plant));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    sb = new;

    // Clock periods scale with the core period; half periods are whole picoseconds.
    core_ps = longint'(period_ns * 1000.0);
    mem_ps = longint'(period_ns * 909.0);
    core_high = real'(core_ps / 2) / 1000.0;
    core_low = real'(core_ps - core_ps / 2) / 1000.0;
    mem_high = real'(mem_ps / 2) / 1000.0;
    mem_low = real'(mem_ps - mem_ps / 2) / 1000.0;
    cfg_period_ns = 10.0 * period_ns;
    cfg_half = cfg_period_ns / 2.0;
    case (test_name)
      "pack_beats", "withdrawn_access", "row_hits", "status_queued": watchdog_ns = 200000.0 * period_ns;
      default: watchdog_ns = 40000.0 * period_ns;
    endcase
`ifdef BENCH_PROBES
    if (test_name == "degree2_queued")
      watchdog_ns = 200000.0 * period_ns;
`endif
    $display("test %s, core clock %0.3f ns, memory clock %0.3f ns, register clock %0.3f ns", test_name,
             core_high + core_low, mem_high + mem_low, cfg_period_ns);

    fork
      begin
        #(0.30 * period_ns);
        forever begin
          core_clk = 1'b1;
          #(core_high);
          core_clk = 1'b0;
          #(core_low);
        end
      end
      begin
        #(0.713 * period_ns);
        forever begin
          mem_clk = 1'b1;
          #(mem_high);
          mem_clk = 1'b0;
          #(mem_low + mem_shift_ns);
          mem_shift_ns = 0.0;
        end
      end
      begin
        #(2.9 * period_ns);
        forever begin
          cfg_clk = 1'b1;
          #(cfg_half);
          cfg_clk = 1'b0;
          #(cfg_half + cfg_shift_ns);
          cfg_shift_ns = 0.0;
        end
      end
      begin
        #(6.1 * period_ns);
        forever begin
          scan_clk = 1'b1;
          #(cfg_half);
          scan_clk = 1'b0;
          #(cfg_half);
        end
      end
      begin
        #(watchdog_ns);
        $display("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // POWER-ON RESET
    #(10.0 * cfg_period_ns);
    core_rst_n = 1'b1;
    mem_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (30)
      @(negedge core_clk);
    checks_on = 1'b1;
    reg_expect(RegId, IdValue);

    case (test_name)
      "late_line":         test_late_line(3, 2.0, 3, "late_line");
      "late_line_degree2": test_late_line(2, 1.78, 2, "late_line_degree2");
      "held_four":         test_held_four();
      "table_burst":       test_table_burst();
      "read_ahead":        test_read_ahead();
      "stale_waiter":      test_stale_waiter();
      "straddle":          test_straddle();
`ifdef BENCH_PROBES
      "formed_loop":        test_formed_loop(1'b1);
      "formed_loop_single": test_formed_loop(1'b0);
      "degree2_queued":     test_degree2_queued();
`endif
      "window_merge":      test_window_merge();
      "queued_waiter":     test_queued_waiter();
      "formed_pause":      test_formed_pause();
      "formed_table":      test_formed_table();
      "pack_beats":        test_pack_beats();
      "withdrawn_access":  test_withdrawn_access();
      "row_hits":          test_row_hits();
      "status_queued":     test_status_queued();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(test_name);
    reg_expect(RegError, 32'(sb.err_certain));
    check_counters();
    finish_run();
  end

endmodule

// LATE-LINE WRAPPER
// Every response of a held line waits until its release, and all other lines pass as they come. Watch 0 holds a run
// of lines for a fixed time. Each further watch holds one run of lines until the bench allows its next response out.
module late_line_delay #(
  parameter int Watches = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [33:0]  line,
  input  int           lines,          // consecutive lines held from line
  input  longint       delay_ps,

  input  logic         watch_on [Watches],
  input  logic [33:0]  watch_line [Watches],
  input  int           watch_lines [Watches],
  input  longint       watch_delay_ps [Watches],
  input  int           watch_allow [Watches],   // responses of the watch allowed out so far

  input  logic         req_valid,
  input  logic         req_ready,
  input  logic [39:0]  req_addr,
  input  logic [5:0]   req_tag,

  input  logic         model_valid,
  output logic         model_ready,
  input  logic [255:0] model_data,
  input  logic [5:0]   model_tag,
  input  logic         model_last,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [255:0] rsp_data,
  output logic [5:0]   rsp_tag,
  output logic         rsp_last,

  output int           requests,       // requests taken for watch 0
  output int           held,           // responses of watch 0 taken from the model
  output int           returned,       // responses of watch 0 taken by the engine
  output longint       first_held_ps,  // the model offered the first response's beat 0, and it was taken
  output longint       first_sent_ps,  // the engine took the first response's beat 0
  output longint       last_done_ps,   // the engine took the last response's beat 1
  output int           watch_requests [Watches],
  output int           watch_held [Watches],
  output int           watch_returned [Watches]
);

  localparam int Slots = 8;

  int           tag_watch [64];       // watch of the line in flight on each tag, or -1
  logic [255:0] capture_data;
  longint       capture_ps;
  longint       edge_ps;
  longint       period_ps;
  logic         in_line;              // a passed line has given its beat 0 and not its beat 1
  logic         sending;
  logic         send_beat;
  int           send_slot;

  // Held lines are kept with a valid flag each, so a full store and an empty one differ, and a line of one watch
  // can leave ahead of an older line of another.
  logic         slot_valid [Slots];
  logic [255:0] slot_data [Slots][2];
  logic [5:0]   slot_tag [Slots];
  int           slot_watch [Slots];
  int           slot_number [Slots];  // order of the response within its watch
  longint       slot_order [Slots];   // order of capture
  longint       slot_release [Slots];
  longint       slot_ready [Slots];   // order in which held lines became free to leave, or -1
  int           used;
  longint       captures;
  longint       readies;

  initial begin
    foreach (tag_watch[t])
      tag_watch[t] = -1;
    foreach (slot_valid[k])
      slot_valid[k] = 1'b0;
    foreach (watch_requests[w]) begin
      watch_requests[w] = 0;
      watch_held[w] = 0;
      watch_returned[w] = 0;
    end
    in_line = 1'b0;
    sending = 1'b0;
    send_beat = 1'b0;
    send_slot = 0;
    used = 0;
    captures = 0;
    readies = 0;
    edge_ps = 0;
    period_ps = 0;
    first_held_ps = -1;
    first_sent_ps = -1;
    last_done_ps = -1;
  end

  assign requests = watch_requests[0];
  assign held = watch_held[0];
  assign returned = watch_returned[0];

  function automatic int watch_of(logic [33:0] address);
    if (enable && address - line < 34'(lines))
      return 0;
    for (int w = 1; w < Watches; w++)
      if (watch_on[w] && address - watch_line[w] < 34'(watch_lines[w]))
        return w;
    return -1;
  endfunction

  function automatic bit held_tag(logic [5:0] tag);
    return tag_watch[tag] >= 0;
  endfunction

  function automatic bit may_leave(int k, longint by_ps);
    return slot_valid[k] && by_ps >= slot_release[k] &&
           (slot_watch[k] == 0 || slot_number[k] < watch_allow[slot_watch[k]]);
  endfunction

  // Of the held lines that may leave by the next edge, the one freed first, or -1. Lines freed at one edge leave in
  // the order they were taken from the model.
  function automatic int next_slot(int skip);
    int chosen;
    chosen = -1;
    for (int k = 0; k < Slots; k++)
      if (slot_valid[k] && k != skip && slot_ready[k] >= 0 &&
          (chosen < 0 || slot_ready[k] < slot_ready[chosen] ||
           (slot_ready[k] == slot_ready[chosen] && slot_order[k] < slot_order[chosen])))
        chosen = k;
    return chosen;
  endfunction

  // PORT MUX
  // A held beat never depends on the model, and the model sees the engine's ready unless a held line is on offer.
  // A held line's beat 0 waits in the model while the store is full.
  always_comb begin
    if (sending) begin
      rsp_valid = 1'b1;
      rsp_data = slot_data[send_slot][send_beat];
      rsp_tag = slot_tag[send_slot];
      rsp_last = send_beat;
      model_ready = 1'b0;
    end else begin
      rsp_valid = model_valid && !held_tag(model_tag);
      rsp_data = model_data;
      rsp_tag = model_tag;
      rsp_last = model_last;
      model_ready = held_tag(model_tag) ? (used < Slots || model_last === 1'b1) : rsp_ready;
    end
  end

  // STATE
  // Every update is nonblocking, so the engine samples the mux at this edge as the model saw it.
  always @(posedge clk) begin
    longint now_ps;
    bit     passed;
    bit     next_in_line;
    int     free;
    int     watch;
    int     following;
    now_ps = longint'($realtime * 1000.0);
    period_ps = now_ps - edge_ps;
    edge_ps = now_ps;
    passed = !sending && model_valid === 1'b1 && model_ready === 1'b1 && !held_tag(model_tag);
    next_in_line = passed ? !model_last : in_line;

    if (!rst_n) begin
      foreach (tag_watch[t])
        tag_watch[t] <= -1;
      foreach (slot_valid[k])
        slot_valid[k] <= 1'b0;
      in_line <= 1'b0;
      sending <= 1'b0;
      send_beat <= 1'b0;
      used <= 0;
    end else begin
      // lines free to leave by the next edge, in the order they became free
      for (int k = 0; k < Slots; k++)
        if (slot_ready[k] < 0 && may_leave(k, now_ps + period_ps))
          slot_ready[k] = readies;
      readies++;

      // requests for the held lines
      if (req_valid === 1'b1 && req_ready === 1'b1) begin
        watch = watch_of(req_addr[39:6]);
        if (watch >= 0) begin
          tag_watch[req_tag] <= watch;
          watch_requests[watch] <= watch_requests[watch] + 1;
        end
      end

      // beats from the model
      if (!sending && model_valid === 1'b1 && model_ready === 1'b1 && held_tag(model_tag)) begin
        watch = tag_watch[model_tag];
        if (!model_last) begin
          capture_data <= model_data;
          capture_ps <= now_ps;
          if (watch == 0 && first_held_ps < 0)
            first_held_ps <= now_ps;
        end else begin
          free = -1;
          for (int k = Slots - 1; k >= 0; k--)
            if (!slot_valid[k])
              free = k;
          slot_valid[free] <= 1'b1;
          slot_data[free][0] <= capture_data;
          slot_data[free][1] <= model_data;
          slot_tag[free] <= model_tag;
          slot_watch[free] <= watch;
          slot_number[free] <= watch_held[watch];
          slot_order[free] <= captures;
          slot_release[free] <= capture_ps + ((watch == 0) ? delay_ps : watch_delay_ps[watch]);
          slot_ready[free] <= -1;
          captures <= captures + 1;
          used <= used + 1;
          tag_watch[model_tag] <= -1;
          watch_held[watch] <= watch_held[watch] + 1;
        end
      end
      in_line <= next_in_line;

      // held line out
      if (sending && rsp_ready === 1'b1) begin
        if (!send_beat) begin
          send_beat <= 1'b1;
          if (slot_watch[send_slot] == 0 && first_sent_ps < 0)
            first_sent_ps <= now_ps;
        end else begin
          // the next held line follows with no gap when it may leave
          following = next_slot(send_slot);
          sending <= following >= 0;
          send_slot <= (following >= 0) ? following : send_slot;
          send_beat <= 1'b0;
          slot_valid[send_slot] <= 1'b0;
          used <= used - 1;
          watch = slot_watch[send_slot];
          watch_returned[watch] <= watch_returned[watch] + 1;
          if (watch == 0)
            last_done_ps <= now_ps;
        end
      end

      // A held line goes out only between two lines of the model, so no line is split. It is offered one edge
      // early, because the engine takes it at the next edge.
      if (!sending && !next_in_line) begin
        following = next_slot(-1);
        if (following >= 0) begin
          sending <= 1'b1;
          send_slot <= following;
        end
      end
    end
  end

endmodule
