// Line request arbiter with the tag free list and the tracker write.
module req_issue
  import ge_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             fr_valid,
  output logic             fr_ready,
  input  logic [LA-1:0]    fr_line,
  input  rec_t             fr_rec,

  input  logic             l1_valid,
  output logic             l1_ready,
  input  logic [LA-1:0]    l1_line,
  input  rec_t             l1_rec,
  input  logic [15:0]      l1_stamp,
  input  logic             l1_hit,

  input  logic             l2_valid,
  output logic             l2_ready,
  input  logic [LA-1:0]    l2_line,
  input  rec_t             l2_rec,
  input  logic [15:0]      l2_stamp,
  input  logic             l2_hit,

  input  logic             await_marker,

  output logic             rq_push,
  output logic [LA-1:0]    rq_line,
  output logic [TAG_W-1:0] rq_tag,
  input  logic             rq_full,

  input  logic             trk_rd_en,    // extraction reads the tracker this cycle
  input  logic             trk_rd_bank,
  output logic             trk_wr_en,
  output logic [TAG_W-1:0] trk_wr_tag,
  output rec_t             trk_wr_rec,

  input  logic             tag_free_valid,
  input  logic [TAG_W-1:0] tag_free_tag,
  output logic [63:0]      tag_busy,

  output logic [15:0]      now,
  output logic             issued_valid,
  output logic [LA-1:0]    issued_line,

  output logic             cnt_line_fr,
  output logic             cnt_line_l1,
  output logic             cnt_line_l2,
  output logic             cnt_row_hit
);

  function automatic logic [4:0] lowest_index(input logic [31:0] vector);
    logic [4:0] index;
    index = '0;
    for (int i = 31; i >= 0; i--) begin
      if (vector[i])
        index = 5'(i);
    end
    return index;
  endfunction

  // FREE TAG CANDIDATES
  // Each bank offers one free tag from a register. The next offer skips the current one whether or not it is
  // taken, so the search never waits on this cycle's grant.
  logic [1:0] offer_valid;
  logic [4:0] offer_row [2];
  logic       prefer_bank;

  for (genvar b = 0; b < 2; b++) begin : g_offer
    logic [31:0] free_rows;
    logic [31:0] search_rows;

    for (genvar r = 0; r < 32; r++) begin : g_row
      assign free_rows[r] = ~tag_busy[2 * r + b];
    end

    assign search_rows = free_rows & ~(offer_valid[b] ? 32'd1 << offer_row[b] : 32'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        offer_valid[b] <= 1'b0;
        offer_row[b] <= '0;
      end else begin
        offer_valid[b] <= |search_rows;
        offer_row[b] <= lowest_index(search_rows);
      end
    end
  end

  // BANK CHOICE
  logic [1:0] bank_ok;
  logic       bank;
  logic       can_issue;

  assign bank_ok[0] = offer_valid[0] && !(trk_rd_en && !trk_rd_bank);
  assign bank_ok[1] = offer_valid[1] && !(trk_rd_en && trk_rd_bank);
  assign bank = (&bank_ok) ? prefer_bank : bank_ok[1];
  assign can_issue = |bank_ok && !rq_full && !await_marker;

  // ARBITRATION
  logic l1_older;
  logic take_fr;
  logic take_l1;
  logic take_l2;
  logic grant;

  assign l1_older = $signed(l1_stamp - l2_stamp) <= 16'sd0;
  assign fr_ready = can_issue;
  assign l1_ready = can_issue && !fr_valid && (!l2_valid || l1_older);
  assign l2_ready = can_issue && !fr_valid && !(l1_valid && l1_older);
  assign take_fr = fr_valid && fr_ready;
  assign take_l1 = l1_valid && l1_ready;
  assign take_l2 = l2_valid && l2_ready;
  assign grant = take_fr | take_l1 | take_l2;

  // REQUEST AND RECORD
  logic [TAG_W-1:0] tag;

  assign tag = {offer_row[bank], bank};

  always_comb begin
    if (take_fr) begin
      rq_line = fr_line;
      trk_wr_rec = fr_rec;
    end else if (take_l1) begin
      rq_line = l1_line;
      trk_wr_rec = l1_rec;
    end else begin
      rq_line = l2_line;
      trk_wr_rec = l2_rec;
    end
  end

  assign rq_push = grant;
  assign rq_tag = tag;
  assign trk_wr_en = grant;
  assign trk_wr_tag = tag;

  // TAG STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_busy <= '0;
      prefer_bank <= 1'b0;
    end else begin
      for (int t = 0; t < 64; t++) begin
        if (grant && tag == 6'(t))
          tag_busy[t] <= 1'b1;
        else if (tag_free_valid && tag_free_tag == 6'(t))
          tag_busy[t] <= 1'b0;
      end
      if (grant)
        prefer_bank <= ~bank;
    end
  end

  // CYCLE COUNTER AND BROADCAST
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
      issued_valid <= 1'b0;
      issued_line <= '0;
      cnt_line_fr <= 1'b0;
      cnt_line_l1 <= 1'b0;
      cnt_line_l2 <= 1'b0;
      cnt_row_hit <= 1'b0;
    end else begin
      now <= now + 16'd1;
      issued_valid <= grant;
      if (grant)
        issued_line <= rq_line;
      cnt_line_fr <= take_fr;
      cnt_line_l1 <= take_l1;
      cnt_line_l2 <= take_l2;
      cnt_row_hit <= (take_l1 && l1_hit) || (take_l2 && l2_hit);
    end
  end

endmodule
