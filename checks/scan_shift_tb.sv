// Shift test of the eight scan chains on the stitched netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 96;              // edges shifted beyond the longest chain
  localparam int MAX_LENGTH = 8192;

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
  logic         nbr_ready = 1'b0;
  logic [127:0] nbr_data;
  logic [1:0]   nbr_keep;
  logic [1:0]   nbr_eov;
  logic         nbr_eoc;
  logic         mem_req_valid;
  logic         mem_req_ready = 1'b0;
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
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;

  gather_engine dut (.*);

  // EXPECTED CHAINS
  int length [CHAINS];
  int invert [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "SCAN FAIL: no +length%0d or +invert%0d given", chain, chain);
      end
      if (length[chain] < 1 || length[chain] + EXTRA > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: chain %0d length %0d out of range", chain, length[chain]);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  end

  // SHIFT
  // Bit k of each chain's pattern is applied before edge k and must leave the chain after edge
  // k + length - 1. One edge earlier the output must still be unknown, which shows that the
  // pattern did not take a shorter way.
  logic [MAX_LENGTH-1:0] pattern [CHAINS];
  int mismatches [CHAINS];
  int early [CHAINS];
  logic [31:0] lfsr;

  initial begin
    lfsr = 32'hace1_2468;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < MAX_LENGTH; bit_index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][bit_index] = lfsr[0];
      end
      mismatches[chain] = 0;
      early[chain] = 0;
    end

    #1;
    for (int edge_index = 1; edge_index <= longest + EXTRA; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_index];
      end
      #4 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index == length[chain] - 1 && !$isunknown(scan_out[chain])) begin
          early[chain]++;
          $display("chain %0d: scan_out is %b after %0d edges, before the pattern can arrive",
                   chain, scan_out[chain], edge_index);
        end
        if (edge_index >= length[chain] && edge_index < length[chain] + EXTRA) begin
          if (scan_out[chain] !== (pattern[chain][edge_index - length[chain] + 1] ^ invert[chain][0])) begin
            if (mismatches[chain] < 4) begin
              $display("chain %0d: scan_out is %b after %0d edges, expected %b", chain, scan_out[chain],
                       edge_index, pattern[chain][edge_index - length[chain] + 1] ^ invert[chain][0]);
            end
            mismatches[chain]++;
          end
        end
      end
      #1;
    end

    // VERDICT
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: %0d flops, %s, %0d of %0d bits wrong%s", chain, length[chain],
                 invert[chain] ? "inverting" : "not inverting", mismatches[chain], EXTRA,
                 early[chain] ? ", output known too early" : "");
        if (mismatches[chain] || early[chain]) begin
          failed++;
        end
      end
      if (failed) begin
        $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        $finish;
      end
      $display("SCAN PASS");
      $finish;
    end
  end

endmodule
