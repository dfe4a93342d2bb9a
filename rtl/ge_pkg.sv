// Widths and record types shared by the gather engine units.
package ge_pkg;

  // ADDRESSES
  localparam int WA = 37;
  localparam int LA = 34;

  // SIZES
  localparam int SLOT_W = 8;
  localparam int FB_DEPTH = 128;
  localparam int FB_W = 7;
  localparam int ROB_W = 10;
  localparam int TAG_W = 6;
  localparam int CQ_W = 2;
  localparam int WAITERS = 16;

  // LEVELS
  localparam logic [1:0] LVL_FRONTIER = 2'd0;
  localparam logic [1:0] LVL_ROW = 2'd1;
  localparam logic [1:0] LVL_COLUMN = 2'd2;

  // LEVEL-1 REQUEST KINDS
  localparam logic [1:0] KIND_PAIRS = 2'd0;
  localparam logic [1:0] KIND_HEAD = 2'd1;
  localparam logic [1:0] KIND_TAIL = 2'd2;

  // TRACKER RECORD, ONE 28-BIT ROW
  typedef struct packed {
    logic [1:0] level;
    logic [1:0] kind;
    logic [9:0] index;   // frontier buffer index, slot or ROB position of word `first`
    logic [2:0] first;
    logic [2:0] last;
    logic [7:0] spare;
  } rec_t;

  // WAITER RECORD, A TRACKER RECORD WITHOUT LEVEL AND SPARE
  typedef struct packed {
    logic [1:0] kind;
    logic [9:0] index;
    logic [2:0] first;
    logic [2:0] last;
  } wait_t;

  // RESPONSE FIFO LINE FLAGS
  typedef struct packed {
    logic [5:0] tag;
    logic       marker;
    logic       framing_err;
  } rsp_flags_t;

endpackage
