// Sort window of one fetch level, merging continuations and presenting the oldest eligible line.
module sort_window
  import ge_pkg::*;
#(
  parameter int LEVEL = 1,
  parameter int WINDOW_DEPTH = 32,
  parameter int MERGE_HOLD = 0
) (
  input  logic          clk,
  input  logic          rst,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic [LA-1:0] in_line,
  input  rec_t          in_rec,

  output logic          out_valid,
  input  logic          out_ready,
  output logic [LA-1:0] out_line,
  output rec_t          out_rec,
  output logic [15:0]   out_stamp,
  output logic          out_hit,

  input  logic [15:0]   now,
  input  logic          issued_valid,
  input  logic [LA-1:0] issued_line,
  input  logic [5:0]    bank_lsb,
  input  logic [5:0]    row_lsb,
  input  logic [7:0]    age_limit,
  output logic          merge_pulse
);

  localparam int N = WINDOW_DEPTH;
  localparam int CW = $clog2(N + 1);
  localparam int IXW = (LEVEL == 2) ? 10 : 8;
  localparam int PAIRS = N * (N - 1) / 2;

  // Position of the pair (a, b), a < b, in the upper triangle of the age matrix.
  function automatic int pair_index(input int a, input int b);
    return a * (2 * N - a - 1) / 2 + (b - a - 1);
  endfunction

  function automatic logic [N-1:0] lowest(input logic [N-1:0] vector);
    return vector & (~vector + N'(1));
  endfunction

  // Bits above the 40-bit byte address read as zero.
  function automatic logic [2:0] bank_of(input logic [LA-1:0] line, input logic [5:0] lsb);
    return 3'({24'd0, line, 6'd0} >> lsb);
  endfunction

  function automatic logic [13:0] row_of(input logic [LA-1:0] line, input logic [5:0] lsb);
    return 14'({24'd0, line, 6'd0} >> lsb);
  endfunction

  // ENTRIES
  logic [N-1:0]   valid_q;
  logic [N-1:0]   aged_q;
  logic [N-1:0]   hit_q;
  logic [N-1:0]   open_q;                // entry can still be continued
  logic [LA-1:0]  line_q [N];
  rec_t           rec_q [N];
  logic [15:0]    stamp_q [N];
  logic [7:0]     age_q [N];
  logic [2:0]     bank_q [N];
  logic [13:0]    row_q [N];
  logic [IXW-1:0] next_index_q [N];
  logic [2:0]     next_first_q [N];
  logic [PAIRS-1:0] older_q;             // bit (a, b) set when entry a is older than entry b

  // OPEN-ROW TABLE
  logic           issued_valid_q;
  logic [LA-1:0]  issued_line_q;
  logic [7:0]     row_open_q;
  logic [13:0]    open_row_q [8];

  // INPUT AND MERGE STAGES
  logic           hold_valid;
  logic [LA-1:0]  hold_line;
  rec_t           hold_rec;

  logic           place_valid;
  logic [LA-1:0]  place_line;
  rec_t           place_rec;
  logic           place_merge;
  logic [N-1:0]   place_target;
  logic [N-1:0]   place_free;
  logic           place_open;
  logic [IXW-1:0] place_next_index;
  logic [2:0]     place_next_first;
  logic [2:0]     place_bank;
  logic [13:0]    place_row;

  logic [CW-1:0]  count_q;               // entries in use plus requests in flight
  logic           taken_q;

  // CONTINUATION OF THE HELD REQUEST
  logic           hold_mergeable;
  logic           hold_open;
  logic [9:0]     hold_span;
  logic [IXW-1:0] hold_next_index;
  logic [2:0]     hold_next_first;

  always_comb begin
    hold_span = 10'(hold_rec.last - hold_rec.first);
    if (LEVEL == 2) begin
      hold_mergeable = 1'b1;
      hold_open = (hold_rec.last != 3'd7);
      hold_next_index = IXW'(hold_rec.index + hold_span + 10'd1);
      hold_next_first = hold_rec.last + 3'd1;
    end else begin
      hold_mergeable = (hold_rec.kind == KIND_PAIRS);
      hold_open = (hold_rec.kind == KIND_PAIRS);
      hold_next_index = IXW'(hold_rec.index + hold_span);
      hold_next_first = hold_rec.last;
    end
  end

  // MERGE COMPARE
  logic [N-1:0] entry_match;
  logic         held_match;
  logic         place_merge_ok;
  logic [N-1:0] place_final;
  logic [N-1:0] free_vector;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      entry_match[i] = valid_q[i] && open_q[i] && hold_mergeable
                       && line_q[i] == hold_line
                       && next_index_q[i] == hold_rec.index[IXW-1:0]
                       && next_first_q[i] == hold_rec.first;
    end
  end

  assign held_match = place_valid && place_open && hold_mergeable
                      && place_line == hold_line
                      && place_next_index == hold_rec.index[IXW-1:0]
                      && place_next_first == hold_rec.first;

  // A merge target presented in the cycle of the compare is gone by now, so the request takes its spare entry.
  assign place_merge_ok = place_valid && place_merge && |(place_target & valid_q);
  assign place_final = place_merge_ok ? place_target : place_free;
  assign free_vector = ~valid_q & ~(place_valid ? place_free : '0);

  // SELECTION
  logic [N-1:0] candidate;
  logic [N-1:0] held;
  logic [N-1:0] class_aged;
  logic [N-1:0] class_hit;
  logic [N-1:0] class_plain;
  logic         any_aged;
  logic         any_hit;
  logic [N-1:0] older_than [N];          // older_than[i][j]: entry j is older than entry i
  logic [N-1:0] win;
  logic         select_any;
  logic         load;
  logic         take;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        if (j < i)
          older_than[i][j] = older_q[pair_index(j, i)];
        else if (j > i)
          older_than[i][j] = ~older_q[pair_index(i, j)];
        else
          older_than[i][j] = 1'b0;
      end
    end
  end

  // The entry being merged into is held back for a cycle so that it never leaves with its old last word.
  assign candidate = valid_q & ~((place_valid && place_merge) ? place_target : '0) & ~held;
  assign class_aged = candidate & aged_q;
  assign class_hit = candidate & ~aged_q & hit_q;
  assign class_plain = candidate & ~aged_q & ~hit_q;
  assign any_aged = |class_aged;
  assign any_hit = |class_hit;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic beaten;
      logic outranked;
      if (aged_q[i]) begin
        beaten = |(older_than[i] & class_aged);
        outranked = 1'b0;
      end else if (hit_q[i]) begin
        beaten = |(older_than[i] & class_hit);
        outranked = any_aged;
      end else begin
        beaten = |(older_than[i] & class_plain);
        outranked = any_aged | any_hit;
      end
      win[i] = candidate[i] & ~beaten & ~outranked;
    end
  end

  assign select_any = |candidate;
  assign load = ~out_valid | out_ready;
  assign take = load & select_any;

  // OUTPUT REGISTER
  logic [LA-1:0] win_line;
  rec_t          win_rec;
  logic [15:0]   win_stamp;
  logic          win_hit;

  always_comb begin
    win_line = '0;
    win_rec = '0;
    win_stamp = '0;
    win_hit = 1'b0;
    for (int i = 0; i < N; i++) begin
      win_line = win_line | (line_q[i] & {LA{win[i]}});
      win_rec = win_rec | (rec_q[i] & {$bits(rec_t){win[i]}});
      win_stamp = win_stamp | (stamp_q[i] & {16{win[i]}});
      win_hit = win_hit | (hit_q[i] & win[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_line <= '0;
      out_rec <= '0;
      out_stamp <= '0;
      out_hit <= 1'b0;
    end else if (load) begin
      out_valid <= select_any;
      out_line <= win_line;
      out_rec <= win_rec;
      out_stamp <= win_stamp;
      out_hit <= win_hit;
    end
  end

  // INPUT STAGE
  logic accept;

  assign accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_line <= '0;
      hold_rec <= '0;
    end else begin
      hold_valid <= accept;
      if (accept) begin
        hold_line <= in_line;
        hold_rec <= in_rec;
      end
    end
  end

  // MERGE STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      place_valid <= 1'b0;
      place_line <= '0;
      place_rec <= '0;
      place_merge <= 1'b0;
      place_target <= '0;
      place_free <= '0;
      place_open <= 1'b0;
      place_next_index <= '0;
      place_next_first <= '0;
      place_bank <= '0;
      place_row <= '0;
    end else begin
      place_valid <= hold_valid;
      if (hold_valid) begin
        place_line <= hold_line;
        place_rec <= hold_rec;
        place_merge <= held_match | (|entry_match);
        place_target <= held_match ? place_final : lowest(entry_match);
        place_free <= lowest(free_vector);
        place_open <= hold_open;
        place_next_index <= hold_next_index;
        place_next_first <= hold_next_first;
        place_bank <= bank_of(hold_line, bank_lsb);
        place_row <= row_of(hold_line, row_lsb);
      end
    end
  end

  // ENTRY UPDATE
  logic [N-1:0] allocate;
  logic [N-1:0] extend;

  assign allocate = (place_valid && !place_merge_ok) ? place_free : '0;
  assign extend = place_merge_ok ? place_target : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      aged_q <= '0;
      hit_q <= '0;
      open_q <= '0;
      for (int i = 0; i < N; i++) begin
        line_q[i] <= '0;
        rec_q[i] <= '0;
        stamp_q[i] <= '0;
        age_q[i] <= '0;
        bank_q[i] <= '0;
        row_q[i] <= '0;
        next_index_q[i] <= '0;
        next_first_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < N; i++) begin
        if (allocate[i]) begin
          valid_q[i] <= 1'b1;
          aged_q[i] <= 1'b0;
          hit_q[i] <= row_open_q[place_bank] && open_row_q[place_bank] == place_row;
          open_q[i] <= place_open;
          line_q[i] <= place_line;
          rec_q[i] <= place_rec;
          stamp_q[i] <= now;
          age_q[i] <= '0;
          bank_q[i] <= place_bank;
          row_q[i] <= place_row;
          next_index_q[i] <= place_next_index;
          next_first_q[i] <= place_next_first;
        end else begin
          if (take && win[i])
            valid_q[i] <= 1'b0;
          if (extend[i]) begin
            open_q[i] <= place_open;
            rec_q[i].last <= place_rec.last;
            next_index_q[i] <= place_next_index;
            next_first_q[i] <= place_next_first;
          end
          if (age_q[i] != 8'hff)
            age_q[i] <= age_q[i] + 8'd1;
          aged_q[i] <= valid_q[i] && age_q[i] >= age_limit;
          hit_q[i] <= valid_q[i] && row_open_q[bank_q[i]] && open_row_q[bank_q[i]] == row_q[i];
        end
      end
    end
  end

  // AGE MATRIX
  for (genvar a = 0; a < N; a++) begin : g_age_row
    for (genvar b = a + 1; b < N; b++) begin : g_age_column
      always_ff @(posedge clk) begin
        if (rst)
          older_q[pair_index(a, b)] <= 1'b0;
        else if (allocate[b])
          older_q[pair_index(a, b)] <= 1'b1;
        else if (allocate[a])
          older_q[pair_index(a, b)] <= 1'b0;
      end
    end
  end

  // MERGE HOLD
  // An open entry waits until it is MERGE_HOLD cycles old, so that the next request of an adjacent list can
  // still extend it rather than follow as a separate line request.
  if (MERGE_HOLD > 0) begin : g_hold
    logic [N-1:0] young_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        young_q <= '0;
      end else begin
        for (int i = 0; i < N; i++) begin
          if (allocate[i])
            young_q[i] <= 1'b1;
          else if (age_q[i] == 8'(MERGE_HOLD - 1))
            young_q[i] <= 1'b0;
        end
      end
    end

    assign held = young_q & open_q & ~aged_q;
  end else begin : g_no_hold
    assign held = '0;
  end

  // OPEN ROWS
  logic [2:0]  issued_bank;
  logic [13:0] issued_row;

  assign issued_bank = bank_of(issued_line_q, bank_lsb);
  assign issued_row = row_of(issued_line_q, row_lsb);

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_valid_q <= 1'b0;
      issued_line_q <= '0;
      row_open_q <= '0;
      for (int b = 0; b < 8; b++)
        open_row_q[b] <= '0;
    end else begin
      issued_valid_q <= issued_valid;
      if (issued_valid)
        issued_line_q <= issued_line;
      if (issued_valid_q) begin
        row_open_q[issued_bank] <= 1'b1;
        open_row_q[issued_bank] <= issued_row;
      end
    end
  end

  // OCCUPANCY
  // The count holds the valid entries, the requests in the input and merge stages and the entry taken in the
  // previous cycle. A request accepted while the count is below N therefore always finds a free entry.
  logic [CW-1:0] count_next;

  assign count_next = count_q + CW'(accept) - CW'(place_merge_ok) - CW'(taken_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      taken_q <= 1'b0;
      in_ready <= 1'b0;
      merge_pulse <= 1'b0;
    end else begin
      count_q <= count_next;
      taken_q <= take;
      in_ready <= count_next < CW'(N);
      merge_pulse <= place_merge_ok;
    end
  end

`ifndef SYNTHESIS
  // FREE ENTRY CHECK
  always_ff @(posedge clk) begin
    if (!rst && place_valid && !place_merge_ok) begin
      assert ($onehot(place_free) && !(|(place_free & valid_q)))
        else $fatal(1, "level-%0d window allocated without a free entry", LEVEL);
    end
  end
`endif

endmodule
