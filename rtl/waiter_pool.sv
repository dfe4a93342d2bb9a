// Waiter records of requests that joined a line already in flight.
module waiter_pool
  import ge_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               attach_valid,
  output logic               attach_ready,
  input  logic [TAG_W-1:0]   attach_tag,
  input  wait_t              attach_rec,
  output logic [WAITERS-1:0] attach_entry,
  input  logic               extend_valid,
  input  logic [WAITERS-1:0] extend_entry,
  input  logic [2:0]         extend_last,

  input  logic               claim_valid,
  input  logic [TAG_W-1:0]   claim_tag,
  output logic [WAITERS-1:0] claim_mask,
  output logic               claim_beat0,
  output logic               claim_beat1,

  output logic [WAITERS-1:0] wait_beat0,
  output logic [WAITERS-1:0] wait_beat1,
  input  logic [WAITERS-1:0] head_pick,
  output wait_t              head_wait,
  input  logic [WAITERS-1:0] pair_pick,
  output wait_t              pair_wait,
  input  logic [WAITERS-1:0] wait_release
);

  // Lowest set bit, formed without a carry chain.
  function automatic logic [WAITERS-1:0] lowest(input logic [WAITERS-1:0] vector);
    logic [WAITERS-1:0] below;
    for (int e = 0; e < WAITERS; e++)
      below[e] = |(vector & ((WAITERS'(1) << e) - WAITERS'(1)));
    return vector & ~below;
  endfunction

  // ENTRIES
  logic [WAITERS-1:0] valid_q;
  logic [WAITERS-1:0] claimed_q;         // taken by the lookup of the current occurrence of its tag
  logic [TAG_W-1:0]   tag_q [WAITERS];
  wait_t              rec_q [WAITERS];
  logic [WAITERS-1:0] offer_q;

  always_comb begin
    for (int e = 0; e < WAITERS; e++) begin
      wait_beat0[e] = !rec_q[e].first[2];
      wait_beat1[e] = rec_q[e].last[2];
    end
  end

  // CLAIM
  // A request that attaches in the cycle of its tag's lookup is claimed by that lookup, so the issue side
  // needs no view of the lookup tag.
  logic [WAITERS-1:0] claim_hit;
  logic               claim_join;

  always_comb begin
    for (int e = 0; e < WAITERS; e++)
      claim_hit[e] = claim_valid && valid_q[e] && !claimed_q[e] && tag_q[e] == claim_tag;
  end

  assign claim_join = claim_valid && attach_valid && attach_tag == claim_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      claim_mask <= '0;
      claim_beat0 <= 1'b0;
      claim_beat1 <= 1'b0;
    end else if (claim_valid) begin
      claim_mask <= claim_hit | (claim_join ? offer_q : '0);
      claim_beat0 <= |(claim_hit & wait_beat0) | (claim_join && !attach_rec.first[2]);
      claim_beat1 <= |(claim_hit & wait_beat1) | (claim_join && attach_rec.last[2]);
    end
  end

  // FREE ENTRY OFFER
  // Both next offers are formed before the attach is known, which arrives late, and it only picks one.
  logic [WAITERS-1:0] free_all;
  logic [WAITERS-1:0] free_other;

  assign attach_entry = offer_q;
  assign free_all = ~valid_q;
  assign free_other = ~valid_q & ~offer_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_q <= '0;
      attach_ready <= 1'b0;
    end else if (attach_valid) begin
      offer_q <= lowest(free_other);
      attach_ready <= |free_other;
    end else begin
      offer_q <= lowest(free_all);
      attach_ready <= |free_all;
    end
  end

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      claimed_q <= '0;
      for (int e = 0; e < WAITERS; e++) begin
        tag_q[e] <= '0;
        rec_q[e] <= '0;
      end
    end else begin
      for (int e = 0; e < WAITERS; e++) begin
        if (attach_valid && offer_q[e]) begin
          valid_q[e] <= 1'b1;
          claimed_q[e] <= claim_join;
          tag_q[e] <= attach_tag;
          rec_q[e] <= attach_rec;
        end else begin
          if (wait_release[e])
            valid_q[e] <= 1'b0;
          if (claim_hit[e])
            claimed_q[e] <= 1'b1;
          if (extend_valid && extend_entry[e])
            rec_q[e].last <= extend_last;
        end
      end
    end
  end

  // SELECT PORTS
  always_comb begin
    head_wait = '0;
    pair_wait = '0;
    for (int e = 0; e < WAITERS; e++) begin
      head_wait = head_wait | (rec_q[e] & {$bits(wait_t){head_pick[e]}});
      pair_wait = pair_wait | (rec_q[e] & {$bits(wait_t){pair_pick[e]}});
    end
  end

endmodule
