// Two-clock response FIFO from the memory response port to word extraction.
module rsp_fifo
  import ge_pkg::rsp_flags_t;
(
  input  logic         core_clk,
  input  logic         pipe_rst,
  output logic [5:0]   rl_avail,
  output logic [4:0]   rl_rptr,
  output rsp_flags_t   rl_flags_0,
  output rsp_flags_t   rl_flags_1,
  input  logic         rl_pop,
  input  logic         rl_rd_en,
  input  logic [5:0]   rl_rd_addr,
  output logic [255:0] rl_rd_data,

  input  logic         mem_clk,
  input  logic         mem_rst,
  input  logic         memfifo_rst,
  input  logic          memfifo_rst_copy,
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [255:0] mem_rsp_data,
  input  logic [5:0]   mem_rsp_tag,
  input  logic         mem_rsp_last,
  input  logic         mem_quiet,        // nothing outstanding, nothing on offer
  output logic         mem_drain,
  output logic         mem_line_done
);

  // RESPONSE PORT REGISTERS
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [5:0]   beat_tag;
  logic         beat_last;
  logic         beat_index;                // 0 for the first beat of a line

  always_ff @(posedge mem_clk) begin
    if (mem_rst) begin
      beat_valid <= 1'b0;
      beat_data <= '0;
      beat_tag <= '0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= mem_rsp_valid && mem_rsp_ready;
      beat_data <= mem_rsp_data;
      beat_tag <= mem_rsp_tag;
      beat_last <= mem_rsp_last;
    end
  end

  // The beat index belongs to the port and is kept through core resets, so
  // the halves of a line split by a reset are still counted as one line.
  always_ff @(posedge mem_clk) begin
    if (mem_rst) begin
      beat_index <= 1'b0;
    end else if (beat_valid) begin
      beat_index <= !beat_index;
    end
  end

  assign mem_line_done = beat_valid && beat_index;

  // FRAMING
  logic [5:0] line_tag;
  logic       line_error;
  logic       framing_error;

  always_ff @(posedge mem_clk) begin
    if (mem_rst) begin
      line_tag <= '0;
      line_error <= 1'b0;
    end else if (beat_valid && !beat_index) begin
      line_tag <= beat_tag;
      line_error <= beat_last;
    end
  end

  assign framing_error = line_error || !beat_last || (beat_tag != line_tag);

  // DRAIN AND MARKER
  logic store;
  logic marker;

  assign store = beat_valid && !mem_drain && !memfifo_rst;
  assign marker = mem_drain && !memfifo_rst && mem_quiet && !beat_valid;

  always_ff @(posedge mem_clk) begin
    if (mem_rst || memfifo_rst) begin
      mem_drain <= 1'b1;
    end else if (marker) begin
      mem_drain <= 1'b0;
    end
  end

  // WRITE POINTER AND FLAGS
  logic [5:0] write_ptr;
  logic [5:0] write_gray;
  rsp_flags_t flags [32];

  always_ff @(posedge mem_clk) begin
    if (memfifo_rst) begin
      write_ptr <= '0;
      write_gray <= '0;
      for (int i = 0; i < 32; i++) begin
        flags[i] <= '0;
      end
    end else begin
      if (marker) begin
        flags[write_ptr[4:0]] <= '{tag: 6'd0, marker: 1'b1, framing_err: 1'b0};
        write_ptr <= write_ptr + 6'd1;
      end else if (store && beat_index) begin
        flags[write_ptr[4:0]] <= '{tag: line_tag, marker: 1'b0, framing_err: framing_error};
        write_ptr <= write_ptr + 6'd1;
      end
      // Publish a cycle late so the flags and both rows are settled first.
      write_gray <= write_ptr ^ (write_ptr >> 1);
    end
  end

  // READY
  logic [5:0] read_gray;
  logic [5:0] read_gray_sync;
  logic [5:0] read_ptr_sync;
  logic [6:0] beats_used;

  sync_2ff #(.WIDTH(6)) u_read_sync (
    .clk (mem_clk),
    .rst (memfifo_rst),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      read_ptr_sync[i] = ^(read_gray_sync >> i);
    end
  end

  // Beats in flight are the one in the port register and one more if ready is high.
  assign beats_used = {write_ptr - read_ptr_sync, beat_index} + {6'd0, beat_valid} + {6'd0, mem_rsp_ready};

  always_ff @(posedge mem_clk) begin
    if (mem_rst) begin
      mem_rsp_ready <= 1'b0;
    end else begin
      mem_rsp_ready <= mem_drain || memfifo_rst_copy || (beats_used <= 7'd56);
    end
  end

  // STORAGE
  for (genvar k = 0; k < 4; k++) begin : g_ram
    regfile_64x64 u_ram (
      .write_clk     (mem_clk),
      .write_enable  (store),
      .write_address ({write_ptr[4:0], beat_index}),
      .write_data    (beat_data[64*k +: 64]),
      .write_mask    ({64{1'b1}}),
      .read_clk      (core_clk),
      .read_enable   (rl_rd_en),
      .read_address  (rl_rd_addr),
      .read_data     (rl_rd_data[64*k +: 64])
    );
  end

  // CORE SIDE READ
  logic [5:0] read_ptr;
  logic [5:0] read_ptr_next;
  logic [5:0] write_gray_sync;
  logic [5:0] write_ptr_sync;

  sync_2ff #(.WIDTH(6)) u_write_sync (
    .clk (core_clk),
    .rst (pipe_rst),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      write_ptr_sync[i] = ^(write_gray_sync >> i);
    end
  end

  assign read_ptr_next = read_ptr + {5'd0, rl_pop};

  always_ff @(posedge core_clk) begin
    if (pipe_rst) begin
      read_ptr <= '0;
      read_gray <= '0;
      rl_avail <= '0;
    end else begin
      read_ptr <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
      rl_avail <= write_ptr_sync - read_ptr_next;
    end
  end

  assign rl_rptr = read_ptr[4:0];

  // FLAG OUTPUT REGISTERS
  // Flags cross into registers, so the lookup starts from a flop and not from the read pointer's decode.
  // A register loads only when the synchronised write pointer counts its line, a cycle before rl_avail
  // does, so its flags are settled and the load is qualified by the synchroniser. rl_flags_1 only means
  // something when rl_avail >= 2.
  logic [4:0] flag_row;
  rsp_flags_t flags_at [3];
  logic [5:0] stored;                    // lines counted past the read pointer
  logic [2:0] counted;                   // counted[i]: line read_ptr + i is counted
  logic       load_0;
  logic       load_1;

  assign flag_row = read_ptr[4:0];
  assign stored = write_ptr_sync - read_ptr;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      flags_at[i] = flags[flag_row + 5'(i)];
      counted[i] = stored > 6'(i);
    end
  end

  assign load_0 = rl_pop ? counted[1] : counted[0];
  assign load_1 = rl_pop ? counted[2] : counted[1];

  always_ff @(posedge core_clk) begin
    if (pipe_rst) begin
      rl_flags_0 <= '0;
      rl_flags_1 <= '0;
    end else begin
      if (load_0)
        rl_flags_0 <= rl_pop ? flags_at[1] : flags_at[0];
      if (load_1)
        rl_flags_1 <= rl_pop ? flags_at[2] : flags_at[1];
    end
  end

endmodule
