// Four-state check that the control outputs are known once each reset has acted.
`timescale 1ns/1ps

module reset_x_tb;

  localparam time RESET_LENGTH = 60ns;
  localparam time GAP = 400ns;

  logic         core_clk = 1'b0;
  logic         mem_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         mem_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         nbr_valid;
  logic         nbr_ready = 1'b1;
  logic [127:0] nbr_data;
  logic [1:0]   nbr_keep;
  logic [1:0]   nbr_eov;
  logic         nbr_eoc;
  logic         mem_req_valid;
  logic         mem_req_ready = 1'b1;
  logic [39:0]  mem_req_addr;
  logic [5:0]   mem_req_tag;
  logic         mem_rsp_valid = 1'b0;
  logic         mem_rsp_ready;
  logic [255:0] mem_rsp_data = '0;
  logic [5:0]   mem_rsp_tag = '0;
  logic         mem_rsp_last = 1'b0;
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

  gather_engine dut (.*);

  // CLOCKS
  always #0.5ns core_clk = ~core_clk;
  always #0.4545ns mem_clk = ~mem_clk;
  always #5ns cfg_clk = ~cfg_clk;

  // OUTPUT MONITOR
  // A domain's outputs are watched from the release of the first reset that clears them, and at
  // every change after that.
  logic core_armed = 1'b0;
  logic mem_armed = 1'b0;
  logic cfg_armed = 1'b0;
  int   unknowns = 0;
  int   checks = 0;

  wire [6:0] core_outputs = {cmd_ready, nbr_valid, nbr_keep, nbr_eov, nbr_eoc};
  wire [1:0] mem_outputs = {mem_req_valid, mem_rsp_ready};

  task automatic report_unknown(string domain);
    unknowns++;
    if (unknowns <= 10) begin
      $display("%t: %s output unknown: cmd_ready %b nbr_valid %b nbr_keep %b nbr_eov %b nbr_eoc %b mem_req_valid %b mem_rsp_ready %b cfg_ack %b",
               $realtime, domain, cmd_ready, nbr_valid, nbr_keep, nbr_eov, nbr_eoc, mem_req_valid,
               mem_rsp_ready, cfg_ack);
    end
  endtask

  always @(core_outputs or core_armed or posedge core_clk) begin
    if (core_armed) begin
      checks++;
      if ($isunknown(core_outputs)) report_unknown("core");
    end
  end

  always @(mem_outputs or mem_armed or posedge mem_clk) begin
    if (mem_armed) begin
      checks++;
      if ($isunknown(mem_outputs)) report_unknown("mem");
    end
  end

  always @(cfg_ack or cfg_armed or posedge cfg_clk) begin
    if (cfg_armed) begin
      checks++;
      if ($isunknown(cfg_ack)) report_unknown("cfg");
    end
  end

  // RESET PULSES
  task automatic pulse(input bit core, input bit mem, input bit cfg);
    @(negedge cfg_clk);
    if (core) core_rst_n = 1'b0;
    if (mem) mem_rst_n = 1'b0;
    if (cfg) cfg_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    mem_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // REGISTER READ
  task automatic register_read(input logic [5:0] address);
    @(posedge cfg_clk);
    cfg_adr <= address;
    cfg_cyc <= 1'b1;
    cfg_stb <= 1'b1;
    for (int cycle = 0; cycle < 40 && cfg_ack !== 1'b1; cycle++) begin
      @(posedge cfg_clk);
    end
    if (cfg_ack !== 1'b1) begin
      $error("RESET X FAIL: no cfg_ack for a read of 0x%02h", address);
    end
    cfg_cyc <= 1'b0;
    cfg_stb <= 1'b0;
    repeat (4) @(posedge cfg_clk);
  endtask

  // SEQUENCE
  // The state starts unknown, and the outputs must show it before any reset. Each reset is first applied alone, in the order cfg, mem, core, so
  // that every domain is checked from the point its own reset acted while the others may still
  // be unknown. Each reset then acts alone again, and all three together.
  initial begin
    #(GAP / 4);
    if (!$isunknown({core_outputs, mem_outputs, cfg_ack})) begin
      $error("RESET X FAIL: the control outputs are known before any reset, so the start is not unknown");
      $finish;
    end
    pulse(0, 0, 1);
    cfg_armed = 1'b1;
    #(GAP);
    pulse(0, 1, 0);
    mem_armed = 1'b1;
    #(GAP);
    pulse(1, 0, 0);
    core_armed = 1'b1;
    #(GAP);
    register_read(6'h00);

    pulse(1, 0, 0);
    #(GAP);
    pulse(0, 1, 0);
    #(GAP);
    pulse(0, 0, 1);
    #(GAP);
    pulse(1, 1, 1);
    #(GAP);
    register_read(6'h00);
    #(GAP);

    if (unknowns || checks == 0) begin
      $error("RESET X FAIL: %0d unknown samples of %0d", unknowns, checks);
      $finish;
    end
    $display("%0d samples of the control outputs, none unknown", checks);
    $display("RESET X PASS");
    $finish;
  end

endmodule
