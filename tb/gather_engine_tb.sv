module gather_engine_tb;
  import ge_ref_pkg::*;

  // REGISTER MAP
  localparam bit [5:0] RegId         = 6'h00;
  localparam bit [5:0] RegControl    = 6'h01;
  localparam bit [5:0] RegStatus     = 6'h02;
  localparam bit [5:0] RegError      = 6'h03;
  localparam bit [5:0] RegBankMap    = 6'h04;
  localparam bit [5:0] RegAgeLimit   = 6'h05;
  localparam bit [5:0] RegScratch    = 6'h06;
  localparam bit [5:0] RegCommands   = 6'h08;
  localparam bit [5:0] RegMerges     = 6'h0E;
  localparam bit [5:0] RegRowHits    = 6'h0F;
  localparam bit [5:0] RegStall      = 6'h10;
  localparam bit [31:0] IdValue      = 32'h4745_0100;
  localparam bit [31:0] BankMapReset = 32'h0000_100D;
  localparam bit [31:0] AgeReset     = 32'h0000_0040;

  // CLOCKS AND RESETS
  real    period_ns = 1.0;
  real    cfg_period_ns = 10.0;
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

  // RUN STATE
  string      test_name = "workload";
  int         seed = 1;
  bit         checks_on = 1'b0;
  bit         floors_fail = 1'b0;        // +floors: a rate below its goal floor fails the run
  real        watchdog_ns = 200000.0;
  Scoreboard  sb;
  Rng         rng_test;
  Rng         rng_cmd;
  Rng         rng_nbr;
  Rng         rng_cfg;

  // MEMORY MODEL SETTINGS
  int         mem_latency_ps = 60000;
  int         mem_jitter_ps = 0;
  int         mem_reorder = 4;
  int         mem_req_ready_pct = 100;
  int         mem_req_limit = 64;
  int         mem_rsp_gap_pct = 0;
  int         mem_beat_gap_pct = 0;
  logic       mem_rsp_hold = 1'b0;
  logic       mem_hold_region = 1'b0;
  logic [33:0] mem_hold_from = '0;
  logic [33:0] mem_hold_to = '1;
  int         mem_rsp_spacing = 0;
  int         mem_batch = 0;
  int         mem_batch_order = 0;
  int         mem_inject_at = -1;
  logic [31:0] mem_inject_modes = '0;
  int         mem_accepted;
  int         mem_outstanding;
  int         mem_lines_started;
  int         mem_rsp_stalls;

  // OUTPUT SINK AND COMMAND DRIVER STATE
  int         nbr_ready_pct = 100;
  bit         nbr_hold_low = 1'b0;
  longint     core_cycles = 0;
  int         core_reset_cycles = 0;
  int         mem_reset_cycles = 0;
  bit         core_reset_event = 1'b0;
  bit         nbr_hold_check = 1'b0;
  logic [132:0] nbr_held = '0;
  bit [127:0] cmd_queue[$];
  int         cmd_gap_pct = 0;
  bit         cmd_taken = 1'b0;

  // REGISTER MODEL
  int         cfg_reset_epoch = 0;
  bit [31:0]  model_bank_map = BankMapReset;
  bit [31:0]  model_age_limit = AgeReset;
  bit [31:0]  model_scratch = '0;
  bit [31:0]  counter_floor [9];
  int         lines_base = 0;
  bit         lines_exact = 1'b1;
  bit         cycstb_at_edge = 1'b0;
  bit         core_reset_at_edge = 1'b0;
  bit         core_reset_at_prior_edge = 1'b0;
  bit         ack_seen_last = 1'b0;
  bit         cfg_running_at_edge = 1'b0;
  int         cfg_ack_limit = 2000;      // cfg_clk cycles an access may wait for its acknowledge
  int         cfg_waited = 0;
  real        cfg_shift_ns = 0.0;        // stretches the next low phase of cfg_clk once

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

  ge_mem_model u_mem (
    .mem_clk          (mem_clk),
    .mem_rst_n        (mem_rst_n),
    .mem_req_valid    (mem_req_valid),
    .mem_req_ready    (mem_req_ready),
    .mem_req_addr     (mem_req_addr),
    .mem_req_tag      (mem_req_tag),
    .mem_rsp_valid    (mem_rsp_valid),
    .mem_rsp_ready    (mem_rsp_ready),
    .mem_rsp_data     (mem_rsp_data),
    .mem_rsp_tag      (mem_rsp_tag),
    .mem_rsp_last     (mem_rsp_last),
    .checks_on        (checks_on),
    .seed             (seed),
    .latency_ps       (mem_latency_ps),
    .jitter_ps        (mem_jitter_ps),
    .reorder          (mem_reorder),
    .req_ready_pct    (mem_req_ready_pct),
    .req_limit        (mem_req_limit),
    .rsp_gap_pct      (mem_rsp_gap_pct),
    .beat_gap_pct     (mem_beat_gap_pct),
    .rsp_hold         (mem_rsp_hold),
    .hold_region      (mem_hold_region),
    .hold_from        (mem_hold_from),
    .hold_to          (mem_hold_to),
    .rsp_spacing      (mem_rsp_spacing),
    .batch            (mem_batch),
    .batch_order      (mem_batch_order),
    .inject_at        (mem_inject_at),
    .inject_modes     (mem_inject_modes),
    .accepted         (mem_accepted),
    .outstanding      (mem_outstanding),
    .lines_started    (mem_lines_started),
    .rsp_stall_cycles (mem_rsp_stalls)
  );

  // TAG OF EACH REQUEST
  // The memory model logs a request at the falling edge before its transfer, and mem_req_tag holds until the next
  // rising edge, so the tag is read a tenth of a period after the falling edge.
  bit [5:0] request_tags[$];

  always @(negedge mem_clk) begin
    #(0.1 * period_ns);
    while (request_tags.size() < request_log.size())
      request_tags.push_back(mem_req_tag);
  end

  // RUN END
  task automatic finish_run();
    if (sb.pending.size() != 0)
      fail($sformatf("%0d commands never ended", sb.pending.size()));
    if (mismatches == 0) begin
      $display("%0d commands, %0d elements, %0d beats checked in %0.0f ns", sb.total_accepted, sb.total_elements, sb.beats,
               $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d mismatches)", mismatches);
    end
    $finish;
  endtask

  // OUTPUT SINK
  // Inputs change and transfers are judged at falling edges, so nothing races the design's rising edge.
  always @(negedge core_clk) begin
    core_cycles++;
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
    mem_reset_cycles = mem_rst_n ? 0 : mem_reset_cycles + 1;

    // stalled beat holds
    if (checks_on && nbr_hold_check && !core_reset_event && core_rst_n &&
        (nbr_valid !== 1'b1 || {nbr_data, nbr_keep, nbr_eov, nbr_eoc} !== nbr_held))
      fail($sformatf("nbr beat withdrawn or changed while stalled: valid %b, now %h %b %b %b, offered %h %b %b %b",
                     nbr_valid, nbr_data, nbr_keep, nbr_eov, nbr_eoc, nbr_held[132:5], nbr_held[4:3], nbr_held[2:1],
                     nbr_held[0]));
    core_reset_event = 1'b0;

    // port levels in and out of reset
    if (checks_on && core_rst_n && ($isunknown(nbr_valid) || $isunknown(cmd_ready)))
      fail($sformatf("nbr_valid %b or cmd_ready %b unknown", nbr_valid, cmd_ready));
    if (checks_on && core_reset_cycles >= 2 && (nbr_valid !== 1'b0 || cmd_ready !== 1'b0))
      fail($sformatf("core reset held but nbr_valid %b cmd_ready %b", nbr_valid, cmd_ready));
    if (checks_on && core_rst_n && mem_reset_cycles >= 4 && cmd_ready !== 1'b0)
      fail("cmd_ready high during a memory reset");

    nbr_ready = !nbr_hold_low && rng_nbr.chance(nbr_ready_pct);
    if (checks_on && core_rst_n && nbr_valid === 1'b1) begin
      if ($isunknown({nbr_keep, nbr_eov, nbr_eoc}))
        fail($sformatf("nbr flags unknown: keep %b eov %b eoc %b", nbr_keep, nbr_eov, nbr_eoc));
      if (nbr_ready)
        sb.beat(nbr_data, nbr_keep, nbr_eov, nbr_eoc, $realtime);
      else
        sb.stall_cycles++;
    end
    nbr_hold_check = (nbr_valid === 1'b1) && !nbr_ready;
    nbr_held = {nbr_data, nbr_keep, nbr_eov, nbr_eoc};

    if (mismatches >= 25)
      finish_run();
  end

  // COMMAND DRIVER
  always @(negedge core_clk) begin
    if (cmd_taken || !cmd_valid) begin
      cmd_taken = 1'b0;
      if (cmd_queue.size() > 0 && core_rst_n && !rng_cmd.chance(cmd_gap_pct)) begin
        cmd_valid = 1'b1;
        cmd_data = cmd_queue.pop_front();
      end else begin
        cmd_valid = 1'b0;
        cmd_data = {rng_cmd.next64(), rng_cmd.next64()};
      end
    end
    if (cmd_valid && cmd_ready === 1'b1 && core_rst_n) begin
      void'(sb.accept(cmd_data, $realtime));
      cmd_taken = 1'b1;
    end
  end

  // RESET BOOKKEEPING
  always @(negedge core_rst_n) begin
    core_reset_event = 1'b1;
    if (sb != null)
      sb.flush();
    cmd_valid = 1'b0;
    cmd_taken = 1'b0;
    model_bank_map = BankMapReset;
    model_age_limit = AgeReset;
    model_scratch = '0;
    foreach (counter_floor[i])
      counter_floor[i] = '0;
    lines_exact = 1'b0;
  end

  always @(mem_rst_n) begin
    if (sb != null && checks_on) begin
      sb.mark_abortable();
      sb.err_possible[ErrMemReset] = 1'b1;
    end
  end

  always @(negedge cfg_rst_n)
    cfg_reset_epoch++;

  // REGISTER PORT MONITOR
  always @(posedge cfg_clk) begin
    cycstb_at_edge <= cfg_cyc && cfg_stb;
    core_reset_at_prior_edge <= core_reset_at_edge;
    core_reset_at_edge <= !core_rst_n;
    cfg_running_at_edge <= cfg_rst_n;
  end

  always @(negedge cfg_clk) begin
    if (checks_on && cfg_rst_n) begin
      if ($isunknown(cfg_ack))
        fail("cfg_ack unknown");
      if (cfg_ack === 1'b1 && !cycstb_at_edge)
        fail("cfg_ack without a cycle in progress");
      if (cfg_ack === 1'b1 && ack_seen_last)
        fail("cfg_ack held for two cycles");
      if (cfg_ack === 1'b1 && core_reset_at_edge && core_reset_at_prior_edge)
        fail("cfg_ack given while the core is in reset");
    end
    if (checks_on && !cfg_rst_n && !cfg_running_at_edge && cfg_ack !== 1'b0)
      fail("cfg_ack high during a register port reset");
    ack_seen_last = (cfg_ack === 1'b1);
  end

  // REGISTER HOST
  task automatic cfg_access(input bit write, input bit [5:0] address, input bit [3:0] select,
                            input bit [31:0] wdata, output bit [31:0] rdata, output bit done);
    int epoch;
    int waited;
    done = 1'b0;
    rdata = '0;
    @(negedge cfg_clk);
    epoch = cfg_reset_epoch;
    cfg_cyc = 1'b1;
    cfg_stb = 1'b1;
    cfg_we = write;
    cfg_adr = address;
    cfg_sel = select;
    cfg_wdat = write ? wdata : 32'(rng_cfg.next64());
    waited = 0;
    forever begin
      @(negedge cfg_clk);
      if (cfg_reset_epoch != epoch || !cfg_rst_n)
        break;
      if (cfg_ack === 1'b1) begin
        rdata = cfg_rdat;
        done = 1'b1;
        break;
      end
      waited++;
      if (waited > cfg_ack_limit) begin
        fail($sformatf("no cfg_ack for %s of register %h within %0d cycles", write ? "write" : "read", address,
                       cfg_ack_limit));
        break;
      end
    end
    cfg_waited = waited;
    // the master takes the acknowledge at the coming edge and leaves the bus at the next fall
    if (done)
      @(negedge cfg_clk);
    cfg_cyc = 1'b0;
    cfg_stb = 1'b0;
    cfg_we = 1'b0;
    cfg_adr = 6'(rng_cfg.next64());
    cfg_sel = 4'(rng_cfg.next64());
    cfg_wdat = 32'(rng_cfg.next64());
  endtask

  function automatic bit [31:0] lane_mask(bit [3:0] select);
    return {{8{select[3]}}, {8{select[2]}}, {8{select[1]}}, {8{select[0]}}};
  endfunction

  function automatic void clear_counter_model();
    sb.clear_counts();
    foreach (counter_floor[i])
      counter_floor[i] = '0;
    lines_base = mem_accepted;
    lines_exact = 1'b1;
  endfunction

  task automatic reg_write(input bit [5:0] address, input bit [3:0] select, input bit [31:0] data);
    bit [31:0] unused;
    bit        done;
    cfg_access(1'b1, address, select, data, unused, done);
    if (!done)
      return;
    case (address)
      RegControl:
        if (select[0] && data[0])
          clear_counter_model();
      RegError:
        if (select[0]) begin
          sb.err_certain &= ~data[5:0];
          sb.err_possible &= ~data[5:0];
        end
      RegBankMap: begin
        if (select[0])
          model_bank_map[5:0] = data[5:0];
        if (select[1])
          model_bank_map[13:8] = data[13:8];
      end
      RegAgeLimit:
        if (select[0])
          model_age_limit[7:0] = data[7:0];
      RegScratch:
        for (int lane = 0; lane < 4; lane++)
          if (select[lane])
            model_scratch[lane*8 +: 8] = data[lane*8 +: 8];
      default: ;
    endcase
  endtask

  function automatic bit [31:0] counter_model(int index);
    case (index)
      0: return sb.commands;
      1: return sb.vertices;
      2: return sb.elements;
      3: return sb.frontier_lines;
      8: return sb.stall_cycles;
      default: return '1;
    endcase
  endfunction

  // Checks a value read from the port against the model; idle means no command or line is in flight.
  function automatic void check_register(bit [5:0] address, bit [3:0] select, bit [31:0] value, bit idle);
    bit [31:0] lanes;
    bit [31:0] expected;
    int        index;
    lanes = lane_mask(select);
    case (address)
      RegId, RegControl, RegBankMap, RegAgeLimit, RegScratch: begin
        expected = (address == RegId) ? IdValue : (address == RegControl) ? 32'd0 :
                   (address == RegBankMap) ? model_bank_map :
                   (address == RegScratch) ? model_scratch : model_age_limit;
        if ((value & lanes) !== (expected & lanes))
          fail($sformatf("register %h read %h, expected %h (sel %b)", address, value, expected, select));
      end
      RegStatus: begin
        if ((value & lanes & 32'hFFFF_FFC0) != 0 || (idle && (value & lanes) != 0))
          fail($sformatf("STATUS read %h (sel %b)%s", value, select, idle ? " while idle" : ""));
      end
      RegError: begin
        if ((value & lanes & ~{26'd0, sb.err_possible}) != 0 ||
            (idle && (~value & lanes & {26'd0, sb.err_certain}) != 0))
          fail($sformatf("ERROR read %h (sel %b), expected at least %h and at most %h", value, select,
                         sb.err_certain, sb.err_possible));
      end
      default: begin
        if (address >= RegCommands && address <= RegStall) begin
          index = int'(address - RegCommands);
          if (select == 4'hF) begin
            if (value < counter_floor[index])
              fail($sformatf("counter %h went back from %0d to %0d", address, counter_floor[index], value));
            else
              counter_floor[index] = value;
            if (counter_model(index) != '1 && value > counter_model(index))
              fail($sformatf("counter %h read %0d, more than the %0d seen", address, value, counter_model(index)));
          end
        end else if ((value & lanes) != 0) begin
          fail($sformatf("unmapped register %h read %h", address, value));
        end
      end
    endcase
  endfunction

  task automatic reg_read(input bit [5:0] address, input bit [3:0] select, input bit idle, output bit [31:0] value);
    bit done;
    cfg_access(1'b0, address, select, '0, value, done);
    if (done)
      check_register(address, select, value, idle);
  endtask

  task automatic reg_check(input bit [5:0] address, input bit idle);
    bit [31:0] value;
    reg_read(address, 4'hF, idle, value);
  endtask

  // COUNTERS WHEN IDLE
  task automatic check_counters();
    bit [31:0] value [9];
    int        lines;
    for (int i = 0; i < 9; i++)
      reg_read(RegCommands + 6'(i), 4'hF, 1'b1, value[i]);
    lines = value[3] + value[4] + value[5];
    $display("counters: commands %0d vertices %0d elements %0d lines %0d/%0d/%0d merges %0d row hits %0d stalls %0d",
             value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8]);
    if (value[0] != sb.commands || value[2] != sb.elements || value[8] != sb.stall_cycles)
      fail($sformatf("counters commands %0d elements %0d stalls %0d, expected %0d %0d %0d", value[0], value[2],
                     value[8], sb.commands, sb.elements, sb.stall_cycles));
    if (!sb.tolerate_counts) begin
      if (value[1] != sb.vertices || value[3] != sb.frontier_lines)
        fail($sformatf("counters vertices %0d frontier lines %0d, expected %0d %0d", value[1], value[3],
                       sb.vertices, sb.frontier_lines));
      if (value[4] + value[5] + value[6] != sb.row_requests + sb.column_requests)
        fail($sformatf("row lines %0d + column lines %0d + merges %0d, expected %0d requests", value[4], value[5],
                       value[6], sb.row_requests + sb.column_requests));
      if (lines_exact && lines != mem_accepted - lines_base)
        fail($sformatf("line counters sum to %0d, %0d lines were requested", lines, mem_accepted - lines_base));
    end
    if (value[7] > lines)
      fail($sformatf("row hits %0d exceed the %0d lines", value[7], lines));
  endtask

  task automatic clear_counters();
    reg_write(RegControl, 4'h1, 32'h1);
    for (int i = 0; i < 9; i++)
      reg_check(RegCommands + 6'(i), 1'b1);
    check_counters();
  endtask

  task automatic check_idle_registers();
    reg_check(RegStatus, 1'b1);
    reg_check(RegError, 1'b1);
    reg_check(RegBankMap, 1'b1);
    reg_check(RegAgeLimit, 1'b1);
    check_counters();
  endtask

  task automatic clear_errors();
    reg_check(RegError, 1'b1);
    reg_write(RegError, 4'h1, 32'h3F);
    reg_check(RegError, 1'b1);
  endtask

  // WAITING
  task automatic wait_idle(input real timeout_ns, input string label);
    int  quiet;
    real limit;
    quiet = 0;
    limit = $realtime + timeout_ns;
    while (quiet < 40) begin
      @(negedge core_clk);
      if (sb.pending.size() == 0 && cmd_queue.size() == 0 && !cmd_valid && mem_outstanding == 0 &&
          mem_req_valid !== 1'b1 && nbr_valid !== 1'b1 && core_rst_n && mem_rst_n)
        quiet++;
      else
        quiet = 0;
      if ($realtime > limit) begin
        fail($sformatf("%s: not idle after %0.0f ns: %0d commands open (%0d slots left in the first), %0d queued, %0d lines at the memory",
                       label, timeout_ns, sb.pending.size(), (sb.pending.size() > 0) ? sb.pending[0].slots.size() : 0,
                       cmd_queue.size(), mem_outstanding));
        finish_run();
      end
    end
  endtask

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic pulse_reset(input bit core, input bit mem, input bit cfg, input real length_ns);
    if (core)
      core_rst_n = 1'b0;
    if (mem)
      mem_rst_n = 1'b0;
    if (cfg)
      cfg_rst_n = 1'b0;
    #(length_ns);
    if (core)
      core_rst_n = 1'b1;
    if (mem)
      mem_rst_n = 1'b1;
    if (cfg)
      cfg_rst_n = 1'b1;
  endtask

  // GRAPH BUILDERS
  // A CSR graph whose lists follow one another; degrees come from the queue.
  task automatic build_graph(input int degrees[$], output bit [36:0] rpbase, output bit [36:0] cbase);
    longint total;
    bit [63:0] position;
    total = 0;
    foreach (degrees[i])
      total += degrees[i];
    rpbase = allocate(degrees.size() + 1, rng_test.range(0, 7));
    cbase = allocate(total + 48, rng_test.range(0, 7));
    position = 64'(rng_test.range(0, 40));
    foreach (degrees[i]) begin
      write_word(rpbase + 37'(i), position);
      position += 64'(degrees[i]);
    end
    write_word(rpbase + 37'(degrees.size()), position);
  endtask

  task automatic random_degrees(input int vertices, input int low, input int high, input int zero_pct,
                                output int degrees[$]);
    degrees.delete();
    for (int v = 0; v < vertices; v++)
      degrees.push_back(rng_test.chance(zero_pct) ? 0 : rng_test.range(low, high));
  endtask

  function automatic bit [36:0] write_frontier(bit [63:0] ids[$]);
    bit [36:0] fbase;
    fbase = allocate(ids.size() + 1, rng_test.range(0, 7));
    foreach (ids[i])
      write_word(fbase + 37'(i), ids[i]);
    return fbase;
  endfunction

  // Frontier over a graph of `vertices`: random picks, a run of consecutive vertices, or sorted picks.
  task automatic random_frontier(input int vertices, input int count, output bit [63:0] ids[$]);
    int kind;
    int first;
    ids.delete();
    kind = rng_test.range(0, 3);
    if (kind == 1 && count <= vertices) begin
      first = rng_test.range(0, vertices - count);
      for (int i = 0; i < count; i++)
        ids.push_back(64'(first + i));
    end else begin
      for (int i = 0; i < count; i++)
        ids.push_back(64'(rng_test.range(0, vertices - 1)));
      if (kind == 2)
        ids.sort();
    end
  endtask

  task automatic random_command(input int max_count, input int max_degree, output bit [127:0] word);
    int        degrees[$];
    bit [63:0] ids[$];
    bit [36:0] rpbase;
    bit [36:0] cbase;
    int        vertices;
    int        count;
    vertices = rng_test.range(1, 120);
    random_degrees(vertices, 1, max_degree, 15, degrees);
    build_graph(degrees, rpbase, cbase);
    count = rng_test.chance(10) ? 0 : rng_test.range(1, max_count);
    random_frontier(vertices, count, ids);
    word = make_command(write_frontier(ids), rpbase, cbase, count);
  endtask

  // Graph of scattered vertices, each with its own pair, none adjacent to another.
  task automatic build_scattered(input int count, input int low, input int high, output bit [127:0] word,
                                 output longint total);
    bit        used [int];
    bit [63:0] ids[$];
    bit [36:0] rpbase;
    bit [36:0] cbase;
    bit [63:0] start;
    int        id;
    int        degree;
    total = 0;
    rpbase = allocate(64'd1 << 22, rng_test.range(0, 7));
    cbase = allocate(64'd1 << 28, rng_test.range(0, 7));
    while (ids.size() < count) begin
      id = rng_test.range(0, (1 << 22) - 4);
      if (used.exists(id - 1) || used.exists(id) || used.exists(id + 1))
        continue;
      used[id] = 1'b1;
      degree = rng_test.range(low, high);
      start = 64'(rng_test.range(0, (1 << 28) - 64));
      write_word(rpbase + 37'(id), start);
      write_word(rpbase + 37'(id + 1), start + 64'(degree));
      ids.push_back(64'(id));
      total += degree;
    end
    word = make_command(write_frontier(ids), rpbase, cbase, count);
  endtask

  // THROUGHPUT WINDOW
  // Output elements and fetched lines between 20% and 80% of one command's elements.
  task automatic measure_command(input bit [127:0] word, input longint total, input string name, output real rate);
    longint start_cycle;
    longint accept_cycle;
    longint cycle_low;
    longint cycle_high;
    int     lines_low;
    int     lines_high;
    int     stalls_low;
    int     stalls_high;
    longint elements_low;
    longint elements_high;
    longint base;
    real    fill_cycles;
    real    per_line;
    CmdExpect c;
    base = sb.total_elements;
    cycle_low = -1;
    cycle_high = -1;
    cmd_queue.push_back(word);
    while (sb.pending.size() == 0)
      @(negedge core_clk);
    c = sb.pending[0];
    accept_cycle = core_cycles;
    while (sb.pending.size() != 0) begin
      @(negedge core_clk);
      if (cycle_low < 0 && sb.total_elements - base >= total / 5) begin
        cycle_low = core_cycles;
        elements_low = sb.total_elements - base;
        lines_low = mem_accepted;
        stalls_low = mem_rsp_stalls;
      end
      if (cycle_high < 0 && sb.total_elements - base >= (total * 4) / 5) begin
        cycle_high = core_cycles;
        elements_high = sb.total_elements - base;
        lines_high = mem_accepted;
        stalls_high = mem_rsp_stalls;
      end
      if (core_cycles - accept_cycle > 400000) begin
        fail($sformatf("%s command not finished after 400000 cycles", name));
        finish_run();
      end
    end
    rate = real'(elements_high - elements_low) / real'(cycle_high - cycle_low);
    per_line = real'(elements_high - elements_low) / real'(lines_high - lines_low);
    fill_cycles = (c.first_time - c.accept_time) / period_ns;
    $display("%s: %0d elements in %0d cycles; window of %0d cycles, %0d elements, %0d lines; %0d stalled response beats in it",
             name, total, core_cycles - accept_cycle, cycle_high - cycle_low, elements_high - elements_low,
             lines_high - lines_low, stalls_high - stalls_low);
    if (name == "workload") begin
      $display("FIGURE elements_per_cycle %0.3f", rate);
      $display("FIGURE useful_indices_per_line %0.3f", per_line);
      $display("FIGURE fill_latency_cycles %0.1f", fill_cycles);
      $display("FIGURE cycles %0d", core_cycles - accept_cycle);
    end else begin
      $display("FIGURE %s_elements_per_cycle %0.3f", name, rate);
      $display("FIGURE %s_useful_indices_per_line %0.3f", name, per_line);
    end
  endtask

  // TESTS
  task automatic test_workload();
    bit [127:0] word;
    longint     total;
    real        rate;
    mem_latency_ps = 60000;
    mem_reorder = 4;
    $display("memory: 60 ns from request to first beat, lines reordered within 4 ready lines, no backpressure");
    build_scattered(1536, 12, 20, word, total);
    measure_command(word, total, "workload", rate);
    wait_idle(5000.0, "workload");
    check_idle_registers();
  endtask

  task automatic shake_settings();
    mem_latency_ps = rng_test.range(15000, 250000);
    mem_jitter_ps = rng_test.chance(50) ? rng_test.range(0, 100000) : 0;
    mem_reorder = rng_test.range(1, 16);
    mem_req_ready_pct = rng_test.range(30, 100);
    mem_rsp_gap_pct = rng_test.range(0, 30);
    mem_beat_gap_pct = rng_test.range(0, 20);
    nbr_ready_pct = rng_test.chance(20) ? 100 : rng_test.range(15, 100);
    cmd_gap_pct = rng_test.range(0, 80);
  endtask

  bit traffic_done = 1'b0;

  task automatic register_traffic();
    bit [31:0] value;
    bit [5:0]  address;
    int        kind;
    while (!traffic_done) begin
      kind = rng_cfg.range(0, 9);
      case (kind)
        0, 1, 2, 3: begin
          address = rng_cfg.chance(85) ? 6'(rng_cfg.range(0, 16)) : 6'(rng_cfg.range(17, 63));
          reg_read(address, rng_cfg.chance(70) ? 4'hF : 4'(rng_cfg.range(1, 15)), 1'b0, value);
        end
        4, 5: reg_write(RegAgeLimit, 4'(rng_cfg.range(0, 15)), 32'(rng_cfg.next64()));
        6, 7: reg_write(RegBankMap, 4'(rng_cfg.range(0, 15)), 32'(rng_cfg.next64()));
        8: reg_write(rng_cfg.chance(50) ? RegControl : 6'(rng_cfg.range(6, 7)), 4'(rng_cfg.range(0, 15)),
                     32'(rng_cfg.next64()) & 32'hFFFF_FFFE);
        default: reg_write(rng_cfg.chance(50) ? 6'(rng_cfg.range(8, 16)) : RegId, 4'hF, 32'(rng_cfg.next64()));
      endcase
      repeat (rng_cfg.range(0, 4))
        @(negedge cfg_clk);
    end
  endtask

  task automatic test_random();
    bit [127:0] word;
    int         commands;
    commands = 180;
    traffic_done = 1'b0;
    fork
      begin
        for (int k = 0; k < commands; k++) begin
          if (k % 6 == 0)
            shake_settings();
          random_command(40, 20, word);
          cmd_queue.push_back(word);

          // held requests or responses come back as one burst
          if (rng_test.chance(15)) begin
            if (rng_test.chance(50))
              mem_req_limit = 0;
            else
              mem_rsp_hold = 1'b1;
            wait_ns(real'(rng_test.range(200, 900)));
            mem_req_limit = 64;
            mem_rsp_hold = 1'b0;
          end
          if (rng_test.chance(30))
            while (cmd_queue.size() != 0)
              @(negedge core_clk);
          else
            wait_ns(real'(rng_test.range(0, 400)));
          if (rng_test.chance(15))
            wait_idle(60000.0, "random");
        end
        wait_idle(60000.0, "random");
        traffic_done = 1'b1;
      end
      register_traffic();
    join
    $display("%0d response beats waited for mem_rsp_ready", mem_rsp_stalls);
    nbr_ready_pct = 100;
    check_idle_registers();
    clear_counters();
  endtask

  task automatic run_and_check(input bit [127:0] word, input string label);
    cmd_queue.push_back(word);
    wait_idle(100000.0, label);
  endtask

  task automatic test_corner();
    int         degrees[$];
    bit [63:0]  ids[$];
    bit [36:0]  rpbase;
    bit [36:0]  cbase;
    bit [36:0]  fbase;
    bit [127:0] word;
    mem_latency_ps = 50000;
    mem_reorder = 8;
    mem_req_ready_pct = 70;
    nbr_ready_pct = 70;

    // empty commands back to back
    degrees = '{3, 5};
    build_graph(degrees, rpbase, cbase);
    ids = '{1, 0};
    fbase = write_frontier(ids);
    cmd_queue.push_back(make_command(fbase, rpbase, cbase, 0));
    cmd_queue.push_back(make_command(fbase, rpbase, cbase, 0));
    cmd_queue.push_back(make_command(fbase, rpbase, cbase, 0));
    cmd_queue.push_back(make_command(fbase, rpbase, cbase, 2));
    cmd_queue.push_back(make_command(fbase, rpbase, cbase, 0));
    wait_idle(20000.0, "empty commands");

    // degrees 0 and 1 among others
    degrees = '{3, 0, 2, 1, 0, 0, 5, 1, 0, 9, 1, 1};
    build_graph(degrees, rpbase, cbase);
    ids = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 5, 4, 1, 3, 3, 8};
    run_and_check(make_command(write_frontier(ids), rpbase, cbase, ids.size()), "degrees 0 and 1");

    // lists longer than the reorder buffer
    degrees = '{2, 1100, 3};
    build_graph(degrees, rpbase, cbase);
    ids = '{0, 1, 2, 1};
    run_and_check(make_command(write_frontier(ids), rpbase, cbase, ids.size()), "long list");
    random_degrees(130, 8, 12, 0, degrees);
    build_graph(degrees, rpbase, cbase);
    ids.delete();
    for (int i = 0; i < 130; i++)
      ids.push_back(64'(i));
    run_and_check(make_command(write_frontier(ids), rpbase, cbase, ids.size()), "long command");

    // pairs in word 7, halves returned back to back in both orders
    nbr_ready_pct = 100;
    mem_req_ready_pct = 100;
    for (int order = 0; order < 2; order++) begin
      degrees = '{4, 6, 2, 5, 3, 7, 1, 2};
      build_graph(degrees, rpbase, cbase);
      ids = '{7 - int'(rpbase[2:0])};
      mem_batch = 2;
      mem_batch_order = order;
      run_and_check(make_command(write_frontier(ids), rpbase, cbase, 1), "pair in word 7");
      mem_batch = 0;
    end
    degrees.delete();
    for (int i = 0; i < 64; i++)
      degrees.push_back(i % 5);
    build_graph(degrees, rpbase, cbase);
    ids.delete();
    for (int i = 0; i < 7; i++)
      ids.push_back(64'(8 * i + 7 - int'(rpbase[2:0])));
    run_and_check(make_command(write_frontier(ids), rpbase, cbase, ids.size()), "pairs in word 7");
    mem_req_ready_pct = 70;
    nbr_ready_pct = 70;

    // decreasing pair
    degrees = '{2, 3, 4, 1};
    build_graph(degrees, rpbase, cbase);
    write_word(rpbase + 37'd2, read_word(rpbase + 37'd3) + 64'd5);
    ids = '{0, 1, 2, 3};
    run_and_check(make_command(write_frontier(ids), rpbase, cbase, ids.size()), "decreasing pair");
    clear_errors();

    // vertex out of range
    ids = '{0, 64'h0000_0020_0000_0001, 3, 64'h8000_0000_0000_0000};
    run_and_check(make_command(write_frontier(ids), rpbase, cbase, ids.size()), "vertex range");
    clear_errors();

    // column address wraps
    degrees = '{3, 6};
    build_graph(degrees, rpbase, cbase);
    write_word(rpbase, 64'd100);
    write_word(rpbase + 37'd1, 64'd106);
    write_word(rpbase + 37'd2, 64'd110);
    ids = '{0, 1};
    run_and_check(make_command(write_frontier(ids), rpbase, 37'h1F_FFFF_FFEC, ids.size()), "column wrap");
    clear_errors();

    // row pointer above the word range
    write_word(rpbase, 64'h0000_0100_0000_0005);
    write_word(rpbase + 37'd1, 64'h0000_0100_0000_0009);
    ids = '{0};
    run_and_check(make_command(write_frontier(ids), rpbase, cbase, 1), "row pointer range");
    clear_errors();

    // frontier and pair addresses wrap
    for (int i = 0; i < 6; i++)
      write_word(37'h1F_FFFF_FFFD + 37'(i), 64'(10 + i));
    for (int i = 0; i < 8; i++)
      write_word(37'd8 + 37'(i), 64'(500 + 2 * i));
    run_and_check(make_command(37'h1F_FFFF_FFFD, 37'h1F_FFFF_FFFE, cbase, 6), "frontier and pair wrap");
    clear_errors();

    // sorted frontier of consecutive vertices with short adjacent lists
    random_degrees(64, 1, 6, 0, degrees);
    build_graph(degrees, rpbase, cbase);
    ids.delete();
    for (int i = 0; i < 64; i++)
      ids.push_back(64'(i));
    nbr_ready_pct = 100;
    cmd_queue.push_back(make_command(write_frontier(ids), rpbase, cbase, ids.size()));
    mem_req_limit = 0;
    wait_ns(1500.0);
    mem_req_limit = 64;
    wait_idle(100000.0, "consecutive vertices");
    $display("%0d response beats waited for mem_rsp_ready", mem_rsp_stalls);
    random_degrees(100, 1, 3, 0, degrees);
    build_graph(degrees, rpbase, cbase);
    ids.delete();
    for (int i = 10; i < 90; i++)
      ids.push_back(64'(i));
    run_and_check(make_command(write_frontier(ids), rpbase, cbase, ids.size()), "short adjacent lists");
    check_idle_registers();
  endtask

  // Runs one command to the end and checks the register port still answers.
  task automatic service_check(input string label);
    bit [127:0] word;
    bit [31:0]  value;
    random_command(12, 8, word);
    run_and_check(word, label);
    reg_read(RegId, 4'hF, 1'b1, value);
  endtask

  task automatic wait_outstanding(input int lines, input real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while (mem_outstanding < lines && $realtime < limit)
      @(negedge mem_clk);
  endtask

  task automatic test_reset_core();
    bit [127:0] word;
    longint     total;
    bit [31:0]  value;
    int         held_tag;
    int         accepted;

    // all tags out, responses still to come
    for (int round = 0; round < 3; round++) begin
      mem_latency_ps = 100000 + 40000 * round;
      mem_reorder = 16;
      build_scattered(300, 2, 9, word, total);
      cmd_queue.push_back(word);
      wait_ns(700.0);
      mem_rsp_hold = 1'b1;
      wait_outstanding(64, 3000.0);
      $display("core reset with %0d lines at the memory", mem_outstanding);
      if (mem_outstanding != 64)
        fail($sformatf("only %0d of 64 tags were in use", mem_outstanding));
      wait_ns(0.37 + 0.31 * round);
      pulse_reset(1'b1, 1'b0, 1'b0, 100.0);

      // No command may enter while lines from before the reset are still owed.
      random_command(20, 10, word);
      cmd_queue.push_back(word);
      accepted = sb.total_accepted;
      reg_check(RegAgeLimit, 1'b0);
      reg_read(RegStatus, 4'hF, 1'b0, value);
      if (value[1] !== 1'b1 || value[5:3] != 3'd0)
        fail($sformatf("STATUS %h while lines from before a core reset are owed, expected await_marker and none queued",
                       value));
      if (sb.total_accepted != accepted)
        fail("command accepted while lines from before a core reset were still owed");
      mem_rsp_hold = 1'b0;
      wait_idle(20000.0, "after core reset with all tags out");
      check_idle_registers();
    end

    // a request left on offer across the reset
    build_scattered(300, 2, 9, word, total);
    cmd_queue.push_back(word);
    wait_ns(700.0);
    mem_rsp_hold = 1'b1;
    mem_req_limit = 63;
    wait_outstanding(63, 3000.0);
    while (mem_req_valid !== 1'b1)
      @(negedge mem_clk);
    held_tag = mem_req_tag;
    $display("core reset with %0d lines at the memory and tag %0d on offer", mem_outstanding, held_tag);
    wait_ns(20.13);
    pulse_reset(1'b1, 1'b0, 1'b0, 100.0);
    random_command(20, 10, word);
    cmd_queue.push_back(word);
    wait_ns(300.0);
    if (mem_req_valid !== 1'b1 || mem_req_tag != held_tag)
      fail("request on offer at mem_req was dropped by the core reset");
    mem_req_limit = 64;
    mem_rsp_hold = 1'b0;
    wait_idle(20000.0, "after core reset with a request on offer");
    check_idle_registers();

    // register handshake across core resets
    reg_write(RegAgeLimit, 4'h1, 32'h21);
    wait_ns(50.0);
    pulse_reset(1'b1, 1'b0, 1'b0, 100.0);
    reg_check(RegAgeLimit, 1'b1);
    reg_check(RegBankMap, 1'b1);

    reg_write(RegAgeLimit, 4'h1, 32'h22);
    reg_write(RegBankMap, 4'h3, 32'h0000_0B0A);
    wait_ns(50.0);
    pulse_reset(1'b1, 1'b0, 1'b0, 100.0);
    reg_check(RegAgeLimit, 1'b1);
    reg_check(RegBankMap, 1'b1);

    fork
      reg_write(RegAgeLimit, 4'h1, 32'h23);
      begin
        @(posedge cfg_stb);
        wait_ns(3.0);
        pulse_reset(1'b1, 1'b0, 1'b0, 100.0);
      end
    join
    reg_check(RegAgeLimit, 1'b1);
    if (model_age_limit != 32'h23)
      fail("write pending across a core reset was not acknowledged after it");
    fork
      reg_read(RegBankMap, 4'hF, 1'b1, value);
      begin
        @(posedge cfg_stb);
        wait_ns(3.0);
        pulse_reset(1'b1, 1'b0, 1'b0, 100.0);
      end
    join
    reg_check(RegAgeLimit, 1'b1);
    service_check("after register resets");
    check_idle_registers();
  endtask

  task automatic test_reset_mem();
    bit [127:0] word;
    longint     total;
    int         closed;

    // memory reset with the output stalled and two commands queued
    mem_latency_ps = 80000;
    mem_reorder = 8;
    build_scattered(200, 4, 8, word, total);
    cmd_queue.push_back(word);
    while (sb.total_elements < 100)
      @(negedge core_clk);
    nbr_hold_low = 1'b1;
    random_command(10, 6, word);
    cmd_queue.push_back(word);
    random_command(10, 6, word);
    cmd_queue.push_back(word);
    while (sb.pending.size() < 3)
      @(negedge core_clk);
    wait_ns(200.0);
    closed = sb.closed_aborted;
    wait_ns(0.61);
    pulse_reset(1'b0, 1'b1, 1'b0, 100.0);
    sb.err_certain[ErrMemReset] = 1'b1;
    wait_ns(300.0);
    nbr_hold_low = 1'b0;
    nbr_ready_pct = 50;
    wait_idle(20000.0, "after memory reset");
    if (sb.closed_aborted - closed != 3)
      fail($sformatf("%0d commands closed by the memory reset, expected 3", sb.closed_aborted - closed));
    reg_check(RegStatus, 1'b1);
    clear_errors();
    nbr_ready_pct = 100;
    service_check("after memory reset");

    // memory reset while the core recovers from its own reset
    mem_latency_ps = 1000000;
    build_scattered(50, 4, 8, word, total);
    cmd_queue.push_back(word);
    wait_ns(300.0);
    $display("core reset with %0d lines at the memory", mem_outstanding);
    pulse_reset(1'b1, 1'b0, 1'b0, 100.0);
    wait_ns(200.0);
    pulse_reset(1'b0, 1'b1, 1'b0, 100.0);
    mem_latency_ps = 60000;
    random_command(20, 10, word);
    cmd_queue.push_back(word);
    wait_idle(20000.0, "after core then memory reset");
    clear_errors();
    service_check("after both resets");
    check_idle_registers();
  endtask

  task automatic test_reset_cfg();
    bit [127:0] word;
    bit [31:0]  value;
    bit         done;
    traffic_done = 1'b0;
    reg_write(RegAgeLimit, 4'h1, 32'h30);
    reg_write(RegBankMap, 4'h3, 32'h0000_0F0E);
    fork
      begin
        for (int k = 0; k < 12; k++) begin
          if (k % 4 == 0)
            shake_settings();
          random_command(30, 12, word);
          cmd_queue.push_back(word);
          wait_ns(real'(rng_test.range(0, 300)));
        end
        wait_idle(60000.0, "traffic across register resets");
        traffic_done = 1'b1;
      end
      begin
        wait_ns(500.0);
        fork
          cfg_access(1'b0, RegAgeLimit, 4'hF, '0, value, done);
          begin
            @(posedge cfg_stb);
            wait_ns(4.0);
            pulse_reset(1'b0, 1'b0, 1'b1, 100.0);
          end
        join
        reg_check(RegAgeLimit, 1'b0);
        reg_check(RegBankMap, 1'b0);
        reg_check(RegId, 1'b0);
        wait_ns(700.0);
        pulse_reset(1'b0, 1'b0, 1'b1, 100.0);
        register_traffic();
      end
    join
    nbr_ready_pct = 100;
    check_idle_registers();
  endtask

  task automatic test_reset_min();
    bit [127:0] word;
    bit [31:0]  value;
    real        minimum;
    real        offset;
    bit         done;
    minimum = 6.0 * cfg_period_ns;
    mem_latency_ps = 40000;
    mem_reorder = 4;
    for (int kind = 0; kind < 4; kind++) begin
      for (int step = 0; step < 10; step++) begin
        offset = 3.0 + 5.83 * step + 0.29 * kind;
        random_command(10, 6, word);
        cmd_queue.push_back(word);
        while (sb.pending.size() == 0)
          @(negedge core_clk);
        fork
          cfg_access(1'b0, RegId, 4'hF, '0, value, done);
          begin
            wait_ns(offset);
            case (kind)
              0: pulse_reset(1'b1, 1'b0, 1'b0, minimum);
              1: pulse_reset(1'b0, 1'b1, 1'b0, minimum);
              2: pulse_reset(1'b0, 1'b0, 1'b1, minimum);
              default: pulse_reset(1'b1, 1'b1, 1'b1, minimum);
            endcase
          end
        join
        wait_idle(20000.0, "after a minimum reset");
        service_check("after a minimum reset");
        if (kind != 2)
          clear_errors();
      end
    end
    check_idle_registers();
  endtask

  // REGISTER ACCESS AT THE CORE RESET EDGE
  // A core reset of minimum length falls `phase` after a cfg_clk edge E0 and rises between E6 and E7. The access is
  // first seen at the edge `offset` cycles from the rise (E4 to E6 before it, E7 to E9 after it).
  task automatic edge_access(input bit write, input int offset, input real phase, output bit done,
                             output int cycles);
    bit [31:0] value;
    bit [31:0] data;
    int        edge_index;
    edge_index = (offset < 0) ? 7 + offset : 6 + offset;
    data = 32'(rng_cfg.next64());
    done = 1'b0;
    @(posedge cfg_clk);
    fork
      begin
        #(phase);
        core_rst_n = 1'b0;
        #(6.0 * cfg_period_ns);
        core_rst_n = 1'b1;
      end
      begin
        repeat (edge_index - 1)
          @(posedge cfg_clk);
        if (write)
          reg_write(RegScratch, 4'hF, data);
        else
          reg_read(RegId, 4'hF, 1'b0, value);
        cycles = cfg_waited;
        done = (cfg_ack_limit >= cfg_waited);
      end
    join
    if (done && write) begin
      reg_check(RegScratch, 1'b0);
      done = (cfg_ack_limit >= cfg_waited);
    end
  endtask

  task automatic test_reset_edge();
    int  bound;
    int  hung;
    int  cases;
    int  worst;
    int  cycles;
    bit  done;
    real phase;
    string first_hang;
    bound = 16;
    hung = 0;
    cases = 0;
    worst = 0;
    cfg_ack_limit = bound;
    for (int shift = 0; shift < 3; shift++) begin
      // the phase between cfg_clk and core_clk moves by a third of a core cycle each round
      if (shift > 0) begin
        @(posedge cfg_clk);
        cfg_shift_ns = period_ns / 3.0;
      end
      for (int step = 0; step < 11; step++) begin
        phase = cfg_period_ns * (0.005 + 0.099 * step);
        for (int offset = -3; offset <= 3; offset++) begin
          if (offset == 0)
            continue;
          for (int write = 0; write < 2 && hung < 8; write++) begin
            edge_access(write[0], offset, phase, done, cycles);
            cases++;
            if (cycles > worst && done)
              worst = cycles;
            if (!done) begin
              hung++;
              if (hung == 1) begin
                first_hang = write ? "SCRATCH write" : "ID read";
                first_hang = $sformatf("%s at %0d cycles from the rise, rise %0.2f ns after a cfg_clk edge, clock shift %0d",
                                       first_hang, offset, phase, shift);
              end
              // only a register port reset frees a hung handshake
              wait_ns(50.0);
              pulse_reset(1'b0, 1'b0, 1'b1, 6.0 * cfg_period_ns);
            end
            wait_ns(20.0 * cfg_period_ns);
          end
        end
      end
    end
    cfg_ack_limit = 2000;
    $display("register accesses at the core reset edge: %0d, %0d hung, slowest acknowledged after %0d cycles",
             cases, hung, worst);
    if (hung > 0)
      fail($sformatf("%0d of %0d register accesses at the core reset edge had no cfg_ack within %0d cycles, first: %s",
                     hung, cases, bound, first_hang));
    service_check("after resets at the register edge");
    check_idle_registers();
  endtask

  task automatic test_errors();
    bit [127:0] word;
    longint     total;
    mem_latency_ps = 60000;
    mem_reorder = 4;

    // unknown tag
    build_scattered(6, 3, 6, word, total);
    mem_inject_at = mem_lines_started + 2;
    mem_inject_modes = 32'h1;
    cmd_queue.push_back(word);
    wait_ns(3000.0);
    if (sb.pending.size() != 1)
      fail("command finished although one of its lines came back with an unknown tag");
    sb.err_certain[ErrUnknownTag] = 1'b1;
    sb.err_possible[ErrUnknownTag] = 1'b1;
    sb.tolerate_counts = 1'b1;
    reg_check(RegError, 1'b1);
    pulse_reset(1'b1, 1'b0, 1'b0, 100.0);
    service_check("after an unknown tag");

    // framing
    build_scattered(8, 3, 6, word, total);
    mem_inject_at = mem_lines_started + 4;
    mem_inject_modes = 32'h0000_0432;
    cmd_queue.push_back(word);
    wait_ns(3000.0);
    if (sb.pending.size() != 1)
      fail("command finished although three of its lines were badly framed");
    sb.err_certain[ErrFraming] = 1'b1;
    sb.err_possible[ErrFraming] = 1'b1;
    sb.err_possible[ErrUnknownTag] = 1'b1;
    sb.tolerate_counts = 1'b1;
    reg_check(RegError, 1'b1);
    pulse_reset(1'b1, 1'b0, 1'b0, 100.0);
    mem_inject_at = -1;
    service_check("after framing errors");
    check_idle_registers();
  endtask

  task automatic test_regs();
    bit [31:0]  value;
    int         degrees[$];
    bit [63:0]  ids[$];
    bit [36:0]  rpbase;
    bit [36:0]  cbase;
    bit [127:0] word;

    // reset values and byte lanes
    reg_check(RegId, 1'b1);
    reg_read(RegId, 4'h1, 1'b1, value);
    reg_read(RegId, 4'h8, 1'b1, value);
    reg_read(RegId, 4'h6, 1'b1, value);
    check_idle_registers();
    reg_check(RegControl, 1'b1);
    reg_write(RegBankMap, 4'h1, 32'hFFFF_FFFF);
    reg_check(RegBankMap, 1'b1);
    reg_write(RegBankMap, 4'h2, 32'hFFFF_FFFF);
    reg_check(RegBankMap, 1'b1);
    reg_write(RegBankMap, 4'hC, 32'h0000_0000);
    reg_check(RegBankMap, 1'b1);
    reg_write(RegBankMap, 4'h3, 32'h0000_0A05);
    reg_check(RegBankMap, 1'b1);
    reg_write(RegBankMap, 4'hF, 32'h0000_100D);
    reg_write(RegAgeLimit, 4'hE, 32'h1234_5678);
    reg_check(RegAgeLimit, 1'b1);
    reg_write(RegAgeLimit, 4'h1, 32'h1234_5678);
    reg_check(RegAgeLimit, 1'b1);
    reg_write(RegAgeLimit, 4'hF, 32'hFFFF_FF00);
    reg_check(RegAgeLimit, 1'b1);
    reg_write(RegAgeLimit, 4'hF, 32'h0000_0040);

    // scratch lanes
    reg_check(RegScratch, 1'b1);
    reg_write(RegScratch, 4'hF, 32'hA5C3_0F96);
    reg_check(RegScratch, 1'b1);
    reg_write(RegScratch, 4'h5, 32'h1122_3344);
    reg_check(RegScratch, 1'b1);
    reg_write(RegScratch, 4'hA, 32'h5566_7788);
    reg_check(RegScratch, 1'b1);

    // unmapped and read-only addresses
    for (int a = 7; a < 64; a++) begin
      if (a >= 8 && a <= 16)
        continue;
      if (a > 8 && rng_cfg.chance(60))
        continue;
      reg_write(6'(a), 4'hF, 32'hFFFF_FFFF);
      reg_check(6'(a), 1'b1);
    end
    reg_write(RegId, 4'hF, 32'h0);
    reg_write(RegStatus, 4'hF, 32'hFFFF_FFFF);
    reg_write(RegCommands, 4'hF, 32'h1234);
    reg_write(RegStall, 4'hF, 32'h1234);
    check_idle_registers();

    // counters after known traffic, lanes of the clear
    mem_latency_ps = 60000;
    nbr_ready_pct = 40;
    mem_req_ready_pct = 80;
    for (int k = 0; k < 4; k++) begin
      random_command(30, 12, word);
      cmd_queue.push_back(word);
    end
    wait_idle(40000.0, "counted traffic");
    check_counters();
    reg_write(RegControl, 4'hE, 32'hFFFF_FFFF);
    check_counters();
    reg_write(RegControl, 4'h1, 32'hFFFF_FFFE);
    check_counters();
    clear_counters();

    // error bits clear by writing ones
    degrees = '{2, 3, 4, 1};
    build_graph(degrees, rpbase, cbase);
    write_word(rpbase + 37'd2, read_word(rpbase + 37'd3) + 64'd5);
    ids = '{0, 1, 2, 64'h0000_0040_0000_0000, 3};
    run_and_check(make_command(write_frontier(ids), rpbase, cbase, ids.size()), "error bits");
    reg_check(RegError, 1'b1);
    reg_write(RegError, 4'h0, 32'hFFFF_FFFF);
    reg_check(RegError, 1'b1);
    reg_write(RegError, 4'h1, 32'h0000_0004);
    reg_check(RegError, 1'b1);
    reg_write(RegError, 4'hF, 32'hFFFF_FFFE);
    reg_check(RegError, 1'b1);
    reg_write(RegError, 4'h1, 32'h0000_0001);
    reg_check(RegError, 1'b1);

    // status while commands wait at a stalled output
    nbr_hold_low = 1'b1;
    for (int k = 0; k < 6; k++) begin
      random_degrees(8, 2, 6, 0, degrees);
      build_graph(degrees, rpbase, cbase);
      ids = '{0, 1, 2, 3, 4, 5, 6, 7};
      cmd_queue.push_back(make_command(write_frontier(ids), rpbase, cbase, ids.size()));
    end
    wait_ns(2000.0);
    reg_read(RegStatus, 4'hF, 1'b0, value);
    $display("STATUS with the output stalled: %h", value);
    if (value[0] !== 1'b1 || value[5:3] != 3'd4 || value[2] !== 1'b1)
      fail($sformatf("STATUS %h with four commands waiting, expected busy, queue full and four queued", value));
    nbr_hold_low = 1'b0;
    wait_idle(40000.0, "stalled output");
    nbr_ready_pct = 100;
    check_idle_registers();
    clear_counters();
  endtask

  // Runs one rate command to the end, then compares the lines fetched with the lines its data needs.
  task automatic rate_run(input bit [127:0] word, input longint total, input string name, input real floor,
                          input int decimals, input bit goal = 1'b0);
    int  taken_before;
    int  fetched;
    int  frontier;
    int  row;
    int  column;
    real rate;
    needed_lines(word, frontier, row, column);
    taken_before = mem_accepted;
    measure_command(word, total, name, rate);
    wait_idle(5000.0, name);
    fetched = mem_accepted - taken_before;
    $display("%s: %0d lines fetched, %0d needed (%0d frontier, %0d row pointer, %0d column index)", name, fetched,
             frontier + row + column, frontier, row, column);
    $display("FIGURE %s_lines_fetched %0d", name, fetched);
    $display("FIGURE %s_lines_needed %0d", name, frontier + row + column);
    if (fetched < frontier + row + column)
      fail($sformatf("%s: %0d lines fetched, fewer than the %0d its data needs", name, fetched,
                     frontier + row + column));

    // judged as printed, or at the precision of the floor
    // A goal floor is only reported unless +floors is given, because sign-off judges that rate as a goal.
    if ($rtoi(rate * 10.0 ** decimals + 0.5) < $rtoi(floor * 10.0 ** decimals + 0.5)) begin
      if (goal && !floors_fail)
        $display("%s: %0.3f elements per cycle, below its floor %0.2f, judged as a goal", name, rate, floor);
      else
        fail($sformatf("%s: %0.3f elements per cycle, below %0.2f", name, rate, floor));
    end
    else
      $display("%s: %0.3f elements per cycle, at or above its floor %0.2f", name, rate, floor);
  endtask

  task automatic test_sparse();
    int         degrees[$];
    bit [63:0]  ids[$];
    bit [36:0]  rpbase;
    bit [36:0]  cbase;
    mem_latency_ps = 60000;
    mem_reorder = 4;

    // every third vertex, aligned lists of eight
    rpbase = allocate(3 * 700 + 2, 0);
    cbase = allocate(8 * 700 + 8, 0);
    for (int v = 0; v <= 3 * 700; v++)
      write_word(rpbase + 37'(v), 64'(8 * (v / 3) + ((v % 3 == 0) ? 0 : 8)));
    ids.delete();
    for (int i = 0; i < 700; i++)
      ids.push_back(64'(3 * i));
    rate_run(make_command(write_frontier(ids), rpbase, cbase, 700), 8 * 700, "sparse", 2.0, 3);

    // consecutive vertices of degree three, enough to fill the 256 slots of level 2
    degrees.delete();
    for (int i = 0; i < 4096; i++)
      degrees.push_back(3);
    build_graph(degrees, rpbase, cbase);
    ids.delete();
    for (int i = 0; i < 4096; i++)
      ids.push_back(64'(i));
    rate_run(make_command(write_frontier(ids), rpbase, cbase, 4096), 3 * 4096, "short", 2.0, 3, 1'b1);
    check_idle_registers();
  endtask

  // Consecutive vertices of degree two fetch four useful indices a line, so the rate is held to 2.0 like the
  // workload. The lists start on even words, so none crosses a column line.
  task automatic test_degree2();
    int         degrees[$];
    bit [63:0]  ids[$];
    bit [36:0]  rpbase;
    bit [36:0]  cbase;
    mem_latency_ps = 60000;
    mem_reorder = 4;
    degrees.delete();
    ids.delete();
    for (int i = 0; i < 4096; i++) begin
      degrees.push_back(2);
      ids.push_back(64'(i));
    end
    placed_graph(degrees, 0, 0, rpbase, cbase);
    rate_run(make_command(write_frontier(ids), rpbase, cbase, 4096), 2 * 4096, "degree2", 2.0, 3, 1'b1);
    check_idle_registers();
  endtask

  // REQUEST ORDER
  // With the default BANK_MAP the bank is line bits [9:7] and the row line bits [23:10]. A full window holds all of
  // its 16 entries.
  localparam int WindowEntries = 16;

  function automatic bit [36:0] bank_aligned(longint unsigned words);
    bit [36:0] base;
    base = allocate(words + 8192, 0);
    return (base + 37'd8191) & ~37'd8191;
  endfunction

  function automatic bit is_hit(bit [33:0] line, bit [33:0] log[$], int upto);
    for (int i = upto - 1; i >= 0; i--)
      if (log[i][9:7] == line[9:7])
        return log[i][23:10] == line[23:10];
    return 1'b0;
  endfunction

  // Oldest of the first `entries` waiting lines that hits the rows open after the first `upto` requests, else the
  // oldest.
  function automatic int policy_pick(bit [33:0] waiting[$], bit [33:0] log[$], int upto, bit hits_first,
                                     int entries);
    if (hits_first)
      for (int i = 0; i < waiting.size() && i < entries; i++)
        if (is_hit(waiting[i], log, upto))
          return i;
    return 0;
  endfunction

  // Window lines alternate in pairs between rows A and B of bank 0, after 64 lines in banks 1 to 7.
  function automatic int group_offset(int m, ref int a, ref int b);
    if ((m / 2) % 2 == 0)
      return 8 * a++;
    return 8192 + 8 * b++;
  endfunction

  // Row-pointer lines: every vertex has its own line except a run of consecutive vertices at the end. The first 64
  // lines open row 0 of the other banks, and the window lines alternate in pairs between rows 1 and 2 of `bank`.
  task automatic order_rows(input int group, input int run, input int bank, output bit [127:0] word,
                            output bit [33:0] hold_from, output bit [33:0] lines[$]);
    bit [63:0] ids[$];
    bit [36:0] fbase;
    bit [36:0] rpbase;
    bit [33:0] line;
    int        a;
    int        b;
    a = 0;
    b = 0;
    for (int i = 0; i < 64; i++)
      ids.push_back(64'(1024 * ((bank + 1 + i % 7) % 8) + 8 * (i / 7)));
    for (int m = 0; m < group; m++) begin
      if ((m / 2) % 2 == 0)
        ids.push_back(64'(8192 + 1024 * bank + 8 * a++));
      else
        ids.push_back(64'(16384 + 1024 * bank + 8 * b++));
    end
    for (int i = 0; i < run; i++)
      ids.push_back(64'(8192 + 1024 * bank + 8 * a + i));
    fbase = write_frontier(ids);
    rpbase = bank_aligned(3 * 8192 + 8);
    lines.delete();
    foreach (ids[i]) begin
      write_word(rpbase + 37'(ids[i]), 64'd0);
      write_word(rpbase + 37'(ids[i]) + 37'd1, 64'd0);
      line = 34'((rpbase + 37'(ids[i])) >> 3);
      if (lines.size() == 0 || lines[$] != line)
        lines.push_back(line);
    end
    hold_from = 34'(rpbase >> 3);
    word = make_command(fbase, rpbase, allocate(64, 0), ids.size());
  endtask

  // Continued requests: 32 straddled pairs take the 64 tags and two single lines follow. Each later line holds the
  // pairs of two consecutive vertices, whose requests must merge because the window is stalled or full when they
  // arrive.
  task automatic order_merges(input int pairs, output bit [127:0] word, output bit [33:0] hold_from,
                              output bit [33:0] lines[$]);
    bit [63:0] ids[$];
    bit [36:0] fbase;
    bit [36:0] rpbase;
    bit [33:0] first_line;
    for (int k = 0; k < 32; k++)
      ids.push_back(64'(16 * k + 7));
    for (int k = 0; k < 2; k++)
      ids.push_back(64'(512 + 16 * k));
    for (int p = 0; p < pairs; p++) begin
      ids.push_back(64'(1024 + 16 * p + p % 6));
      ids.push_back(64'(1024 + 16 * p + p % 6 + 1));
    end
    fbase = write_frontier(ids);
    rpbase = bank_aligned(1024 + 16 * pairs + 8);
    first_line = 34'(rpbase >> 3);
    lines.delete();
    foreach (ids[i]) begin
      write_word(rpbase + 37'(ids[i]), 64'd0);
      write_word(rpbase + 37'(ids[i]) + 37'd1, 64'd0);
    end
    for (int k = 0; k < 32; k++) begin
      lines.push_back(first_line + 34'(2 * k));
      lines.push_back(first_line + 34'(2 * k + 1));
    end
    for (int k = 0; k < 2; k++)
      lines.push_back(first_line + 34'(64 + 2 * k));
    for (int p = 0; p < pairs; p++)
      lines.push_back(first_line + 34'(128 + 2 * p));
    hold_from = first_line;
    word = make_command(fbase, rpbase, allocate(64, 0), ids.size());
  endtask

  // Column lines: vertex 2j owns the pair at words 2j and 2j + 1, so every list can be placed freely.
  task automatic order_columns(input int group, input int run, output bit [127:0] word, output bit [33:0] hold_from,
                               output bit [33:0] lines[$]);
    bit [63:0] ids[$];
    int        starts[$];
    int        degrees[$];
    bit [36:0] fbase;
    bit [36:0] rpbase;
    bit [36:0] cbase;
    bit [33:0] line;
    int        a;
    int        b;
    a = 0;
    b = 0;
    for (int i = 0; i < 64; i++) begin
      starts.push_back(1024 * (1 + i % 7) + 8 * (i / 7));
      degrees.push_back(1 + i % 8);
    end
    for (int m = 0; m < group; m++) begin
      starts.push_back(group_offset(m, a, b));
      degrees.push_back(1 + (m * 3) % 8);
    end
    for (int i = 0; i < run; i++) begin
      starts.push_back(8 * a + i);
      degrees.push_back(1);
    end
    foreach (starts[i])
      ids.push_back(64'(2 * i));
    fbase = write_frontier(ids);
    rpbase = allocate(2 * ids.size() + 2, 0);
    cbase = bank_aligned(8192 + 1024 + 8);
    lines.delete();
    foreach (starts[i]) begin
      write_word(rpbase + 37'(2 * i), 64'(starts[i]));
      write_word(rpbase + 37'(2 * i + 1), 64'(starts[i] + degrees[i]));
      line = 34'((cbase + 37'(starts[i])) >> 3);
      if (lines.size() == 0 || lines[$] != line)
        lines.push_back(line);
    end
    hold_from = 34'(cbase >> 3);
    word = make_command(fbase, rpbase, cbase, ids.size());
  endtask

  // Holds the lines of one level until all 64 tags are out and the window has filled behind them, then returns
  // one line every few cycles and checks the order in which the window gives up its entries. A negative `merges`
  // leaves the merge count unchecked.
  task automatic order_phase(input bit [127:0] word, input bit [33:0] hold_from, input bit [33:0] lines[$],
                             input bit hits_first, input int steps, input int slack, input real stall_ns,
                             input int merges, input string label);
    int        start;
    int        held;
    int        position;
    int        pick;
    int        wrong;
    int        hits_model;
    bit [31:0] hits_before;
    bit [31:0] hits_after;
    bit [31:0] merges_before;
    bit [31:0] merges_after;
    bit [33:0] waiting[$];
    int        found[$];
    real       limit;
    string     rows;

    reg_read(RegMerges, 4'hF, 1'b1, merges_before);
    start = request_log.size();
    mem_hold_from = hold_from;
    mem_hold_region = 1'b1;
    cmd_queue.push_back(word);

    // all tags out
    held = 0;
    limit = $realtime + 20000.0;
    while (held < 64) begin
      @(negedge core_clk);
      held = 0;
      for (int i = start; i < request_log.size(); i++)
        if (request_log[i] >= hold_from)
          held++;
      if ($realtime > limit) begin
        fail($sformatf("%s: only %0d lines held, expected 64", label, held));
        finish_run();
      end
    end
    wait_ns(stall_ns);
    if (held != 64)
      fail($sformatf("%s: %0d lines taken with every tag out", label, held));
    reg_read(RegRowHits, 4'hF, 1'b0, hits_before);

    // paced return
    mem_rsp_spacing = 4;
    mem_hold_region = 1'b0;
    wait_idle(40000.0, label);
    mem_rsp_spacing = 0;
    reg_read(RegRowHits, 4'hF, 1'b1, hits_after);
    reg_read(RegMerges, 4'hF, 1'b1, merges_after);

    // replay the drain against the policy
    waiting = lines;
    wrong = 0;
    hits_model = 0;
    held = 0;
    rows = "";
    for (int i = start; i < request_log.size(); i++) begin
      if (request_log[i] < hold_from)
        continue;
      found = waiting.find_first_index(x) with (x == request_log[i]);
      if (found.size() == 0) begin
        fail($sformatf("%s: line %h requested again or not expected", label, request_log[i]));
        continue;
      end
      position = found[0];
      if (held > 64 && held - 64 <= steps) begin
        // A line that arrives in the last few cycles before a choice may not be in the window yet.
        pick = policy_pick(waiting, request_log, i - 1, hits_first, WindowEntries);
        if (position != pick && position != policy_pick(waiting, request_log, i - 1, hits_first, WindowEntries - 1) &&
            position != policy_pick(waiting, request_log, i - 1, hits_first, WindowEntries - 2)) begin
          wrong++;
          if (wrong > slack)
            fail($sformatf("%s: drain step %0d took line %h (entry %0d of %0d waiting), policy gives %h", label,
                           held - 64, request_log[i], position, waiting.size(), waiting[pick]));
        end
      end
      if (held > 64 && is_hit(request_log[i], request_log, i - 1))
        hits_model++;
      if (held >= 64)
        rows = {rows, $sformatf("%0d", (request_log[i] - hold_from) >> 10)};
      waiting.delete(position);
      held++;
    end
    if (waiting.size() != 0)
      fail($sformatf("%s: %0d lines never requested", label, waiting.size()));
    $display("%s: %0d lines, drained as %s, row hits %0d (replay %0d), merges %0d", label, held, rows,
             hits_after - hits_before, hits_model, merges_after - merges_before);
    // The entry on offer at the release was chosen before the stall, so its hit may come on top of the replay.
    if (steps >= 64 && (hits_after - hits_before < hits_model || hits_after - hits_before > hits_model + 1))
      fail($sformatf("%s: row_hits rose by %0d over the drain, the replay gives %0d", label, hits_after - hits_before,
                     hits_model));
    if (merges >= 0 && merges_after - merges_before != 32'(merges))
      fail($sformatf("%s: merges rose by %0d, expected %0d", label, merges_after - merges_before, merges));
  endtask

  task automatic test_order();
    bit [127:0] word;
    bit [33:0]  hold_from;
    bit [33:0]  lines[$];
    mem_latency_ps = 60000;
    mem_reorder = 1;

    // level 1, open rows first, in a low and a high bank
    reg_write(RegAgeLimit, 4'h1, 32'hFF);
    order_rows(32, 0, 2, word, hold_from, lines);
    order_phase(word, hold_from, lines, 1'b1, 64, 0, 60.0, -1, "rows by hit, bank 2");
    order_rows(32, 0, 5, word, hold_from, lines);
    order_phase(word, hold_from, lines, 1'b1, 64, 0, 60.0, -1, "rows by hit, bank 5");

    // level 1, every entry aged, with a run of consecutive vertices arriving one by one
    reg_write(RegAgeLimit, 4'h1, 32'h02);
    order_rows(40, 7, 0, word, hold_from, lines);
    order_phase(word, hold_from, lines, 1'b0, 64, 0, 60.0, -1, "rows by age");

    // level 1, oldest first, every stalled entry continued once
    reg_write(RegAgeLimit, 4'h1, 32'h00);
    order_merges(40, word, hold_from, lines);
    order_phase(word, hold_from, lines, 1'b0, 200, 0, 60.0, 40, "merges");

    // level 2, open rows first
    reg_write(RegAgeLimit, 4'h1, 32'hFF);
    order_columns(32, 0, word, hold_from, lines);
    order_phase(word, hold_from, lines, 1'b1, 64, 2, 60.0, -1, "columns by hit");

    // level 2, held long enough for every age to saturate
    order_columns(32, 0, word, hold_from, lines);
    order_phase(word, hold_from, lines, 1'b0, 12, 0, 400.0, -1, "columns saturated");

    // level 2, small age limit, adjacent lists arriving one by one
    reg_write(RegAgeLimit, 4'h1, 32'h02);
    order_columns(40, 6, word, hold_from, lines);
    order_phase(word, hold_from, lines, 1'b0, 64, 0, 60.0, -1, "columns by age");
    reg_write(RegAgeLimit, 4'h1, 32'h40);
    check_idle_registers();
  endtask

  // SHARED LINES
  // Vertex 2j owns the pair at words 2j and 2j + 1, so its list can start anywhere in a short column array and
  // overlap the lists of other vertices.
  task automatic overlapping_graph(input int vertices, input int span, output bit [36:0] rpbase,
                                   output bit [36:0] cbase);
    int start;
    int degree;
    rpbase = allocate(2 * vertices + 2, rng_test.range(0, 7));
    cbase = allocate(span + 24, rng_test.range(0, 7));
    for (int v = 0; v < vertices; v++) begin
      start = rng_test.range(0, span - 1);
      degree = rng_test.chance(10) ? 0 : rng_test.range(1, 12);
      write_word(rpbase + 37'(2 * v), 64'(start));
      write_word(rpbase + 37'(2 * v + 1), 64'(start + degree));
    end
  endtask

  // Frontier drawn from `members` in patterns that send several requests for one line out of order: a vertex
  // repeated, two or three nearby vertices interleaved, a run backwards, a vertex seen a few entries earlier.
  task automatic shared_frontier(input bit [63:0] members[$], input int count, output bit [63:0] ids[$]);
    int first;
    int width;
    int step;
    ids.delete();
    while (ids.size() < count) begin
      first = rng_test.range(0, members.size() - 1);
      case (rng_test.range(0, 5))
        0: ids.push_back(members[first]);
        1: repeat (rng_test.range(2, 4))
             ids.push_back(members[first]);
        2: begin
          width = rng_test.range(2, 3);
          step = rng_test.range(1, 3);
          repeat (rng_test.range(2, 3))
            for (int k = 0; k < width; k++)
              ids.push_back(members[(first + k * step) % members.size()]);
        end
        3: for (int k = rng_test.range(2, 6); k >= 0; k--)
             ids.push_back(members[(first + k) % members.size()]);
        4: if (ids.size() > 0)
             ids.push_back(ids[rng_test.range((ids.size() > 20) ? ids.size() - 20 : 0, ids.size() - 1)]);
        default: begin
          ids.push_back(members[first]);
          ids.push_back(members[(first + 4) % members.size()]);
          ids.push_back(members[(first + 1) % members.size()]);
          ids.push_back(members[(first + 3) % members.size()]);
        end
      endcase
    end
    while (ids.size() > count)
      void'(ids.pop_back());
  endtask

  task automatic test_shared();
    int         degrees[$];
    bit [63:0]  members[$];
    bit [63:0]  ids[$];
    bit [36:0]  rpbase;
    bit [36:0]  cbase;
    bit [127:0] word;
    bit [31:0]  merges;
    int         vertices;
    int         taken_before;
    int         needed;
    int         frontier;
    int         row;
    int         column;
    taken_before = mem_accepted;
    needed = 0;
    for (int k = 0; k < 48; k++) begin
      if (k % 4 == 0) begin
        mem_latency_ps = rng_test.range(20000, 150000);
        mem_jitter_ps = rng_test.range(0, 60000);
        mem_reorder = rng_test.range(8, 16);
        mem_req_ready_pct = rng_test.range(50, 100);
        mem_rsp_gap_pct = rng_test.range(0, 20);
        nbr_ready_pct = rng_test.range(30, 90);
      end

      // overlapping lists, or consecutive lists of a plain graph
      members.delete();
      if (k % 2 == 0) begin
        vertices = rng_test.range(8, 40);
        overlapping_graph(vertices, rng_test.range(8, 64), rpbase, cbase);
        for (int v = 0; v < vertices; v++)
          members.push_back(64'(2 * v));
      end else begin
        vertices = rng_test.range(8, 60);
        random_degrees(vertices, 1, 6, 10, degrees);
        build_graph(degrees, rpbase, cbase);
        for (int v = 0; v < vertices; v++)
          members.push_back(64'(v));
      end
      shared_frontier(members, rng_test.range(20, 120), ids);
      word = make_command(write_frontier(ids), rpbase, cbase, ids.size());
      needed_lines(word, frontier, row, column);
      needed += frontier + row + column;
      cmd_queue.push_back(word);

      // held responses keep lines in flight while more requests for them arrive
      if (rng_test.chance(20)) begin
        wait_ns(real'(rng_test.range(50, 300)));
        mem_rsp_hold = 1'b1;
        wait_ns(real'(rng_test.range(200, 900)));
        mem_rsp_hold = 1'b0;
      end

      // commands overlap in flight unless the queue is let run dry
      if (rng_test.chance(25))
        wait_idle(40000.0, "shared lines");
      else
        wait_ns(real'(rng_test.range(0, 300)));
    end
    wait_idle(60000.0, "shared lines");
    nbr_ready_pct = 100;
    reg_read(RegMerges, 4'hF, 1'b1, merges);
    $display("shared lines: %0d lines fetched, %0d needed by the commands one by one, %0d requests, merges %0d",
             mem_accepted - taken_before, needed, sb.frontier_lines + sb.row_requests + sb.column_requests, merges);
    if (mem_accepted - taken_before < needed)
      fail($sformatf("shared lines: %0d lines fetched, fewer than the %0d needed", mem_accepted - taken_before,
                     needed));
    check_idle_registers();
  endtask

  // WINDOW FILL
  bit          watch_windows = 1'b0;
  int          l1_most = 0;
  int          l2_most = 0;
  bit          l1_full = 1'b0;
  bit          l2_full = 1'b0;

`ifdef BENCH_PROBES
  always @(negedge core_clk) begin
    if (watch_windows) begin
      if ($countones(dut.u_window_l1.valid_q) > l1_most)
        l1_most = $countones(dut.u_window_l1.valid_q);
      if ($countones(dut.u_window_l2.valid_q) > l2_most)
        l2_most = $countones(dut.u_window_l2.valid_q);
      l1_full |= (&dut.u_window_l1.valid_q) === 1'b1;
      l2_full |= (&dut.u_window_l2.valid_q) === 1'b1;
    end
  end
`endif

  task automatic test_fill();
`ifdef BENCH_PROBES
    bit [127:0] word;
    longint     total;
    longint     base;
    int         depth;
    int         l1_now;
    int         l2_now;
    int         stable;
    real        held_at;
    depth = $bits(dut.u_window_l1.valid_q);
    mem_latency_ps = 60000;
    mem_reorder = 4;
    watch_windows = 1'b1;
    for (int round = 0; round < 3; round++) begin
      l1_most = 0;
      l2_most = 0;

      // lists of three to six lines, nearly every pair and list on lines of their own
      build_scattered(300, 17, 44, word, total);
      base = sb.total_elements;
      cmd_queue.push_back(word);
      while (sb.total_elements - base < 100 + 300 * round)
        @(negedge core_clk);

      // requests held until both windows stop growing
      mem_req_limit = 0;
      stable = 0;
      held_at = $realtime;
      while (stable < 400 && $realtime < held_at + 10000.0) begin
        l1_now = $countones(dut.u_window_l1.valid_q);
        l2_now = $countones(dut.u_window_l2.valid_q);
        @(negedge core_clk);
        if (l1_now == $countones(dut.u_window_l1.valid_q) && l2_now == $countones(dut.u_window_l2.valid_q) &&
            mem_req_valid === 1'b1)
          stable++;
        else
          stable = 0;
      end
      $display("fill round %0d: requests held for %0.0f ns, windows at %0d and %0d of %0d entries, most %0d and %0d",
               round, $realtime - held_at, $countones(dut.u_window_l1.valid_q),
               $countones(dut.u_window_l2.valid_q), depth, l1_most, l2_most);
      if (stable < 400)
        fail($sformatf("fill round %0d: windows still changing after 10 us of held requests", round));
      mem_req_limit = 64;
      wait_idle(40000.0, "window drain");
      if (dut.u_window_l1.valid_q !== '0 || dut.u_window_l2.valid_q !== '0)
        fail($sformatf("fill round %0d: window entries %b and %b still valid when idle", round,
                       dut.u_window_l1.valid_q, dut.u_window_l2.valid_q));
    end
    watch_windows = 1'b0;
    if (!l1_full)
      fail($sformatf("level-1 window never had all %0d entries valid at once", depth));
    if (!l2_full)
      fail($sformatf("level-2 window never had all %0d entries valid at once", depth));
    check_idle_registers();
`else
    fail("fill: the window probes are only in the bench's own build (BENCH_PROBES)");
`endif
  endtask

  // DEPENDENT LOOP
  // Cycles from the last regfile read before the level-2 window takes a request to that take.
  bit          loop_armed = 1'b0;
  longint      loop_clock = 0;
  longint      loop_read = -1;
  longint      loop_earlier_read = -1;
  int          loop_cycles = -1;

`ifdef BENCH_PROBES
  always @(negedge core_clk) begin
    loop_clock++;
    if (loop_armed) begin
      if (dut.u_window_l2.in_valid === 1'b1 && dut.u_window_l2.in_ready === 1'b1) begin
        loop_cycles = (loop_read < 0) ? 1000 : int'(loop_clock - loop_read);
        loop_armed = 1'b0;
      end else if (dut.u_rsp_extract.rl_rd_en === 1'b1) begin
        loop_earlier_read = loop_read;
        loop_read = loop_clock;
      end
    end
  end
`endif

  // One vertex on an idle engine, its pair starting in word `position` of the row-pointer line. A straddled pair
  // (word 7) has its lines returned `spacing` mem_clk cycles apart, or the first one `apart` ns ahead of the other,
  // in `order` (0 head line first, 1 tail line first).
  task automatic loop_case(input int position, input int order, input real apart, input int spacing,
                           output int cycles, output int gap);
    int         degrees[$];
    bit [63:0]  ids[$];
    bit [36:0]  rpbase;
    bit [36:0]  cbase;
    bit [33:0]  head;
    int         id;
    int         start;
    int         found[$];
    degrees = '{4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4};
    build_graph(degrees, rpbase, cbase);
    id = 8 + ((position - int'(rpbase[2:0])) & 7);
    ids = '{64'(id)};
    head = 34'((rpbase + 37'(id)) >> 3);
    if (position == 7 && apart == 0.0) begin
      mem_batch = 2;
      mem_batch_order = order;
      mem_rsp_spacing = spacing;
    end else if (position == 7) begin
      mem_hold_from = head + 34'(1 - order);
      mem_hold_to = head + 34'(1 - order);
      mem_hold_region = 1'b1;
    end
    loop_read = -1;
    loop_cycles = -1;
    loop_armed = 1'b1;
    start = request_log.size();
    cmd_queue.push_back(make_command(write_frontier(ids), rpbase, cbase, 1));
    if (mem_hold_region) begin
      found.delete();
      while (found.size() == 0) begin
        @(negedge core_clk);
        found = request_log.find_first_index(x) with (x == mem_hold_from);
        if (found.size() != 0 && found[0] < start)
          found.delete();
      end
      wait_ns(apart);
      mem_hold_region = 1'b0;
    end
    wait_idle(20000.0, "dependent loop");
    mem_batch = 0;
    mem_rsp_spacing = 0;
    mem_hold_to = '1;
    cycles = loop_cycles;
    gap = int'(loop_read - loop_earlier_read);
    if (loop_armed || cycles < 0) begin
      fail($sformatf("dependent loop, pair in word %0d: the level-2 window took no request", position));
      cycles = 1000;
    end
    loop_armed = 1'b0;
  endtask

  task automatic test_loop();
`ifdef BENCH_PROBES
    int    cycles;
    int    gap;
    int    aligned;
    int    straddled;
    bit    gaps_seen [2][8];
    string missing;
    mem_latency_ps = 60000;
    mem_reorder = 1;
    aligned = 0;
    straddled = 0;
    for (int position = 0; position < 7; position++) begin
      loop_case(position, 0, 0.0, 0, cycles, gap);
      $display("dependent loop: pair in word %0d, %0d cycles", position, cycles);
      if (cycles > aligned)
        aligned = cycles;
    end

    // halves 200 ns apart, and lines back to back with up to seven idle mem_clk cycles between them. Three more
    // mem_clk cycles of latency move the lines by about a quarter of a core cycle against core_clk.
    for (int order = 0; order < 2; order++) begin
      loop_case(7, order, 200.0, 0, cycles, gap);
      $display("dependent loop: pair in word 7, %s line first, halves read %0d cycles apart, %0d cycles",
               order ? "tail" : "head", gap, cycles);
      if (gap < 100)
        fail($sformatf("dependent loop: halves read %0d cycles apart, expected 200 ns", gap));
      if (cycles > straddled)
        straddled = cycles;
      for (int spacing = 0; spacing < 8; spacing++) begin
        for (int phase = 0; phase < 4; phase++) begin
          mem_latency_ps = 60000 + phase * 3 * int'(period_ns * 909.0);
          loop_case(7, order, 0.0, spacing, cycles, gap);
          $display("dependent loop: pair in word 7, %s line first, %0d idle cycles between the lines, halves read %0d cycles apart, %0d cycles",
                   order ? "tail" : "head", spacing, gap, cycles);
          if (gap >= 1 && gap <= 7)
            gaps_seen[order][gap] = 1'b1;
          if (cycles > straddled)
            straddled = cycles;
        end
      end
      mem_latency_ps = 60000;
    end

    // second half read 1 to 6 cycles after the first, in both orders
    missing = "";
    for (int order = 0; order < 2; order++)
      for (int gap_wanted = 1; gap_wanted <= 6; gap_wanted++)
        if (!gaps_seen[order][gap_wanted])
          missing = {missing, $sformatf(" %0d (%s line first)", gap_wanted, order ? "tail" : "head")};
    if (missing != "")
      fail($sformatf("dependent loop: halves never read these cycles apart:%s", missing));
    $display("FIGURE loop_cycles_aligned %0d", aligned);
    $display("FIGURE loop_cycles_straddled %0d", straddled);
    if (aligned > 5)
      fail($sformatf("dependent loop of an aligned pair takes %0d cycles, more than 5", aligned));
    if (straddled > 5)
      fail($sformatf("dependent loop of a straddled pair takes %0d cycles, more than 5", straddled));
    check_idle_registers();
`else
    fail("loop: the level-2 window and regfile probes are only in the bench's own build (BENCH_PROBES)");
`endif
  endtask

  // LINES IN FLIGHT
  // Lists follow one another from word `column_offset` of a column line, and vertex 0's pair starts in word
  // `pair_offset` of a row-pointer line.
  task automatic placed_graph(input int degrees[$], input int pair_offset, input int column_offset,
                              output bit [36:0] rpbase, output bit [36:0] cbase);
    longint    total;
    bit [63:0] position;
    total = 0;
    foreach (degrees[i])
      total += degrees[i];
    rpbase = allocate(degrees.size() + 1, pair_offset);
    cbase = allocate(total + 8, column_offset);
    position = 0;
    foreach (degrees[i]) begin
      write_word(rpbase + 37'(i), position);
      position += 64'(degrees[i]);
    end
    write_word(rpbase + 37'(degrees.size()), position);
  endtask

  function automatic bit [36:0] frontier_at(bit [63:0] ids[$], int offset);
    bit [36:0] fbase;
    fbase = allocate(ids.size() + 1, offset);
    foreach (ids[i])
      write_word(fbase + 37'(i), ids[i]);
    return fbase;
  endfunction

  function automatic int requests_for(bit [33:0] line, int start);
    int count;
    count = 0;
    for (int i = start; i < request_log.size(); i++)
      if (request_log[i] == line)
        count++;
    return count;
  endfunction

  task automatic wait_requested(input bit [33:0] line, input int start, input string label);
    real limit;
    limit = $realtime + 20000.0;
    while (requests_for(line, start) == 0) begin
      @(negedge core_clk);
      if ($realtime > limit) begin
        fail($sformatf("%s: line %h never requested", label, line));
        finish_run();
      end
    end
  endtask

  // Waits until no line has been requested for `cycles` core cycles.
  task automatic wait_requests_settle(input int cycles);
    int quiet;
    int seen;
    quiet = 0;
    seen = request_log.size();
    while (quiet < cycles) begin
      @(negedge core_clk);
      quiet = (request_log.size() == seen) ? quiet + 1 : 0;
      seen = request_log.size();
    end
  endtask

  // Keeps `lines` tags out: a command whose lists each take a column line of their own, held at the memory. Its
  // output stalls the output of every later command until release_tags.
  task automatic hold_tags(input int lines);
    bit [63:0] ids[$];
    bit [36:0] rpbase;
    bit [36:0] cbase;
    int        start;
    int        held;
    real       limit;
    rpbase = allocate(2 * lines + 2, 0);
    cbase = allocate(8 * lines + 8, 0);
    for (int v = 0; v < lines; v++) begin
      write_word(rpbase + 37'(2 * v), 64'(8 * v));
      write_word(rpbase + 37'(2 * v + 1), 64'(8 * v + 1 + v % 3));
      ids.push_back(64'(2 * v));
    end
    mem_hold_from = 34'(cbase >> 3);
    mem_hold_to = 34'(cbase >> 3) + 34'(lines - 1);
    mem_hold_region = 1'b1;
    start = request_log.size();
    cmd_queue.push_back(make_command(write_frontier(ids), rpbase, cbase, lines));
    held = 0;
    limit = $realtime + 20000.0;
    while (held < lines) begin
      @(negedge core_clk);
      held = 0;
      for (int i = start; i < request_log.size(); i++)
        if (request_log[i] >= mem_hold_from && request_log[i] <= mem_hold_to)
          held++;
      if ($realtime > limit) begin
        fail($sformatf("only %0d of %0d lines held to keep tags out", held, lines));
        finish_run();
      end
    end
  endtask

  task automatic release_tags(input string label);
    mem_hold_region = 1'b0;
    mem_hold_to = '1;
    wait_idle(40000.0, label);
  endtask

  // TAG REISSUE
  task automatic test_reissue();
    int         degrees[$];
    bit [63:0]  ids[$];
    bit [36:0]  rpbase;
    bit [36:0]  cbase;
    bit [33:0]  row;
    int         start;
    int         free_tags[$];
    int         latencies[$];
    string      label;
    mem_reorder = 1;
    free_tags = '{1, 2, 4, 64};
    latencies = '{0, 12000};

    // seven consecutive vertices, all pairs in one row-pointer line, fifteen times over
    foreach (free_tags[f]) begin
      foreach (latencies[l]) begin
        label = $sformatf("seven vertices repeated, %0d tags free, %0d ns", free_tags[f], latencies[l] / 1000);
        mem_latency_ps = 0;
        if (free_tags[f] < 64)
          hold_tags(64 - free_tags[f]);
        mem_latency_ps = latencies[l];
        degrees = '{2, 3, 1, 2, 3, 2, 1};
        placed_graph(degrees, 0, rng_test.range(0, 7), rpbase, cbase);
        ids.delete();
        repeat (15)
          for (int v = 0; v < 7; v++)
            ids.push_back(64'(v));
        row = 34'(rpbase >> 3);
        start = request_log.size();
        cmd_queue.push_back(make_command(write_frontier(ids), rpbase, cbase, ids.size()));
        wait_requests_settle(400);
        release_tags(label);
        $display("%s: row-pointer line fetched %0d times, %0d lines in all", label, requests_for(row, start),
                 request_log.size() - start);
      end
    end

    // a column request takes the tag of the row line whose waiter is still to be served
    for (int shape = 0; shape < 2; shape++) begin
      for (int copies = 1; copies <= 9; copies += 4) begin
        foreach (latencies[l]) begin
          label = shape ? "lookup hold, frontier (0, 2, 1)" : "lookup hold, frontier (2, 1)";
          label = $sformatf("%s, %0d copies of vertex 1, %0d ns", label, copies, latencies[l] / 1000);
          mem_latency_ps = 0;
          hold_tags(63);
          mem_latency_ps = latencies[l];
          degrees = '{4, 3, 1};
          placed_graph(degrees, 0, 0, rpbase, cbase);
          ids = shape ? '{0, 2} : '{2};
          repeat (copies)
            ids.push_back(64'd1);
          cmd_queue.push_back(make_command(frontier_at(ids, shape ? 6 : rng_test.range(0, 7)), rpbase, cbase,
                                           ids.size()));
          wait_requests_settle(400);
          release_tags(label);
        end
      end
    end
    mem_latency_ps = 60000;
    check_idle_registers();
  endtask

  // Offset that starts the next region on a 1,024-word boundary, so that it lies in one bank and row.
  function automatic int unsigned block_offset();
    return (1024 - int'({heap_top[9:3], 3'd0})) % 1024;
  endfunction

  // CONTINUATIONS BEHIND A BLOCKED WINDOW OUTPUT
  // Sixteen waiters on one held column line fill the pool. Requests that each need a line of their own then take
  // every free tag, so the last of them waits in the output register and a chain of continuations behind it meets
  // in the window. The chain must merge into one entry, because a part split off from it would find the pool full
  // at issue and fetch the line again.
  task automatic blocked_window();
    bit [63:0] ids[$];
    bit [36:0] pool_rows;
    bit [36:0] pool_front;
    bit [36:0] pool_cols;
    bit [36:0] fbase;
    bit [36:0] rpbase;
    bit [36:0] cbase;
    bit [33:0] pool_line;
    bit [33:0] blocked;
    bit [33:0] chain;
    int        start;
    string     label;
    label = "column chain behind a blocked window";
    mem_latency_ps = 0;

    // pool filler, seventeen vertices with a row line each and word 0 of one column line as their list
    for (int i = 0; i < 17; i++)
      ids.push_back(64'(8 * i));
    pool_rows = allocate(8 * 16 + 2, 0);
    foreach (ids[i]) begin
      write_word(pool_rows + 37'(ids[i]), 64'd0);
      write_word(pool_rows + 37'(ids[i]) + 37'd1, 64'd1);
    end
    pool_front = write_frontier(ids);

    // The chain shares a bank and row with the list ahead of it, so the oldest entry is chosen.
    // vertex 0 lists 64 column lines, vertices 8 to 40 one word each at words 0 to 4 of the next line
    ids.delete();
    for (int v = 0; v < 6; v++)
      ids.push_back(64'(8 * v));
    fbase = write_frontier(ids);
    rpbase = allocate(8 * 5 + 2, 0);
    cbase = allocate(512 + 8, block_offset());
    write_word(rpbase, 64'd0);
    write_word(rpbase + 37'd1, 64'd512);
    for (int j = 0; j < 5; j++) begin
      write_word(rpbase + 37'(8 * j + 8), 64'(512 + j));
      write_word(rpbase + 37'(8 * j + 9), 64'(513 + j));
    end
    blocked = 34'(cbase >> 3) + 34'd63;
    chain = 34'(cbase >> 3) + 34'd64;
    pool_cols = allocate(8, 0);
    pool_line = 34'(pool_cols >> 3);

    mem_hold_from = 34'(rpbase >> 3);
    mem_hold_to = pool_line;
    mem_hold_region = 1'b1;
    start = request_log.size();
    cmd_queue.push_back(make_command(pool_front, pool_rows, pool_cols, 17));
    wait_requested(pool_line, start, label);
    wait_requests_settle(200);
    if (requests_for(pool_line, start) != 1)
      fail($sformatf("%s: seventeen requests for one held column line fetched it %0d times, expected once", label,
                     requests_for(pool_line, start)));

    // row lines held until all six are in flight
    cmd_queue.push_back(make_command(fbase, rpbase, cbase, ids.size()));
    wait_requested(34'(rpbase >> 3), start, label);
    wait_requests_settle(200);
    mem_hold_from = 34'(cbase >> 3);
    wait_requests_settle(200);
    if (requests_for(blocked, start) != 0)
      fail($sformatf("%s: line %h fetched while every tag was held at the memory", label, blocked));

    // tags back, pool still full
    mem_hold_from = pool_line;
    wait_requests_settle(200);
    mem_hold_region = 1'b0;
    mem_hold_to = '1;
    wait_idle(20000.0, label);
    $display("%s: chain's line fetched %0d times, %0d lines in all", label, requests_for(chain, start),
             request_log.size() - start);
    if (requests_for(chain, start) != 1)
      fail($sformatf("%s: chain's line fetched %0d times, expected once", label, requests_for(chain, start)));
  endtask

  // COLUMN LINES MET AGAIN UNDER EVERY TAG
  // A command's column lines are held at the memory, each under a tag of its own, and two later commands ask for
  // other words of the last 32 of them, sixteen lines each. Every such request must attach, and each group is
  // released before the next is met, so the pool never overflows and no held line may be fetched twice. The lines
  // below `from` only keep tags out, so rounds with different counts place the groups under different tags.
  task automatic met_again(input int lines, input int from, inout bit [63:0] covered);
    bit [63:0] ids[$];
    bit [36:0] rpbase;
    bit [36:0] cbase;
    bit [33:0] first;
    int        start;
    int        size;
    int        count;
    string     label;
    string     tags;
    label = $sformatf("column lines %0d to %0d of %0d held, met again", from, lines - 1, lines);
    mem_latency_ps = 0;
    start = request_log.size();
    hold_tags(lines);
    first = mem_hold_from;
    cbase = 37'(first) << 3;
    wait_requests_settle(20);
    tags = "";
    for (int i = start; i < request_log.size(); i++)
      if (request_log[i] >= first + 34'(from) && request_log[i] < first + 34'(lines)) begin
        covered[request_tags[i]] = 1'b1;
        tags = {tags, $sformatf(" %0d", request_tags[i])};
      end
    $display("%s: tags%s", label, tags);

    // one list per held line in words 4 to 7, its row pair in a row line of its own, the top group first
    for (int top = lines; top > from; top -= size) begin
      size = (top - from < 16) ? top - from : 16;
      rpbase = allocate(8 * size + 2, 0);
      ids.delete();
      for (int i = 0; i < size; i++) begin
        write_word(rpbase + 37'(8 * i), 64'(8 * (top - size + i) + 4 + i % 3));
        write_word(rpbase + 37'(8 * i + 1), 64'(8 * (top - size + i) + 5 + i % 3 + i % 2));
        ids.push_back(64'(8 * i));
      end
      cmd_queue.push_back(make_command(write_frontier(ids), rpbase, cbase, size));
      wait_requested(34'(rpbase >> 3) + 34'(size - 1), start, label);
      wait_requests_settle(300);
      for (int v = top - size; v < top; v++) begin
        count = requests_for(first + 34'(v), start);
        if (count != 1)
          fail($sformatf("%s: held column line %0d fetched %0d times, expected once", label, v, count));
      end

      // group released, its waiters served before the next group attaches
      mem_hold_to = first + 34'(top - size) - 34'd1;
      while (mem_outstanding > top - size)
        @(negedge core_clk);
      wait_requests_settle(200);
    end

    release_tags(label);
    for (int v = 0; v < lines; v++) begin
      count = requests_for(first + 34'(v), start);
      if (count != 1)
        fail($sformatf("%s: column line %0d fetched %0d times, expected once", label, v, count));
    end
  endtask

  // In the order the free list now hands out tags, the four rounds place a met line under each of the 64 tags.
  // The tags are printed, and a tag left out shows in the summary.
  task automatic met_again_every_tag();
    bit [63:0] covered;
    string     missing;
    covered = '0;
    met_again(32, 0, covered);
    met_again(48, 16, covered);
    met_again(63, 31, covered);
    met_again(56, 24, covered);
    missing = "";
    for (int t = 0; t < 64; t++)
      if (!covered[t])
        missing = {missing, $sformatf(" %0d", t)};
    $display("column lines met again: %0d tags covered, missing:%s", $countones(covered), missing);
  endtask

  // MERGE SCENARIOS
  task automatic test_merge();
    int         degrees[$];
    bit [63:0]  ids[$];
    bit [36:0]  rpbase;
    bit [36:0]  cbase;
    bit [36:0]  fbase;
    bit [33:0]  row;
    bit [33:0]  second;
    int         start;
    int         count;
    int         once;
    int         twice;
    longint     base;
    string      label;
    string      outcomes;
    mem_reorder = 1;

    // second request of a row line against its lookup: frontier (1, 0), pairs in words 0 to 2, the frontier line
    // of vertex 0 returned a swept number of mem_clk cycles later
    once = 0;
    twice = 0;
    outcomes = "";
    mem_latency_ps = 0;
    for (int delay = 0; delay <= 60; delay++) begin
      degrees = '{2, 2, 2};
      placed_graph(degrees, 0, 0, rpbase, cbase);
      fbase = frontier_at('{64'd1, 64'd0}, 7);
      row = 34'(rpbase >> 3);
      second = 34'((fbase + 37'd1) >> 3);
      mem_hold_from = second;
      mem_hold_to = second;
      mem_hold_region = 1'b1;
      start = request_log.size();
      cmd_queue.push_back(make_command(fbase, rpbase, cbase, 2));
      wait_requested(second, start, "lookup crossing");
      repeat (delay)
        @(negedge mem_clk);
      mem_hold_region = 1'b0;
      mem_hold_to = '1;
      wait_idle(20000.0, "lookup crossing");
      count = requests_for(row, start);
      outcomes = {outcomes, $sformatf("%0d", count)};
      if (count == 1)
        once++;
      else if (count == 2)
        twice++;
      else
        fail($sformatf("lookup crossing, delay %0d: row-pointer line fetched %0d times, expected once or twice",
                       delay, count));
    end
    $display("lookup crossing: row-pointer line fetched once %0d times and twice %0d times over delays 0 to 60: %s",
             once, twice, outcomes);

    // the same with the second request long before the first beat, and long after the line has been extracted
    for (int late = 0; late < 2; late++) begin
      mem_latency_ps = late ? 0 : 60000;
      degrees = '{2, 2, 2};
      placed_graph(degrees, 0, 0, rpbase, cbase);
      fbase = frontier_at('{64'd1, 64'd0}, 7);
      row = 34'(rpbase >> 3);
      second = 34'((fbase + 37'd1) >> 3);
      mem_hold_from = second;
      mem_hold_to = second;
      mem_hold_region = late;
      start = request_log.size();
      base = sb.total_elements;
      cmd_queue.push_back(make_command(fbase, rpbase, cbase, 2));
      if (late)
        while (sb.total_elements == base)
          @(negedge core_clk);
      mem_hold_region = 1'b0;
      mem_hold_to = '1;
      wait_idle(20000.0, "row line requested twice");
      count = requests_for(row, start);
      if (late && count != 2)
        fail($sformatf("frontier (1, 0), second request after the line was output: row-pointer line fetched %0d times, expected twice",
                       count));
      if (!late && count != 1)
        fail($sformatf("frontier (1, 0), second request while the line is 60 ns away: row-pointer line fetched %0d times, expected once",
                       count));
    end

    // straddled pair of vertex 1, vertex 0's pair in its head line, tail line returned first
    for (int latency = 0; latency <= 30000; latency += 30000) begin
      for (int delay = 0; delay <= 100; delay = delay * 3 + 2) begin
        label = $sformatf("tail line first, %0d ns, head line %0d cycles later", latency / 1000, delay);
        mem_latency_ps = latency;
        degrees = '{3, 5, 2};
        placed_graph(degrees, 6, rng_test.range(0, 7), rpbase, cbase);
        row = 34'((rpbase + 37'd1) >> 3);
        mem_hold_from = row;
        mem_hold_to = row;
        mem_hold_region = 1'b1;
        start = request_log.size();
        cmd_queue.push_back(make_command(frontier_at('{64'd1, 64'd0}, rng_test.range(0, 6)), rpbase, cbase, 2));
        wait_requested(row + 34'd1, start, label);
        wait_ns(latency / 1000.0 + 10.0 * period_ns);
        repeat (delay)
          @(negedge mem_clk);
        mem_hold_region = 1'b0;
        mem_hold_to = '1;
        wait_idle(20000.0, label);
        count = requests_for(row, start);
        if (requests_for(row + 34'd1, start) != 1 || count < 1 || count > 2 || (latency > 0 && count != 1))
          fail($sformatf("%s: head line fetched %0d times and tail line %0d times", label, count,
                         requests_for(row + 34'd1, start)));
      end
    end

    // frontier (1, 0) on one row line while mem_req_ready is low
    for (int latency = 0; latency <= 60000; latency += 60000) begin
      mem_latency_ps = latency;
      degrees = '{2, 2, 2};
      placed_graph(degrees, 0, rng_test.range(0, 7), rpbase, cbase);
      fbase = frontier_at('{64'd1, 64'd0}, rng_test.range(0, 6));
      row = 34'(rpbase >> 3);
      start = request_log.size();
      cmd_queue.push_back(make_command(fbase, rpbase, cbase, 2));
      wait_requested(34'(fbase >> 3), start, "held request port");
      mem_req_limit = 0;
      wait_ns(400.0);
      mem_req_limit = 64;
      wait_idle(20000.0, "held request port");
      if (requests_for(row, start) != 1)
        fail($sformatf("frontier (1, 0) with mem_req_ready low: row-pointer line requested %0d times, expected once",
                       requests_for(row, start)));
    end

    // frontier (2, 1): vertex 2 in beat 1 of its row and column lines, vertex 1 across both beats of each
    for (int k = 0; k < 24; k++) begin
      mem_latency_ps = rng_test.range(0, 60000);
      mem_jitter_ps = rng_test.range(0, 40000);
      mem_reorder = 16;
      mem_rsp_gap_pct = rng_test.range(0, 30);
      mem_beat_gap_pct = rng_test.range(0, 30);
      nbr_ready_pct = rng_test.range(30, 100);
      degrees = '{2, 4, 2};
      placed_graph(degrees, 2, 0, rpbase, cbase);
      ids = '{2, 1};
      if (k % 3 == 2)
        ids = '{2, 1, 2, 1};
      cmd_queue.push_back(make_command(frontier_at(ids, rng_test.range(0, 7)), rpbase, cbase, ids.size()));
      if (k % 2 == 1)
        wait_idle(20000.0, "beats in any order");
      else
        wait_ns(real'(rng_test.range(0, 100)));
    end
    wait_idle(20000.0, "beats in any order");
    mem_jitter_ps = 0;
    mem_reorder = 1;
    mem_rsp_gap_pct = 0;
    mem_beat_gap_pct = 0;
    nbr_ready_pct = 100;

    // frontier (1, 1, 1) with a straddled pair while the waiters of a held line fill the pool, then with a core
    // reset while they wait
    for (int reset = 0; reset < 2; reset++) begin
      label = reset ? "straddled pair with a full pool and a core reset" : "straddled pair with a full pool";
      mem_latency_ps = 20000;
      degrees = '{3, 3, 3, 3};
      placed_graph(degrees, 0, 0, rpbase, cbase);
      row = 34'(rpbase >> 3);
      ids.delete();
      repeat (24)
        ids.push_back(64'd2);
      mem_hold_from = row;
      mem_hold_to = row;
      mem_hold_region = 1'b1;
      start = request_log.size();
      cmd_queue.push_back(make_command(write_frontier(ids), rpbase, cbase, ids.size()));
      wait_requested(row, start, label);
      wait_ns(300.0);
      degrees = '{4, 6, 2};
      placed_graph(degrees, 6, rng_test.range(0, 7), rpbase, cbase);
      cmd_queue.push_back(make_command(frontier_at('{64'd1, 64'd1, 64'd1}, rng_test.range(0, 7)), rpbase, cbase, 3));
      wait_ns(400.0);
      if (reset)
        pulse_reset(1'b1, 1'b0, 1'b0, 6.0 * cfg_period_ns);
      mem_hold_region = 1'b0;
      mem_hold_to = '1;
      wait_idle(20000.0, label);
    end

    // seventeen requests for one held line after the reset: the line and sixteen waiters
    mem_latency_ps = 20000;
    degrees = '{3, 3, 3, 3};
    placed_graph(degrees, 0, 0, rpbase, cbase);
    row = 34'(rpbase >> 3);
    ids.delete();
    repeat (17)
      ids.push_back(64'd1);
    mem_hold_from = row;
    mem_hold_to = row;
    mem_hold_region = 1'b1;
    start = request_log.size();
    cmd_queue.push_back(make_command(write_frontier(ids), rpbase, cbase, ids.size()));
    wait_requested(row, start, "sixteen waiters");
    wait_ns(600.0);
    mem_hold_region = 1'b0;
    mem_hold_to = '1;
    wait_idle(20000.0, "sixteen waiters");
    if (requests_for(row, start) != 1)
      fail($sformatf("seventeen requests for one line held in flight after a core reset: fetched %0d times, expected once",
                     requests_for(row, start)));

    // column line held in flight and met again by later commands, with the same or other words of it
    for (int k = 0; k < 4; k++) begin
      label = $sformatf("column line in flight, case %0d", k);
      mem_latency_ps = (k % 2) ? 30000 : 0;
      degrees = '{3, 3, 2, 4};
      placed_graph(degrees, rng_test.range(0, 7), 0, rpbase, cbase);
      second = 34'(cbase >> 3);
      mem_hold_from = second;
      mem_hold_to = second;
      mem_hold_region = 1'b1;
      start = request_log.size();
      cmd_queue.push_back(make_command(frontier_at('{64'd1}, rng_test.range(0, 7)), rpbase, cbase, 1));
      wait_requested(second, start, label);
      wait_ns(200.0);
      ids = (k < 2) ? '{64'd0, 64'd2} : '{64'd1, 64'd0, 64'd1};
      cmd_queue.push_back(make_command(frontier_at(ids, rng_test.range(0, 7)), rpbase, cbase, ids.size()));
      cmd_queue.push_back(make_command(frontier_at('{64'd2, 64'd1}, rng_test.range(0, 7)), rpbase, cbase, 2));
      wait_ns(800.0);
      mem_hold_region = 1'b0;
      mem_hold_to = '1;
      wait_idle(20000.0, label);
      if (requests_for(second, start) != 1)
        fail($sformatf("%s: column line fetched %0d times, expected once", label, requests_for(second, start)));
    end

    blocked_window();
    met_again_every_tag();
    mem_latency_ps = 60000;
    check_idle_registers();
  endtask

  // TEST LISTS
  // A run may name several tests, separated by commas, run one after another without a reset between them.
  function automatic void split_tests(input string list, output string tests[$]);
    int start;
    tests.delete();
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  task automatic default_settings();
    mem_latency_ps = 60000;
    mem_jitter_ps = 0;
    mem_reorder = 4;
    mem_req_ready_pct = 100;
    mem_req_limit = 64;
    mem_rsp_gap_pct = 0;
    mem_beat_gap_pct = 0;
    mem_rsp_hold = 1'b0;
    mem_hold_region = 1'b0;
    mem_hold_from = '0;
    mem_hold_to = '1;
    mem_rsp_spacing = 0;
    mem_batch = 0;
    mem_batch_order = 0;
    mem_inject_at = -1;
    mem_inject_modes = '0;
    nbr_ready_pct = 100;
    nbr_hold_low = 1'b0;
    cmd_gap_pct = 0;
    cfg_ack_limit = 2000;
  endtask

  // MAIN
  initial begin
    real core_high;
    real core_low;
    real mem_high;
    real mem_low;
    real cfg_half;
    real reset_ns;
    longint core_ps;
    longint mem_ps;
    string  tests[$];

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    floors_fail = $test$plusargs("floors");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    sb = new;
    rng_test = new(64'(seed) * 4 + 1);
    rng_cmd = new(64'(seed) * 4 + 2);
    rng_nbr = new(64'(seed) * 4 + 3);
    rng_cfg = new(64'(seed) * 4 + 4);
    foreach (counter_floor[i])
      counter_floor[i] = '0;

    // Clock periods scale with the core period; half periods are whole picoseconds.
    core_ps = longint'(period_ns * 1000.0);
    mem_ps = longint'(period_ns * 909.0);
    core_high = real'(core_ps / 2) / 1000.0;
    core_low = real'(core_ps - core_ps / 2) / 1000.0;
    mem_high = real'(mem_ps / 2) / 1000.0;
    mem_low = real'(mem_ps - mem_ps / 2) / 1000.0;
    cfg_period_ns = 10.0 * period_ns;
    cfg_half = cfg_period_ns / 2.0;
    split_tests(test_name, tests);
    watchdog_ns = 0.0;
    foreach (tests[i])
      case (tests[i])
        "workload":   watchdog_ns += 60000.0;
        "random":     watchdog_ns += 200000.0;
        "regs":       watchdog_ns += 150000.0;
        "reset_edge": watchdog_ns += 600000.0;
        "reissue":    watchdog_ns += 400000.0;
        "merge":      watchdog_ns += 400000.0;
        default:      watchdog_ns += 150000.0;
      endcase
    $display("test %s, seed %0d, core clock %0.3f ns, memory clock %0.3f ns, register clock %0.3f ns", test_name, seed,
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
          #(mem_low);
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
    // Every reset is held at its minimum in a run that starts with reset_min, longer elsewhere.
    reset_ns = (tests[0] == "reset_min") ? 6.0 * cfg_period_ns : 10.0 * cfg_period_ns;
    #(reset_ns);
    core_rst_n = 1'b1;
    mem_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (30)
      @(negedge core_clk);
    checks_on = 1'b1;
    clear_counter_model();
    sb.err_certain = '0;
    sb.err_possible = '0;

    foreach (tests[i]) begin
      if (i > 0) begin
        default_settings();
        $display("test %s", tests[i]);
      end
      case (tests[i])
        "workload":   test_workload();
        "random":     test_random();
        "corner":     test_corner();
        "reset_core": test_reset_core();
        "reset_mem":  test_reset_mem();
        "reset_cfg":  test_reset_cfg();
        "reset_min":  test_reset_min();
        "errors":     test_errors();
        "regs":       test_regs();
        "sparse":     test_sparse();
        "order":      test_order();
        "shared":     test_shared();
        "fill":       test_fill();
        "loop":       test_loop();
        "reset_edge": test_reset_edge();
        "reissue":    test_reissue();
        "merge":      test_merge();
        "degree2":    test_degree2();
        default:      fail($sformatf("unknown test %s", tests[i]));
      endcase
    end
    finish_run();
  end

endmodule
