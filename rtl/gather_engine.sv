// Gather engine top level with clocks, resets and unit connections.
module gather_engine
  import ge_pkg::*;
#(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic         core_clk,
  input  logic         mem_clk,
  input  logic         cfg_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         mem_rst_n,
  input  logic         cfg_rst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         nbr_valid,
  input  logic         nbr_ready,
  output logic [127:0] nbr_data,
  output logic [1:0]   nbr_keep,
  output logic [1:0]   nbr_eov,
  output logic         nbr_eoc,
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic [39:0]  mem_req_addr,
  output logic [5:0]   mem_req_tag,
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [255:0] mem_rsp_data,
  input  logic [5:0]   mem_rsp_tag,
  input  logic         mem_rsp_last,
  input  logic         cfg_cyc,
  input  logic         cfg_stb,
  input  logic         cfg_we,
  input  logic [5:0]   cfg_adr,
  input  logic [3:0]   cfg_sel,
  input  logic [31:0]  cfg_wdat,
  output logic [31:0]  cfg_rdat,
  output logic         cfg_ack,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  input  logic         scan_mode
);

  // CLOCKS
  logic clk_core;
  logic clk_mem;
  logic clk_cfg;

  clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk_core)
  );

  clock_mux u_mem_clock_mux (
    .clk0    (mem_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk_mem)
  );

  clock_mux u_cfg_clock_mux (
    .clk0    (cfg_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (clk_cfg)
  );

  // SCAN
  // Scan chains are stitched after the floorplan.
  assign scan_out = '0;

  // RESETS
  logic either_rst_n;
  logic core_rst;
  logic pipe_rst;
  logic cfgh_rst;
  logic mem_rst;
  logic memfifo_rst;
  logic cfg_rst;
  logic core_busy_rst;
  logic core_rst_copy;
  logic pipe_rst_copy;
  logic memfifo_rst_copy;
  logic core_busy_copy;
  logic cfg_rst_copy;

  assign either_rst_n = core_rst_n & mem_rst_n;

  reset_sync #(.COPY(1'b1)) u_core_rst (
    .clk       (clk_core),
    .raw_rst_n (core_rst_n),
    .rst       (core_rst),
    .rst_copy  (core_rst_copy)
  );

  reset_sync #(.COPY(1'b1)) u_pipe_rst (
    .clk       (clk_core),
    .raw_rst_n (either_rst_n),
    .rst       (pipe_rst),
    .rst_copy  (pipe_rst_copy)
  );

  reset_sync u_cfgh_rst (
    .clk       (clk_core),
    .raw_rst_n (cfg_rst_n),
    .rst       (cfgh_rst),
    .rst_copy  ()
  );

  reset_sync u_mem_rst (
    .clk       (clk_mem),
    .raw_rst_n (mem_rst_n),
    .rst       (mem_rst),
    .rst_copy  ()
  );

  reset_sync #(.COPY(1'b1)) u_memfifo_rst (
    .clk       (clk_mem),
    .raw_rst_n (either_rst_n),
    .rst       (memfifo_rst),
    .rst_copy  (memfifo_rst_copy)
  );

  reset_sync #(.COPY(1'b1)) u_cfg_rst (
    .clk       (clk_cfg),
    .raw_rst_n (cfg_rst_n),
    .rst       (cfg_rst),
    .rst_copy  (cfg_rst_copy)
  );

  reset_sync #(.COPY(1'b1)) u_core_busy_rst (
    .clk       (clk_cfg),
    .raw_rst_n (core_rst_n),
    .rst       (core_busy_rst),
    .rst_copy  (core_busy_copy)
  );

  // SETTINGS
  logic [5:0] bank_lsb;
  logic [5:0] row_lsb;
  logic [7:0] age_limit;

  // COMMAND INTAKE
  logic               await_marker;
  logic               fr_valid;
  logic               fr_ready;
  logic [LA-1:0]      fr_line;
  rec_t               fr_rec;
  logic [3:0]         fb_wr_en;
  logic [FB_W-1:0]    fb_wr_idx [4];
  logic [63:0]        fb_wr_data [4];
  logic               fv_valid;
  logic               fv_ready;
  logic [WA-1:0]      fv_id;
  logic               fv_bad;
  logic               fv_token;
  logic [CQ_W-1:0]    fv_cmd;
  logic               fv_last;
  logic [3:0][WA-1:0] cq_rpbase;
  logic [3:0][WA-1:0] cq_cbase;
  logic               cmd_head_abort;
  logic               cmd_retire;
  logic               cnt_cmd;
  logic               intake_addr_wrap;
  logic               err_mem_reset;
  logic               st_busy;
  logic               st_queue_full;
  logic [2:0]         st_queued;

  cmd_intake u_cmd_intake (
    .clk            (clk_core),
    .core_rst       (core_rst),
    .pipe_rst       (pipe_rst),
    .pipe_rst_copy  (pipe_rst_copy),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .await_marker   (await_marker),
    .fr_valid       (fr_valid),
    .fr_ready       (fr_ready),
    .fr_line        (fr_line),
    .fr_rec         (fr_rec),
    .fb_wr_en       (fb_wr_en),
    .fb_wr_idx      (fb_wr_idx),
    .fb_wr_data     (fb_wr_data),
    .fv_valid       (fv_valid),
    .fv_ready       (fv_ready),
    .fv_id          (fv_id),
    .fv_bad         (fv_bad),
    .fv_token       (fv_token),
    .fv_cmd         (fv_cmd),
    .fv_last        (fv_last),
    .cq_rpbase      (cq_rpbase),
    .cq_cbase       (cq_cbase),
    .cmd_head_abort (cmd_head_abort),
    .cmd_retire     (cmd_retire),
    .cnt_cmd        (cnt_cmd),
    .err_addr_wrap  (intake_addr_wrap),
    .err_mem_reset  (err_mem_reset),
    .st_busy        (st_busy),
    .st_queue_full  (st_queue_full),
    .st_queued      (st_queued)
  );

  // ADDRESS GENERATION
  logic               l1_in_valid;
  logic               l1_in_ready;
  logic [LA-1:0]      l1_in_line;
  rec_t               l1_in_rec;
  logic               l2_in_valid;
  logic               l2_in_ready;
  logic [LA-1:0]      l2_in_line;
  rec_t               l2_in_rec;
  logic [1:0]         pair_valid;
  logic               pair_ready;
  logic [SLOT_W-1:0]  pair_slot [2];
  logic [63:0]        pair_start [2];
  logic [63:0]        pair_end [2];
  logic               alloc_valid;
  logic               alloc_ready;
  logic [3:0]         alloc_count;
  logic               alloc_empty;
  logic [7:0]         alloc_eov;
  logic               alloc_eoc;
  logic [ROB_W-1:0]   alloc_pos;
  logic               cnt_vertex;
  logic [1:0]         cnt_join;
  logic               err_pair_order;
  logic               gen_addr_wrap;
  logic               err_vertex_range;

  addr_gen u_addr_gen (
    .clk              (clk_core),
    .pipe_rst         (pipe_rst),
    .fv_valid         (fv_valid),
    .fv_ready         (fv_ready),
    .fv_id            (fv_id),
    .fv_bad           (fv_bad),
    .fv_token         (fv_token),
    .fv_cmd           (fv_cmd),
    .fv_last          (fv_last),
    .cq_rpbase        (cq_rpbase),
    .cq_cbase         (cq_cbase),
    .l1_in_valid      (l1_in_valid),
    .l1_in_ready      (l1_in_ready),
    .l1_in_line       (l1_in_line),
    .l1_in_rec        (l1_in_rec),
    .pair_valid       (pair_valid),
    .pair_ready       (pair_ready),
    .pair_slot        (pair_slot),
    .pair_start       (pair_start),
    .pair_end         (pair_end),
    .l2_in_valid      (l2_in_valid),
    .l2_in_ready      (l2_in_ready),
    .l2_in_line       (l2_in_line),
    .l2_in_rec        (l2_in_rec),
    .alloc_valid      (alloc_valid),
    .alloc_ready      (alloc_ready),
    .alloc_count      (alloc_count),
    .alloc_empty      (alloc_empty),
    .alloc_eov        (alloc_eov),
    .alloc_eoc        (alloc_eoc),
    .alloc_pos        (alloc_pos),
    .cnt_vertex       (cnt_vertex),
    .cnt_join         (cnt_join),
    .err_pair_order   (err_pair_order),
    .err_addr_wrap    (gen_addr_wrap),
    .err_vertex_range (err_vertex_range)
  );

  // SORT WINDOWS
  logic               l1_out_valid;
  logic               l1_out_ready;
  logic [LA-1:0]      l1_out_line;
  rec_t               l1_out_rec;
  logic [15:0]        l1_out_stamp;
  logic               l1_out_hit;
  logic               l2_out_valid;
  logic               l2_out_ready;
  logic [LA-1:0]      l2_out_line;
  rec_t               l2_out_rec;
  logic [15:0]        l2_out_stamp;
  logic               l2_out_hit;
  logic [15:0]        now;
  logic               issued_valid;
  logic [LA-1:0]      issued_line;
  logic [2:0]         cnt_merge;

  sort_window #(
    .LEVEL        (1),
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window_l1 (
    .clk          (clk_core),
    .rst          (pipe_rst),
    .in_valid     (l1_in_valid),
    .in_ready     (l1_in_ready),
    .in_line      (l1_in_line),
    .in_rec       (l1_in_rec),
    .out_valid    (l1_out_valid),
    .out_ready    (l1_out_ready),
    .out_line     (l1_out_line),
    .out_rec      (l1_out_rec),
    .out_stamp    (l1_out_stamp),
    .out_hit      (l1_out_hit),
    .now          (now),
    .issued_valid (issued_valid),
    .issued_line  (issued_line),
    .bank_lsb     (bank_lsb),
    .row_lsb      (row_lsb),
    .age_limit    (age_limit),
    .merge_pulse  (cnt_merge[0])
  );

  sort_window #(
    .LEVEL        (2),
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window_l2 (
    .clk          (clk_core),
    .rst          (pipe_rst),
    .in_valid     (l2_in_valid),
    .in_ready     (l2_in_ready),
    .in_line      (l2_in_line),
    .in_rec       (l2_in_rec),
    .out_valid    (l2_out_valid),
    .out_ready    (l2_out_ready),
    .out_line     (l2_out_line),
    .out_rec      (l2_out_rec),
    .out_stamp    (l2_out_stamp),
    .out_hit      (l2_out_hit),
    .now          (now),
    .issued_valid (issued_valid),
    .issued_line  (issued_line),
    .bank_lsb     (bank_lsb),
    .row_lsb      (row_lsb),
    .age_limit    (age_limit),
    .merge_pulse  (cnt_merge[1])
  );

  // REQUEST ISSUE AND LINE TRACKER
  logic               rq_push;
  logic [LA-1:0]      rq_line;
  logic [TAG_W-1:0]   rq_tag;
  logic               rq_full;
  logic               trk_rd_en;
  logic [TAG_W-1:0]   trk_rd_tag;
  rec_t               trk_rd_rec;
  logic               trk_wr_en;
  logic [TAG_W-1:0]   trk_wr_tag;
  rec_t               trk_wr_rec;
  logic               tag_free_valid;
  logic [TAG_W-1:0]   tag_free_tag;
  logic [63:0]        tag_busy;
  logic               cnt_line_fr;
  logic               cnt_line_l1;
  logic               cnt_line_l2;
  logic               cnt_row_hit;
  logic               attach_valid;
  logic               attach_ready;
  logic [TAG_W-1:0]   attach_tag;
  wait_t              attach_rec;
  logic [WAITERS-1:0] attach_entry;
  logic               extend_valid;
  logic [WAITERS-1:0] extend_entry;
  logic [2:0]         extend_last;

  req_issue u_req_issue (
    .clk            (clk_core),
    .rst            (pipe_rst),
    .fr_valid       (fr_valid),
    .fr_ready       (fr_ready),
    .fr_line        (fr_line),
    .fr_rec         (fr_rec),
    .l1_valid       (l1_out_valid),
    .l1_ready       (l1_out_ready),
    .l1_line        (l1_out_line),
    .l1_rec         (l1_out_rec),
    .l1_stamp       (l1_out_stamp),
    .l1_hit         (l1_out_hit),
    .l2_valid       (l2_out_valid),
    .l2_ready       (l2_out_ready),
    .l2_line        (l2_out_line),
    .l2_rec         (l2_out_rec),
    .l2_stamp       (l2_out_stamp),
    .l2_hit         (l2_out_hit),
    .await_marker   (await_marker),
    .rq_push        (rq_push),
    .rq_line        (rq_line),
    .rq_tag         (rq_tag),
    .rq_full        (rq_full),
    .trk_rd_en      (trk_rd_en),
    .trk_rd_tag     (trk_rd_tag),
    .trk_wr_en      (trk_wr_en),
    .trk_wr_tag     (trk_wr_tag),
    .trk_wr_rec     (trk_wr_rec),
    .tag_free_valid (tag_free_valid),
    .tag_free_tag   (tag_free_tag),
    .tag_busy       (tag_busy),
    .attach_valid   (attach_valid),
    .attach_ready   (attach_ready),
    .attach_tag     (attach_tag),
    .attach_rec     (attach_rec),
    .attach_entry   (attach_entry),
    .extend_valid   (extend_valid),
    .extend_entry   (extend_entry),
    .extend_last    (extend_last),
    .now            (now),
    .issued_valid   (issued_valid),
    .issued_line    (issued_line),
    .cnt_line_fr    (cnt_line_fr),
    .cnt_line_l1    (cnt_line_l1),
    .cnt_line_l2    (cnt_line_l2),
    .cnt_row_hit    (cnt_row_hit),
    .cnt_attach     (cnt_merge[2])
  );

  line_tracker u_line_tracker (
    .clk    (clk_core),
    .rst    (pipe_rst),
    .wr_en  (trk_wr_en),
    .wr_tag (trk_wr_tag),
    .wr_rec (trk_wr_rec),
    .rd_en  (trk_rd_en),
    .rd_tag (trk_rd_tag),
    .rd_rec (trk_rd_rec)
  );

  // WAITER POOL
  logic [WAITERS-1:0] claim_mask;
  logic               claim_beat0;
  logic               claim_beat1;
  logic [WAITERS-1:0] wait_beat0;
  logic [WAITERS-1:0] wait_beat1;
  logic [WAITERS-1:0] head_pick;
  wait_t              head_wait;
  logic [WAITERS-1:0] pair_pick;
  wait_t              pair_wait;
  logic [WAITERS-1:0] wait_release;

  waiter_pool u_waiter_pool (
    .clk          (clk_core),
    .rst          (pipe_rst),
    .attach_valid (attach_valid),
    .attach_ready (attach_ready),
    .attach_tag   (attach_tag),
    .attach_rec   (attach_rec),
    .attach_entry (attach_entry),
    .extend_valid (extend_valid),
    .extend_entry (extend_entry),
    .extend_last  (extend_last),
    .claim_valid  (trk_rd_en),
    .claim_tag    (trk_rd_tag),
    .claim_mask   (claim_mask),
    .claim_beat0  (claim_beat0),
    .claim_beat1  (claim_beat1),
    .wait_beat0   (wait_beat0),
    .wait_beat1   (wait_beat1),
    .head_pick    (head_pick),
    .head_wait    (head_wait),
    .pair_pick    (pair_pick),
    .pair_wait    (pair_wait),
    .wait_release (wait_release)
  );

  // REQUEST FIFO
  logic mem_drain;
  logic mem_line_done;
  logic mem_quiet;

  req_fifo u_req_fifo (
    .core_clk      (clk_core),
    .pipe_rst      (pipe_rst),
    .rq_push       (rq_push),
    .rq_line       (rq_line),
    .rq_tag        (rq_tag),
    .rq_full       (rq_full),
    .mem_clk       (clk_mem),
    .mem_rst       (mem_rst),
    .memfifo_rst   (memfifo_rst),
    .memfifo_rst_copy (memfifo_rst_copy),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_addr  (mem_req_addr),
    .mem_req_tag   (mem_req_tag),
    .mem_drain     (mem_drain),
    .mem_line_done (mem_line_done),
    .mem_quiet     (mem_quiet)
  );

  // RESPONSE FIFO
  logic [5:0]   rl_avail;
  logic [4:0]   rl_rptr;
  rsp_flags_t   rl_flags_0;
  rsp_flags_t   rl_flags_1;
  logic         rl_pop;
  logic         rl_rd_en;
  logic [5:0]   rl_rd_addr;
  logic [255:0] rl_rd_data;

  rsp_fifo u_rsp_fifo (
    .core_clk      (clk_core),
    .pipe_rst      (pipe_rst),
    .rl_avail      (rl_avail),
    .rl_rptr       (rl_rptr),
    .rl_flags_0    (rl_flags_0),
    .rl_flags_1    (rl_flags_1),
    .rl_pop        (rl_pop),
    .rl_rd_en      (rl_rd_en),
    .rl_rd_addr    (rl_rd_addr),
    .rl_rd_data    (rl_rd_data),
    .mem_clk       (clk_mem),
    .mem_rst       (mem_rst),
    .memfifo_rst   (memfifo_rst),
    .memfifo_rst_copy (memfifo_rst_copy),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_data  (mem_rsp_data),
    .mem_rsp_tag   (mem_rsp_tag),
    .mem_rsp_last  (mem_rsp_last),
    .mem_quiet     (mem_quiet),
    .mem_drain     (mem_drain),
    .mem_line_done (mem_line_done)
  );

  // RESPONSE EXTRACTION
  logic [3:0]       rw_valid;
  logic [ROB_W-1:0] rw_pos [4];
  logic [63:0]      rw_data [4];
  logic             rw_ready;
  logic             err_unknown_tag;
  logic             err_framing;

  rsp_extract u_rsp_extract (
    .clk             (clk_core),
    .rst             (pipe_rst),
    .rl_avail        (rl_avail),
    .rl_rptr         (rl_rptr),
    .rl_flags_0      (rl_flags_0),
    .rl_flags_1      (rl_flags_1),
    .rl_pop          (rl_pop),
    .rl_rd_en        (rl_rd_en),
    .rl_rd_addr      (rl_rd_addr),
    .rl_rd_data      (rl_rd_data),
    .trk_rd_en       (trk_rd_en),
    .trk_rd_tag      (trk_rd_tag),
    .trk_rd_rec      (trk_rd_rec),
    .claim_mask      (claim_mask),
    .claim_beat0     (claim_beat0),
    .claim_beat1     (claim_beat1),
    .wait_beat0      (wait_beat0),
    .wait_beat1      (wait_beat1),
    .head_pick       (head_pick),
    .head_wait       (head_wait),
    .pair_pick       (pair_pick),
    .pair_wait       (pair_wait),
    .wait_release    (wait_release),
    .tag_busy        (tag_busy),
    .tag_free_valid  (tag_free_valid),
    .tag_free_tag    (tag_free_tag),
    .fb_wr_en        (fb_wr_en),
    .fb_wr_idx       (fb_wr_idx),
    .fb_wr_data      (fb_wr_data),
    .rw_valid        (rw_valid),
    .rw_pos          (rw_pos),
    .rw_data         (rw_data),
    .rw_ready        (rw_ready),
    .pair_valid      (pair_valid),
    .pair_ready      (pair_ready),
    .pair_slot       (pair_slot),
    .pair_start      (pair_start),
    .pair_end        (pair_end),
    .await_marker    (await_marker),
    .err_unknown_tag (err_unknown_tag),
    .err_framing     (err_framing)
  );

  // REORDER BUFFER
  logic [1:0] cnt_elem;
  logic       cnt_stall;

  rob u_rob (
    .core_clk       (clk_core),
    .core_rst       (core_rst),
    .pipe_rst       (pipe_rst),
    .pipe_rst_copy  (pipe_rst_copy),
    .alloc_valid    (alloc_valid),
    .alloc_ready    (alloc_ready),
    .alloc_count    (alloc_count),
    .alloc_empty    (alloc_empty),
    .alloc_eov      (alloc_eov),
    .alloc_eoc      (alloc_eoc),
    .alloc_pos      (alloc_pos),
    .rw_valid       (rw_valid),
    .rw_pos         (rw_pos),
    .rw_data        (rw_data),
    .rw_ready       (rw_ready),
    .cmd_head_abort (cmd_head_abort),
    .cmd_retire     (cmd_retire),
    .nbr_valid      (nbr_valid),
    .nbr_ready      (nbr_ready),
    .nbr_data       (nbr_data),
    .nbr_keep       (nbr_keep),
    .nbr_eov        (nbr_eov),
    .nbr_eoc        (nbr_eoc),
    .cnt_elem       (cnt_elem),
    .cnt_stall      (cnt_stall)
  );

  // MERGE COUNT
  // The register block counts up to three merges a cycle, and the two generators' joins come on top of the
  // windows' merges and the attaches. Joins wait in a count and go out in cycles with a merge input free, so the
  // merges register is exact once the engine is idle.
  logic [2:0]  merge_pulse;
  logic [9:0]  joins_waiting;
  logic [1:0]  joins_sent;

  always_comb begin
    logic [9:0] left;
    left = pipe_rst_copy ? '0 : joins_waiting;
    merge_pulse = cnt_merge;
    joins_sent = '0;
    for (int i = 0; i < 3; i++) begin
      if (!cnt_merge[i] && left != '0) begin
        merge_pulse[i] = 1'b1;
        left = left - 10'd1;
        joins_sent = joins_sent + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (pipe_rst) begin
      joins_waiting <= '0;
    end else begin
      joins_waiting <= joins_waiting + 10'(cnt_join) - 10'(joins_sent);
    end
  end

  // REGISTERS
  cfg_regs u_cfg_regs (
    .cfg_clk          (clk_cfg),
    .cfg_rst          (cfg_rst),
    .cfg_rst_copy     (cfg_rst_copy),
    .core_busy        (core_busy_copy),
    .cfg_cyc          (cfg_cyc),
    .cfg_stb          (cfg_stb),
    .cfg_we           (cfg_we),
    .cfg_adr          (cfg_adr),
    .cfg_sel          (cfg_sel),
    .cfg_wdat         (cfg_wdat),
    .cfg_rdat         (cfg_rdat),
    .cfg_ack          (cfg_ack),
    .core_clk         (clk_core),
    .core_rst         (core_rst),
    .core_rst_copy    (core_rst_copy),
    .cfgh_rst         (cfgh_rst),
    .cnt_cmd          (cnt_cmd),
    .cnt_vertex       (cnt_vertex),
    .cnt_elem         (cnt_elem),
    .cnt_line_fr      (cnt_line_fr),
    .cnt_line_l1      (cnt_line_l1),
    .cnt_line_l2      (cnt_line_l2),
    .cnt_merge        (merge_pulse),
    .cnt_row_hit      (cnt_row_hit),
    .cnt_stall        (cnt_stall),
    .err_pair_order   (err_pair_order),
    .err_addr_wrap    (intake_addr_wrap | gen_addr_wrap),
    .err_vertex_range (err_vertex_range),
    .err_unknown_tag  (err_unknown_tag),
    .err_framing      (err_framing),
    .err_mem_reset    (err_mem_reset),
    .st_busy          (st_busy),
    .st_await_marker  (await_marker),
    .st_queue_full    (st_queue_full),
    .st_queued        (st_queued),
    .bank_lsb         (bank_lsb),
    .row_lsb          (row_lsb),
    .age_limit        (age_limit)
  );

endmodule
