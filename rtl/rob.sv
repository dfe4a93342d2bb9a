// Reorder buffer that returns column words to the neighbour stream in command order.
module rob (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         pipe_rst,
  input  logic         pipe_rst_copy,

  input  logic         alloc_valid,
  output logic         alloc_ready,
  input  logic [3:0]   alloc_count,
  input  logic         alloc_empty,
  input  logic [7:0]   alloc_eov,       // a bit per position of the allocation
  input  logic         alloc_eoc,
  output logic [9:0]   alloc_pos,

  input  logic [3:0]   rw_valid,
  input  logic [9:0]   rw_pos [4],
  input  logic [63:0]  rw_data [4],
  output logic         rw_ready,

  input  logic         cmd_head_abort,
  output logic         cmd_retire,

  output logic         nbr_valid,
  input  logic         nbr_ready,
  output logic [127:0] nbr_data,
  output logic [1:0]   nbr_keep,
  output logic [1:0]   nbr_eov,
  output logic         nbr_eoc,

  output logic [1:0]   cnt_elem,
  output logic         cnt_stall
);

  typedef struct packed {
    logic [127:0] data;
    logic [1:0]   keep;
    logic [1:0]   eov;
    logic         eoc;
  } beat_t;

  // POSITION STATE
  logic [9:0]   tail;
  logic [9:0]   head;
  logic [9:0]   head_plus1;
  logic [127:0] head_row_hot;     // one-hot of head[9:3]
  logic [10:0]  filled;           // allocated and not yet read
  logic [127:0] written [8];      // flags by bank, bit per row
  logic [127:0] keep [8];
  logic [127:0] eov [8];

  // LAST POSITION QUEUE
  logic [9:0] last_pos [4];
  logic [1:0] last_head;
  logic [2:0] last_count;

  // ALLOCATION
  logic       alloc_fire;
  logic [7:0] alloc_hit;
  logic [7:0] alloc_eov_bank;
  logic [6:0] alloc_row [8];
  logic [9:0] alloc_end;

  assign alloc_fire = alloc_valid && alloc_ready;
  assign alloc_pos = tail;
  assign alloc_end = tail + {6'd0, alloc_count} - 10'd1;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] offset;
      offset = 3'(b) - tail[2:0];
      alloc_hit[b] = alloc_fire && ({1'b0, offset} < alloc_count);
      alloc_eov_bank[b] = alloc_eov[offset];
      alloc_row[b] = tail[9:3] + {6'd0, 3'(b) < tail[2:0]};
    end
  end

  // WRITE QUEUES
  logic [6:0]  queue_row [8][4];
  logic [63:0] queue_data [8][4];
  logic [1:0]  queue_head [8];
  logic [2:0]  queue_count [8];
  logic [7:0]  push;
  logic [6:0]  push_row [8];
  logic [63:0] push_data [8];
  logic [7:0]  commit;
  logic [7:0]  bank_read;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      push[b] = 1'b0;
      push_row[b] = '0;
      push_data[b] = '0;
      for (int i = 0; i < 4; i++) begin
        if (rw_valid[i] && rw_pos[i][2:0] == 3'(b)) begin
          push[b] = 1'b1;
          push_row[b] = rw_pos[i][9:3];
          push_data[b] = rw_data[i];
        end
      end
      commit[b] = !bank_read[b] && (queue_count[b] != 3'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (pipe_rst) begin
      for (int b = 0; b < 8; b++) begin
        queue_head[b] <= '0;
        queue_count[b] <= '0;
        for (int e = 0; e < 4; e++) begin
          queue_row[b][e] <= '0;
          queue_data[b][e] <= '0;
        end
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (push[b]) begin
          queue_row[b][queue_head[b] + queue_count[b][1:0]] <= push_row[b];
          queue_data[b][queue_head[b] + queue_count[b][1:0]] <= push_data[b];
        end
        queue_head[b] <= queue_head[b] + {1'b0, commit[b]};
        queue_count[b] <= queue_count[b] + {2'd0, push[b]} - {2'd0, commit[b]};
      end
    end
  end

  // READER
  logic [2:0]  head_bank;
  logic [6:0]  head_row;
  logic [6:0]  next_row;
  logic [7:0]  written_here;
  logic [7:0]  keep_here;
  logic [7:0]  eov_here;
  logic        written_next_row;
  logic        keep_next_row;
  logic        eov_next_row;
  logic [1:0]  slot_written;
  logic [1:0]  slot_keep;
  logic [1:0]  slot_eov;
  logic        slot0_last;
  logic        slot1_last;
  logic        room;
  logic        closing_wait;
  logic        read_go;
  logic        issue0;
  logic        issue1;
  logic        issue_eoc;
  logic [6:0]  read_row [8];

  assign head_bank = head[2:0];
  assign head_row = head[9:3];
  assign next_row = head_row + 7'd1;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      written_here[b] = |(written[b] & head_row_hot);
      keep_here[b] = |(keep[b] & head_row_hot);
      eov_here[b] = |(eov[b] & head_row_hot);
    end
  end

  assign written_next_row = |(written[0] & {head_row_hot[126:0], head_row_hot[127]});
  assign keep_next_row = |(keep[0] & {head_row_hot[126:0], head_row_hot[127]});
  assign eov_next_row = |(eov[0] & {head_row_hot[126:0], head_row_hot[127]});

  assign slot_written[0] = written_here[head_bank];
  assign slot_keep[0] = keep_here[head_bank];
  assign slot_eov[0] = eov_here[head_bank];
  assign slot_written[1] = (head_bank == 3'd7) ? written_next_row : written_here[head_bank + 3'd1];
  assign slot_keep[1] = (head_bank == 3'd7) ? keep_next_row : keep_here[head_bank + 3'd1];
  assign slot_eov[1] = (head_bank == 3'd7) ? eov_next_row : eov_here[head_bank + 3'd1];

  assign slot0_last = (last_count != 3'd0) && (last_pos[last_head] == head);
  assign slot1_last = (last_count != 3'd0) && (last_pos[last_head] == head_plus1);

  assign read_go = room && !cmd_head_abort && !pipe_rst;
  // A beat waits for its second position unless the head closes the command, so only a command's last beat
  // carries one slot. It never crosses a command end.
  assign issue0 = read_go && (filled != 11'd0) && slot_written[0]
                  && (slot0_last || ((filled > 11'd1) && slot_written[1]));
  assign issue1 = issue0 && !slot0_last;
  assign issue_eoc = (issue0 && slot0_last) || (issue1 && slot1_last);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_read[b] = (issue0 && head_bank == 3'(b)) || (issue1 && head_bank + 3'd1 == 3'(b));
      read_row[b] = (head_bank > 3'(b)) ? next_row : head_row;
    end
  end

  // POSITION STATE UPDATE
  logic [9:0]  head_next;
  logic [10:0] filled_next;

  assign head_next = head + {9'd0, issue0} + {9'd0, issue1};
  assign filled_next = filled + (alloc_fire ? {7'd0, alloc_count} : 11'd0) - {10'd0, issue0} - {10'd0, issue1};

  always_ff @(posedge core_clk) begin
    if (pipe_rst) begin
      tail <= '0;
      head <= '0;
      head_plus1 <= 10'd1;
      head_row_hot <= 128'd1;
      filled <= '0;
      alloc_ready <= 1'b0;
    end else begin
      if (alloc_fire) begin
        tail <= tail + {6'd0, alloc_count};
      end
      head <= head_next;
      head_plus1 <= head_next + 10'd1;
      if (head_next[9:3] != head_row) begin
        head_row_hot <= {head_row_hot[126:0], head_row_hot[127]};
      end
      filled <= filled_next;
      alloc_ready <= filled_next <= 11'd1016;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pipe_rst) begin
      for (int b = 0; b < 8; b++) begin
        written[b] <= '0;
        keep[b] <= '0;
        eov[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        for (int r = 0; r < 128; r++) begin
          if (alloc_hit[b] && alloc_row[b] == 7'(r)) begin
            written[b][r] <= alloc_empty;
            keep[b][r] <= !alloc_empty;
            eov[b][r] <= alloc_eov_bank[b];
          end else if (commit[b] && queue_row[b][queue_head[b]] == 7'(r)) begin
            written[b][r] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (pipe_rst) begin
      last_head <= '0;
      last_count <= '0;
      for (int e = 0; e < 4; e++) begin
        last_pos[e] <= '0;
      end
    end else begin
      if (alloc_fire && alloc_eoc) begin
        last_pos[last_head + last_count[1:0]] <= alloc_end;
      end
      last_head <= last_head + {1'b0, issue_eoc};
      last_count <= last_count + {2'd0, alloc_fire && alloc_eoc} - {2'd0, issue_eoc};
    end
  end

  // BANKS
  logic [63:0] bank_data [8];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    sram_128x64 u_ram (
      .clk        (core_clk),
      .enable     (bank_read[b] || (queue_count[b] != 3'd0)),
      .write      (commit[b]),
      .address    (bank_read[b] ? read_row[b] : queue_row[b][queue_head[b]]),
      .write_data (queue_data[b][queue_head[b]]),
      .read_data  (bank_data[b])
    );
  end

  // READ STAGE
  logic       read_valid;
  logic [2:0] read_bank;
  logic [1:0] read_keep;
  logic [1:0] read_eov;
  logic       read_eoc;

  always_ff @(posedge core_clk) begin
    if (pipe_rst) begin
      read_valid <= 1'b0;
      read_bank <= '0;
      read_keep <= '0;
      read_eov <= '0;
      read_eoc <= 1'b0;
    end else begin
      read_valid <= issue0;
      read_bank <= head_bank;
      read_keep <= {issue1 && slot_keep[1], slot_keep[0]};
      read_eov <= {issue1 && slot_eov[1], slot_eov[0]};
      read_eoc <= issue_eoc;
    end
  end

  // OUTPUT PIPELINE
  // The macro output is registered in data_stage before anything else looks at it.
  // data_stage, the two skid entries and the output register hold four beats,
  // which covers the read in flight, so the reader can be throttled from flops.
  beat_t      data_stage;
  logic       data_valid;
  beat_t      skid [2];
  logic [1:0] skid_count;
  beat_t      out;
  logic       out_valid;
  logic       taken;
  logic       out_free;
  logic       skid_pop;
  logic       data_to_out;
  logic       data_to_skid;
  logic       closing_load;
  logic [1:0] closing_delay;
  beat_t      closing_beat;
  logic       data_valid_next;
  logic [1:0] skid_count_next;
  logic       out_valid_next;
  logic [2:0] occupancy_next;

  assign taken = out_valid && nbr_ready;
  assign out_free = !out_valid || nbr_ready;
  assign skid_pop = out_free && (skid_count != 2'd0) && !pipe_rst_copy;
  assign data_to_out = out_free && (skid_count == 2'd0) && data_valid && !pipe_rst_copy;
  assign data_to_skid = data_valid && !data_to_out && ((skid_count != 2'd2) || skid_pop);

  // Close an aborted command only with the pipeline empty, and wait a few cycles
  // after any eoc beat so the command queue head has moved on.
  assign closing_wait = closing_delay != 2'd0;
  assign closing_load = !out_valid && cmd_head_abort && !closing_wait && !pipe_rst_copy && !read_valid && !data_valid && (skid_count == 2'd0);
  assign closing_beat = '{data: '0, keep: 2'b00, eov: 2'b00, eoc: 1'b1};

  assign data_valid_next = !pipe_rst && (read_valid || (data_valid && !data_to_out && !data_to_skid));
  assign skid_count_next = pipe_rst ? 2'd0 : skid_count + {1'b0, data_to_skid} - {1'b0, skid_pop};
  assign out_valid_next = skid_pop || data_to_out || closing_load || (out_valid && !nbr_ready);
  assign occupancy_next = {2'd0, issue0} + {2'd0, data_valid_next} + {1'b0, skid_count_next} + {2'd0, out_valid_next};

  always_ff @(posedge core_clk) begin
    if (pipe_rst) begin
      data_valid <= 1'b0;
      data_stage <= '0;
    end else begin
      if (read_valid) begin
        data_stage.data <= {bank_data[read_bank + 3'd1], bank_data[read_bank]};
        data_stage.keep <= read_keep;
        data_stage.eov <= read_eov;
        data_stage.eoc <= read_eoc;
      end
      data_valid <= data_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pipe_rst) begin
      skid_count <= '0;
      skid[0] <= '0;
      skid[1] <= '0;
    end else begin
      case ({skid_pop, data_to_skid})
        2'b10: begin
          skid[0] <= skid[1];
        end
        2'b01: begin
          skid[skid_count[0]] <= data_stage;
        end
        2'b11: begin
          if (skid_count == 2'd1) begin
            skid[0] <= data_stage;
          end else begin
            skid[0] <= skid[1];
            skid[1] <= data_stage;
          end
        end
        default: ;
      endcase
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pipe_rst) begin
      room <= 1'b0;
      rw_ready <= 1'b0;
    end else begin
      room <= occupancy_next <= 3'd3;
      rw_ready <= 1'b1;
      for (int b = 0; b < 8; b++) begin
        if (queue_count[b] + {2'd0, push[b]} - {2'd0, commit[b]} > 3'd3) begin
          rw_ready <= 1'b0;
        end
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
      out <= '0;
    end else begin
      out_valid <= out_valid_next;
      if (skid_pop) begin
        out <= skid[0];
      end else if (data_to_out) begin
        out <= data_stage;
      end else if (closing_load) begin
        out <= closing_beat;
      end
    end
  end

  assign nbr_valid = out_valid;
  assign nbr_data = out.data;
  assign nbr_keep = out.keep;
  assign nbr_eov = out.eov;
  assign nbr_eoc = out.eoc;

  // RETIRE AND COUNTERS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cmd_retire <= 1'b0;
      closing_delay <= '0;
      cnt_elem <= '0;
      cnt_stall <= 1'b0;
    end else begin
      cmd_retire <= taken && out.eoc;
      if (taken && out.eoc) begin
        closing_delay <= 2'd3;
      end else if (closing_wait) begin
        closing_delay <= closing_delay - 2'd1;
      end
      cnt_elem <= taken ? {1'b0, out.keep[0]} + {1'b0, out.keep[1]} : 2'd0;
      cnt_stall <= out_valid && !nbr_ready;
    end
  end

endmodule
