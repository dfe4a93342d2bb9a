module table_account;

  localparam int Macros = 4;

  string macro_name [Macros] = '{
    "level-1 table, starts (u_rsp_extract.u_table_start)",
    "level-1 table, ends (u_rsp_extract.u_table_end)",
    "level-2 table, starts (u_addr_gen.u_table_start)",
    "level-2 table, ends (u_addr_gen.u_table_end)"
  };

  // DESIGN SIGNALS
  wire clk   = gather_engine_tb.core_clk;
  wire rst_n = gather_engine_tb.core_rst_n;

  wire [Macros-1:0] macro_clk = {gather_engine_tb.dut.u_addr_gen.u_table_end.clk,
                                 gather_engine_tb.dut.u_addr_gen.u_table_start.clk,
                                 gather_engine_tb.dut.u_rsp_extract.u_table_end.clk,
                                 gather_engine_tb.dut.u_rsp_extract.u_table_start.clk};
  wire [Macros-1:0] enable    = {gather_engine_tb.dut.u_addr_gen.u_table_end.enable,
                                 gather_engine_tb.dut.u_addr_gen.u_table_start.enable,
                                 gather_engine_tb.dut.u_rsp_extract.u_table_end.enable,
                                 gather_engine_tb.dut.u_rsp_extract.u_table_start.enable};
  wire [Macros-1:0] write     = {gather_engine_tb.dut.u_addr_gen.u_table_end.write,
                                 gather_engine_tb.dut.u_addr_gen.u_table_start.write,
                                 gather_engine_tb.dut.u_rsp_extract.u_table_end.write,
                                 gather_engine_tb.dut.u_rsp_extract.u_table_start.write};

  // TALLIES, CUMULATIVE
  // Per core cycle: elements and vertices taken at nbr_*, and for each macro its accesses, writes and clock edges.
  typedef struct {
    int unsigned elements;
    int unsigned vertices;
    int unsigned accesses [Macros];
    int unsigned writes [Macros];
    int unsigned edges [Macros];
  } tally_t;

  tally_t tally;
  tally_t tally_log [$];
  int     got_log [$];
  int     cycle_log [$][Macros];   // accesses of each macro in that cycle

  int unsigned edges_seen [Macros];
  int unsigned accesses_seen [Macros];
  int unsigned writes_seen [Macros];

  initial begin
    tally.elements = 0;
    tally.vertices = 0;
    for (int m = 0; m < Macros; m++) begin
      tally.accesses[m] = 0;
      tally.writes[m] = 0;
      tally.edges[m] = 0;
      edges_seen[m] = 0;
      accesses_seen[m] = 0;
      writes_seen[m] = 0;
    end
  end

  // Each macro is sampled at its own rising edge, so a macro on another clock is still counted once an access.
  for (genvar m = 0; m < Macros; m++) begin : g_macro
    always @(posedge macro_clk[m]) begin
      edges_seen[m]++;
      if (enable[m] === 1'b1) begin
        accesses_seen[m]++;
        if (write[m] === 1'b1)
          writes_seen[m]++;
      end
    end
  end

  always @(negedge clk) begin
    int got;
    int this_cycle [Macros];

    if (rst_n !== 1'b1) begin
      got_log.delete();
      tally_log.delete();
      cycle_log.delete();
    end else begin
      got = 0;
      if (gather_engine_tb.nbr_valid === 1'b1 && gather_engine_tb.nbr_ready) begin
        got = 32'(gather_engine_tb.nbr_keep[0]) + 32'(gather_engine_tb.nbr_keep[1]);
        tally.vertices += 32'(gather_engine_tb.nbr_eov[0]) + 32'(gather_engine_tb.nbr_eov[1]);
      end
      tally.elements += got;
      for (int m = 0; m < Macros; m++) begin
        this_cycle[m] = accesses_seen[m] - tally.accesses[m];
        tally.accesses[m] = accesses_seen[m];
        tally.writes[m] = writes_seen[m];
        tally.edges[m] = edges_seen[m];
      end
      got_log.push_back(got);
      tally_log.push_back(tally);
      cycle_log.push_back(this_cycle);
      if (gather_engine_tb.nbr_valid === 1'b1 && gather_engine_tb.nbr_ready && gather_engine_tb.nbr_eoc)
        report();
    end
  end

  // REPORT
  // The window is the rate account's: from the cycle in which 20% of the command's elements have been taken to the
  // cycle in which 80% have.
  task automatic report();
    longint total;
    longint seen;
    int     low;
    int     high;
    tally_t a;
    tally_t b;
    int unsigned cycles;
    real    vertices;

    total = 0;
    foreach (got_log[i])
      total += got_log[i];
    low = -1;
    high = -1;
    seen = 0;
    foreach (got_log[i]) begin
      seen += got_log[i];
      if (low < 0 && seen >= total / 5)
        low = i;
      if (high < 0 && seen >= (total * 4) / 5)
        high = i;
    end

    if (total >= 2000 && low >= 0 && high > low) begin
      a = tally_log[low];
      b = tally_log[high];
      cycles = high - low;
      vertices = real'(b.vertices - a.vertices);
      $display("ACCOUNT table accesses, command of %0d elements: window of %0d cycles, %0.0f vertices ended at nbr_*",
               total, cycles, vertices);
      for (int m = 0; m < Macros; m++) begin
        int unsigned accesses;
        int unsigned writes;
        int          most;
        accesses = b.accesses[m] - a.accesses[m];
        writes = b.writes[m] - a.writes[m];
        most = 0;
        for (int c = low + 1; c <= high; c++)
          if (cycle_log[c][m] > most)
            most = cycle_log[c][m];
        $display("ACCOUNT table   %s: %0d accesses (%0d writes), %0.3f a vertex, %0.3f a cycle, at most %0d in one cycle",
                 macro_name[m], accesses, writes, real'(accesses) / vertices, real'(accesses) / real'(cycles), most);
        if (b.edges[m] - a.edges[m] != cycles)
          $display("ACCOUNT table   %s: %0d clock edges in %0d core cycles, and its figures a cycle are per core cycle",
                   macro_name[m], b.edges[m] - a.edges[m], cycles);
      end
    end
    got_log.delete();
    tally_log.delete();
    cycle_log.delete();
  endtask

endmodule

bind gather_engine_tb table_account u_table_account ();
