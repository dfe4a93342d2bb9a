// Two-clock request FIFO from request issue to the memory request port.
module req_fifo
  import ge_pkg::LA;
(
  input  logic          core_clk,
  input  logic          pipe_rst,
  input  logic          rq_push,
  input  logic [LA-1:0] rq_line,
  input  logic [5:0]    rq_tag,
  output logic          rq_full,

  input  logic          mem_clk,
  input  logic          mem_rst,
  input  logic          memfifo_rst,
  input  logic          memfifo_rst_copy,
  output logic          mem_req_valid,
  input  logic          mem_req_ready,
  output logic [39:0]   mem_req_addr,
  output logic [5:0]    mem_req_tag,
  input  logic          mem_drain,       // response side is dropping beats
  input  logic          mem_line_done,   // second beat of a line arrived
  output logic          mem_quiet        // nothing outstanding, nothing on offer
);

  localparam int ENTRY_W = LA + 6;

  // CORE SIDE WRITE
  logic [5:0] write_ptr;
  logic [5:0] write_ptr_next;
  logic [5:0] write_gray;
  logic [5:0] read_gray;
  logic [5:0] read_gray_sync;
  logic [5:0] read_ptr_sync;
  logic [5:0] core_fill;

  assign write_ptr_next = write_ptr + {5'd0, rq_push};

  sync_2ff #(.WIDTH(6)) u_read_sync (
    .clk (core_clk),
    .rst (pipe_rst),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      read_ptr_sync[i] = ^(read_gray_sync >> i);
    end
  end

  // The fill is formed without this cycle's push, which arrives late and only picks the result.
  assign core_fill = write_ptr - read_ptr_sync;

  // The Gray pointer follows the binary one a cycle later, so a row is in the
  // register file a whole cycle before the read side can see it.
  always_ff @(posedge core_clk) begin
    if (pipe_rst) begin
      write_ptr <= '0;
      write_gray <= '0;
      rq_full <= 1'b0;
    end else begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr ^ (write_ptr >> 1);
      rq_full <= rq_push ? core_fill == 6'd31 : core_fill == 6'd32;
    end
  end

  // STORAGE
  logic                read_enable;
  logic [5:0]          read_ptr;
  logic [45:0]         read_word;
  logic [ENTRY_W-1:0]  read_entry;

  regfile_32x46 u_ram (
    .write_clk     (core_clk),
    .write_enable  (rq_push),
    .write_address (write_ptr[4:0]),
    .write_data    ({6'd0, rq_line, rq_tag}),
    .write_mask    ({46{1'b1}}),
    .read_clk      (mem_clk),
    .read_enable   (read_enable),
    .read_address  (read_ptr[4:0]),
    .read_data     (read_word)
  );

  assign read_entry = read_word[ENTRY_W-1:0];

  // MEM SIDE READ
  logic [5:0] write_gray_sync;
  logic [5:0] write_ptr_sync;
  logic [5:0] mem_fill;
  logic       read_pending;
  logic [1:0] hold_count;
  logic [ENTRY_W-1:0] hold [2];
  logic       load;
  logic       from_hold;
  logic       taken;
  logic [1:0] in_flight;

  sync_2ff #(.WIDTH(6)) u_write_sync (
    .clk (mem_clk),
    .rst (memfifo_rst),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      write_ptr_sync[i] = ^(write_gray_sync >> i);
    end
  end

  assign mem_fill = write_ptr_sync - read_ptr;

  // Reads are credited against the two hold entries and the output register
  // without looking at mem_req_ready, to keep the port input off the macro pins.
  assign in_flight = {1'b0, read_pending} + hold_count + {1'b0, mem_req_valid};
  assign read_enable = (mem_fill != 6'd0) && (in_flight != 2'd3) && !mem_drain && !memfifo_rst;

  assign taken = mem_req_valid && mem_req_ready;
  assign from_hold = hold_count != 2'd0;
  assign load = (!mem_req_valid || mem_req_ready) && (from_hold || read_pending) && !mem_drain && !memfifo_rst_copy;

  always_ff @(posedge mem_clk) begin
    if (memfifo_rst) begin
      read_ptr <= '0;
      read_gray <= '0;
      read_pending <= 1'b0;
    end else begin
      read_ptr <= read_ptr + {5'd0, read_enable};
      read_gray <= read_ptr ^ (read_ptr >> 1);
      read_pending <= read_enable;
    end
  end

  // HOLD ENTRIES
  always_ff @(posedge mem_clk) begin
    if (memfifo_rst) begin
      hold_count <= '0;
      hold[0] <= '0;
      hold[1] <= '0;
    end else begin
      case ({load && from_hold, read_pending && !(load && !from_hold)})
        2'b10: begin
          hold[0] <= hold[1];
          hold_count <= hold_count - 2'd1;
        end
        2'b01: begin
          hold[hold_count[0]] <= read_entry;
          hold_count <= hold_count + 2'd1;
        end
        2'b11: begin
          if (hold_count == 2'd1) begin
            hold[0] <= read_entry;
          end else begin
            hold[0] <= hold[1];
            hold[1] <= read_entry;
          end
        end
        default: ;
      endcase
    end
  end

  // REQUEST OUTPUT REGISTER
  // Held through core resets, a request on offer stays until taken.
  always_ff @(posedge mem_clk) begin
    if (mem_rst) begin
      mem_req_valid <= 1'b0;
      mem_req_addr <= '0;
      mem_req_tag <= '0;
    end else if (load) begin
      mem_req_valid <= 1'b1;
      mem_req_addr <= {(from_hold ? hold[0][ENTRY_W-1:6] : read_entry[ENTRY_W-1:6]), 6'd0};
      mem_req_tag <= from_hold ? hold[0][5:0] : read_entry[5:0];
    end else if (taken) begin
      mem_req_valid <= 1'b0;
    end
  end

  // OUTSTANDING LINES
  logic [7:0] outstanding;
  logic       retire;

  assign retire = mem_line_done && (outstanding != 8'd0);

  always_ff @(posedge mem_clk) begin
    if (mem_rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {7'd0, load} - {7'd0, retire};
    end
  end

  assign mem_quiet = (outstanding == 8'd0) && !mem_req_valid;

endmodule
