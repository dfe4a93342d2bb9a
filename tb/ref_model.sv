package ge_ref_pkg;

  // ERROR REGISTER BITS
  localparam int ErrPairOrder   = 0;
  localparam int ErrAddrWrap    = 1;
  localparam int ErrVertexRange = 2;
  localparam int ErrUnknownTag  = 3;
  localparam int ErrFraming     = 4;
  localparam int ErrMemReset    = 5;

  // REPORTING
  int unsigned mismatches = 0;

  // LINES TAKEN AT MEM_REQ
  bit [33:0] request_log[$];

  function automatic void fail(string message);
    mismatches++;
    if (mismatches <= 25)
      $display("MISMATCH at %0.3f ns: %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  // Each process owns a generator, so a run repeats in any simulator and whatever $urandom was seeded with.
  class Rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [63:0] next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      if (limit == 0)
        return 0;
      value = next64();
      return int'(value[62:31] % limit);
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(below(unsigned'(high - low + 1)));
    endfunction

    function bit chance(int percent);
      return below(100) < unsigned'(percent);
    endfunction
  endclass

  // MEMORY IMAGE
  bit [63:0] image [bit [36:0]];
  bit [36:0] heap_top = 37'h0000_4000;

  function automatic bit [63:0] fill_word(bit [36:0] address);
    bit [63:0] mixed;
    mixed = {27'd0, address} * 64'h9E37_79B9_7F4A_7C15;
    return mixed ^ (mixed >> 29) ^ 64'h5A00_0000_0000_0000;
  endfunction

  function automatic bit [63:0] read_word(bit [36:0] address);
    if (image.exists(address))
      return image[address];
    return fill_word(address);
  endfunction

  function automatic void write_word(bit [36:0] address, bit [63:0] value);
    image[address] = value;
  endfunction

  // Regions start at the given word offset within a line and never overlap.
  function automatic bit [36:0] allocate(longint unsigned words, int unsigned offset);
    bit [36:0] base;
    base = {heap_top[36:3], 3'd0} + 37'(offset);
    heap_top = base + 37'(words) + 37'd24;
    return base;
  endfunction

  function automatic bit [127:0] make_command(bit [36:0] fbase, bit [36:0] rpbase, bit [36:0] cbase,
                                              int unsigned count);
    bit [127:0] word;
    word = '0;
    word[36:0] = fbase;
    word[73:37] = rpbase;
    word[110:74] = cbase;
    word[126:111] = 16'(count);
    return word;
  endfunction

  // EXPECTED STREAM
  typedef struct packed {
    bit [63:0] data;
    bit        keep;
    bit        eov;
  } slot_t;

  class CmdExpect;
    int unsigned number = 0;
    bit [127:0]  word;
    slot_t       slots[$];
    int unsigned count = 0;
    int unsigned elements = 0;
    int unsigned frontier_lines = 0;
    int unsigned row_requests = 0;
    int unsigned column_requests = 0;
    bit [5:0]    err_certain = '0;
    bit [5:0]    err_possible = '0;
    bit          abortable = '0;
    bit          started = '0;
    realtime     accept_time;
    realtime     first_time;
  endclass

  function automatic void push_slot(CmdExpect c, bit [63:0] data, bit keep, bit eov);
    slot_t s;
    s.data = data;
    s.keep = keep;
    s.eov = eov;
    c.slots.push_back(s);
  endfunction

  function automatic CmdExpect expect_command(bit [127:0] word, int unsigned number);
    CmdExpect   c;
    bit [36:0]  fbase;
    bit [36:0]  rpbase;
    bit [36:0]  cbase;
    bit [37:0]  sum;
    bit [36:0]  pair_word;
    bit [36:0]  column_word;
    bit [63:0]  id;
    bit [63:0]  start;
    bit [63:0]  stop;
    bit [63:0]  degree;

    c = new;
    c.number = number;
    c.word = word;
    fbase = word[36:0];
    rpbase = word[73:37];
    cbase = word[110:74];
    c.count = word[126:111];

    for (int unsigned i = 0; i < c.count; i++) begin
      // frontier word
      sum = {1'b0, fbase} + 38'(i);
      if (sum[37])
        c.err_certain[ErrAddrWrap] = 1'b1;
      if (i == 0 || sum[2:0] == 3'd0)
        c.frontier_lines++;
      id = read_word(sum[36:0]);
      if (id[63:37] != '0) begin
        c.err_certain[ErrVertexRange] = 1'b1;
        push_slot(c, '0, 1'b0, 1'b1);
        continue;
      end

      // row-pointer pair
      sum = {1'b0, rpbase} + {1'b0, id[36:0]};
      if (sum[37])
        c.err_certain[ErrAddrWrap] = 1'b1;
      pair_word = sum[36:0];
      if (pair_word == '1)
        c.err_possible[ErrAddrWrap] = 1'b1;
      c.row_requests += (pair_word[2:0] == 3'd7) ? 2 : 1;
      start = read_word(pair_word);
      stop = read_word(pair_word + 37'd1);
      if (stop < start) begin
        c.err_certain[ErrPairOrder] = 1'b1;
        push_slot(c, '0, 1'b0, 1'b1);
        continue;
      end

      // column list
      degree = stop - start;
      if (degree > 64'd100000) begin
        fail($sformatf("command %0d vertex %0d: test image gives a list of %0d elements", number, i, degree));
        degree = 0;
      end
      if (start[63:37] != '0)
        c.err_certain[ErrAddrWrap] = 1'b1;
      sum = {1'b0, cbase} + {1'b0, start[36:0]};
      if (sum[37])
        c.err_certain[ErrAddrWrap] = 1'b1;
      column_word = sum[36:0];
      if (degree == 0)
        push_slot(c, '0, 1'b0, 1'b1);
      for (longint unsigned j = 0; j < degree; j++) begin
        sum = {1'b0, column_word} + 38'(j);
        if (sum[37])
          c.err_possible[ErrAddrWrap] = 1'b1;
        if (j == 0 || sum[2:0] == 3'd0)
          c.column_requests++;
        push_slot(c, read_word(sum[36:0]), 1'b1, j == degree - 1);
        c.elements++;
      end
    end
    c.err_possible |= c.err_certain;
    return c;
  endfunction

  // LINES A COMMAND NEEDS
  // Each level is counted apart, because the engine fetches a line once per level that reads it.
  function automatic void needed_lines(bit [127:0] word, output int frontier, output int row, output int column);
    bit        seen [bit [35:0]];
    bit [36:0] fbase;
    bit [36:0] rpbase;
    bit [36:0] cbase;
    bit [36:0] address;
    bit [63:0] id;
    bit [63:0] start;
    bit [63:0] stop;
    fbase = word[36:0];
    rpbase = word[73:37];
    cbase = word[110:74];
    frontier = 0;
    row = 0;
    column = 0;
    for (int unsigned i = 0; i < word[126:111]; i++) begin
      address = fbase + 37'(i);
      if (!seen.exists({2'd0, address[36:3]})) begin
        seen[{2'd0, address[36:3]}] = 1'b1;
        frontier++;
      end
      id = read_word(address);
      if (id[63:37] != '0)
        continue;
      address = rpbase + id[36:0];
      for (int k = 0; k < 2; k++) begin
        if (!seen.exists({2'd1, 34'((address + 37'(k)) >> 3)})) begin
          seen[{2'd1, 34'((address + 37'(k)) >> 3)}] = 1'b1;
          row++;
        end
      end
      start = read_word(address);
      stop = read_word(address + 37'd1);
      if (stop <= start || stop - start > 64'd100000)
        continue;
      for (longint unsigned j = 0; j < stop - start; j++) begin
        address = cbase + start[36:0] + 37'(j);
        if (!seen.exists({2'd2, address[36:3]})) begin
          seen[{2'd2, address[36:3]}] = 1'b1;
          column++;
        end
      end
    end
  endfunction

  // SCOREBOARD
  class Scoreboard;
    CmdExpect    pending[$];
    int unsigned commands = 0;          // accepted since the last counter clear or core reset
    int unsigned vertices = 0;
    int unsigned frontier_lines = 0;
    int unsigned row_requests = 0;
    int unsigned column_requests = 0;
    int unsigned elements = 0;          // kept elements taken at the output
    int unsigned stall_cycles = 0;
    int unsigned total_accepted = 0;    // whole run
    int unsigned total_elements = 0;
    int unsigned closed_normal = 0;
    int unsigned closed_aborted = 0;
    int unsigned beats = 0;
    bit [5:0]    err_certain = '0;
    bit [5:0]    err_possible = '0;
    bit          tolerate_counts = 1'b0;   // counters lost exactness (reset or injected error)

    function void clear_counts();
      commands = 0;
      vertices = 0;
      frontier_lines = 0;
      row_requests = 0;
      column_requests = 0;
      elements = 0;
      stall_cycles = 0;
      tolerate_counts = 0;
    endfunction

    function CmdExpect accept(bit [127:0] word, realtime now);
      CmdExpect c;
      c = expect_command(word, total_accepted);
      c.accept_time = now;
      total_accepted++;
      commands++;
      vertices += c.count;
      frontier_lines += c.frontier_lines;
      row_requests += c.row_requests;
      column_requests += c.column_requests;
      err_certain |= c.err_certain;
      err_possible |= c.err_possible;
      pending.push_back(c);
      return c;
    endfunction

    // Core reset: every accepted command is lost without a closing beat.
    function void flush();
      pending.delete();
      clear_counts();
      err_certain = '0;
      err_possible = '0;
    endfunction

    // Memory reset: every command accepted so far may be closed early.
    function void mark_abortable();
      foreach (pending[i])
        pending[i].abortable = 1'b1;
      tolerate_counts = 1'b1;
    endfunction

    function void beat(bit [127:0] data, bit [1:0] keep, bit [1:0] eov, bit eoc, realtime now);
      CmdExpect c;
      slot_t    expected;
      bit       consumed;
      consumed = 0;
      beats++;
      if (keep == 2'b00 && eov == 2'b00 && eoc !== 1'b1)
        fail($sformatf("beat with no slot and no eoc (data %h)", data));
      for (int s = 0; s < 2; s++) begin
        if (!keep[s] && !eov[s])
          continue;
        if (pending.size() == 0) begin
          fail($sformatf("slot %0d (keep %0b eov %0b data %h) with no command outstanding", s, keep[s], eov[s],
                         data[64*s +: 64]));
          continue;
        end
        c = pending[0];
        if (c.slots.size() == 0) begin
          fail($sformatf("command %0d: slot %0d (keep %0b eov %0b) after its last slot", c.number, s, keep[s],
                         eov[s]));
          continue;
        end
        expected = c.slots.pop_front();
        consumed = 1;
        if (!c.started) begin
          c.started = 1;
          c.first_time = now;
        end
        if (keep[s] !== expected.keep || eov[s] !== expected.eov ||
            (expected.keep && data[64*s +: 64] !== expected.data))
          fail($sformatf("command %0d, %0d slots left: slot %0d got keep %0b eov %0b data %h, expected keep %0b eov %0b data %h",
                         c.number, c.slots.size(), s, keep[s], eov[s], data[64*s +: 64], expected.keep, expected.eov,
                         expected.data));
        if (keep[s]) begin
          elements++;
          total_elements++;
        end
        if (c.slots.size() == 0 && eoc !== 1'b1)
          fail($sformatf("command %0d: beat holding its last slot has eoc %b", c.number, eoc));
      end

      if (eoc === 1'b1) begin
        if (pending.size() == 0) begin
          fail("eoc with no command outstanding");
        end else begin
          c = pending[0];
          if (c.slots.size() == 0) begin
            closed_normal++;
            void'(pending.pop_front());
          end else if (c.abortable && !consumed && keep == 2'b00 && eov == 2'b00) begin
            closed_aborted++;
            void'(pending.pop_front());
          end else begin
            fail($sformatf("command %0d: eoc with %0d slots still expected", c.number, c.slots.size()));
            void'(pending.pop_front());
          end
        end
      end
    endfunction
  endclass

endpackage
