// Wishbone register port with its crossing into the core clock domain.
module cfg_regs (
  // REGISTER PORT, CFG CLOCK
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_rst_copy,
  input  logic        core_busy,         // core reset, registered on cfg_clk
  input  logic        cfg_cyc,
  input  logic        cfg_stb,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_adr,
  input  logic [3:0]  cfg_sel,
  input  logic [31:0] cfg_wdat,
  output logic [31:0] cfg_rdat,
  output logic        cfg_ack,

  // CORE CLOCK
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_rst_copy,
  input  logic        cfgh_rst,

  // COUNTER PULSES
  input  logic        cnt_cmd,
  input  logic        cnt_vertex,
  input  logic [1:0]  cnt_elem,
  input  logic        cnt_line_fr,
  input  logic        cnt_line_l1,
  input  logic        cnt_line_l2,
  input  logic [2:0]  cnt_merge,
  input  logic        cnt_row_hit,
  input  logic        cnt_stall,

  // ERROR PULSES
  input  logic        err_pair_order,
  input  logic        err_addr_wrap,
  input  logic        err_vertex_range,
  input  logic        err_unknown_tag,
  input  logic        err_framing,
  input  logic        err_mem_reset,

  // STATUS
  input  logic        st_busy,
  input  logic        st_await_marker,
  input  logic        st_queue_full,
  input  logic [2:0]  st_queued,

  // SETTINGS
  output logic [5:0]  bank_lsb,
  output logic [5:0]  row_lsb,
  output logic [7:0]  age_limit
);

  localparam logic [31:0] ID_VALUE = 32'h4745_0100;

  localparam logic [5:0] ADR_ID = 6'h00;
  localparam logic [5:0] ADR_CONTROL = 6'h01;
  localparam logic [5:0] ADR_STATUS = 6'h02;
  localparam logic [5:0] ADR_ERROR = 6'h03;
  localparam logic [5:0] ADR_BANK_MAP = 6'h04;
  localparam logic [5:0] ADR_AGE_LIMIT = 6'h05;
  localparam logic [5:0] ADR_SCRATCH = 6'h06;
  localparam logic [5:0] ADR_COUNT_FIRST = 6'h08;
  localparam int COUNTERS = 9;

  // PORT INPUT REGISTERS
  logic        cyc_q;
  logic        stb_q;
  logic        we_q;
  logic [5:0]  adr_q;
  logic [3:0]  sel_q;
  logic [31:0] wdat_q;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cyc_q <= 1'b0;
      stb_q <= 1'b0;
      we_q <= 1'b0;
      adr_q <= '0;
      sel_q <= '0;
      wdat_q <= '0;
    end else begin
      cyc_q <= cfg_cyc;
      stb_q <= cfg_stb;
      we_q <= cfg_we;
      adr_q <= cfg_adr;
      sel_q <= cfg_sel;
      wdat_q <= cfg_wdat;
    end
  end

  // CFG SIDE HANDSHAKE
  typedef enum logic [2:0] {
    IDLE,
    WAIT_ACK,
    WAIT_LOW,
    RETRY_LOW,
    RETRY_REL
  } cfg_state_t;

  cfg_state_t  state;
  logic        req;
  logic        req_we;
  logic [5:0]  req_adr;
  logic [3:0]  req_sel;
  logic [31:0] req_wdat;
  logic        core_ack;
  logic        ack_sync;
  logic [31:0] read_hold;
  logic        offered;
  logic        withdrawn;                // the latched access was withdrawn before its acknowledge

  assign offered = cfg_cyc && cfg_stb;

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // The held fields have no reset, so that a cfg reset cannot change them while the core still performs the
  // access. They load only in IDLE, when the core has finished with the previous access, and the registered
  // copy of the reset keeps a state that the reset has only partly cleared from loading them.
  logic latch;

  assign latch = (state == IDLE) && cyc_q && stb_q && !cfg_rst_copy;

  always_ff @(posedge cfg_clk) begin
    if (latch) begin
      req_we <= we_q;
      req_adr <= adr_q;
      req_sel <= sel_q;
      req_wdat <= wdat_q;
    end
  end

  // The strobe is read at the port, not from its input register, so that one edge of cfg_stb low marks the
  // latched access as withdrawn and an access offered at the next edge never receives its acknowledge.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state <= IDLE;
      req <= 1'b0;
      withdrawn <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdat <= '0;
    end else begin
      cfg_ack <= 1'b0;
      if (!offered)
        withdrawn <= 1'b1;
      case (state)
        IDLE: begin
          withdrawn <= !offered;
          if (latch) begin
            req <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          // After a core reset the access is offered again, because an acknowledge seen then may be stale.
          // The request drops meanwhile, so that a core already out of reset can lower its acknowledge.
          if (core_busy) begin
            req <= 1'b0;
            state <= RETRY_LOW;
          end else if (ack_sync) begin
            cfg_ack <= offered && !withdrawn;
            cfg_rdat <= read_hold;
            req <= 1'b0;
            state <= WAIT_LOW;
          end
        end
        WAIT_LOW: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
        RETRY_LOW: begin
          if (!ack_sync) begin
            state <= RETRY_REL;
          end
        end
        RETRY_REL: begin
          if (!core_busy) begin
            req <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CORE SIDE HANDSHAKE
  logic req_sync;
  logic access;
  logic write_access;

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk (core_clk),
    .rst (cfgh_rst),
    .d   (req),
    .q   (req_sync)
  );

  assign access = req_sync && !core_ack;
  assign write_access = access && req_we;

  always_ff @(posedge core_clk) begin
    if (core_rst || cfgh_rst) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= req_sync;
    end
  end

  // COUNTER INPUT REGISTERS
  logic [COUNTERS-1:0][1:0] count_step;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      count_step <= '0;
    end else begin
      count_step[0] <= {1'b0, cnt_cmd};
      count_step[1] <= {1'b0, cnt_vertex};
      count_step[2] <= cnt_elem;
      count_step[3] <= {1'b0, cnt_line_fr};
      count_step[4] <= {1'b0, cnt_line_l1};
      count_step[5] <= {1'b0, cnt_line_l2};
      count_step[6] <= {1'b0, cnt_merge[0]} + {1'b0, cnt_merge[1]} + {1'b0, cnt_merge[2]};
      count_step[7] <= {1'b0, cnt_row_hit};
      count_step[8] <= {1'b0, cnt_stall};
    end
  end

  // COUNTERS
  logic                      count_clear;
  logic [COUNTERS-1:0][31:0] count;

  assign count_clear = write_access && (req_adr == ADR_CONTROL) && req_sel[0] && req_wdat[0];

  always_ff @(posedge core_clk) begin
    if (core_rst || count_clear) begin
      count <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        count[i] <= count[i] + {30'd0, count_step[i]};
      end
    end
  end

  // ERRORS
  logic [5:0] error_pulse;
  logic [5:0] error;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      error_pulse <= '0;
    end else begin
      error_pulse <= {err_mem_reset, err_framing, err_unknown_tag, err_vertex_range, err_addr_wrap, err_pair_order};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      error <= '0;
    end else if (write_access && (req_adr == ADR_ERROR) && req_sel[0]) begin
      error <= (error & ~req_wdat[5:0]) | error_pulse;
    end else begin
      error <= error | error_pulse;
    end
  end

  // SETTINGS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bank_lsb <= 6'd13;
      row_lsb <= 6'd16;
      age_limit <= 8'd64;
    end else if (write_access) begin
      if (req_adr == ADR_BANK_MAP) begin
        if (req_sel[0]) begin
          bank_lsb <= req_wdat[5:0];
        end
        if (req_sel[1]) begin
          row_lsb <= req_wdat[13:8];
        end
      end
      if ((req_adr == ADR_AGE_LIMIT) && req_sel[0]) begin
        age_limit <= req_wdat[7:0];
      end
    end
  end

  // SCRATCH
  logic [31:0] scratch;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      scratch <= '0;
    end else if (write_access && (req_adr == ADR_SCRATCH)) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (req_sel[lane]) begin
          scratch[lane*8 +: 8] <= req_wdat[lane*8 +: 8];
        end
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (req_adr)
      ADR_ID: read_value = ID_VALUE;
      ADR_STATUS: read_value = {26'd0, st_queued, st_queue_full, st_await_marker, st_busy};
      ADR_ERROR: read_value = {26'd0, error};
      ADR_BANK_MAP: read_value = {18'd0, row_lsb, 2'd0, bank_lsb};
      ADR_AGE_LIMIT: read_value = {24'd0, age_limit};
      ADR_SCRATCH: read_value = scratch;
      default: begin
        if ((req_adr >= ADR_COUNT_FIRST) && (req_adr < ADR_COUNT_FIRST + 6'(COUNTERS))) begin
          read_value = count[req_adr - ADR_COUNT_FIRST];
        end
      end
    endcase
  end

  // Read data has no reset, because the cfg side may be copying it in that cycle.
  always_ff @(posedge core_clk) begin
    if (access && !core_rst_copy) begin
      read_hold <= read_value;
    end
  end

endmodule
