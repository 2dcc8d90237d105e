package sbm_pkg;

  // sizing
  localparam int QUEUE_DEPTH = 4;
  localparam int MAINT_ENTRIES = 3;
  localparam int MOVE_ENTRIES = 8;
  localparam int TAG_BITS = 4;
  localparam int SLOTS = 1 << TAG_BITS;
  localparam int LLRS = 32;
  localparam int BIST_FLUSH_CYCLES = 8;

  // request kinds on the slice bus
  localparam logic [1:0] KIND_COMBINE = 2'd0;
  localparam logic [1:0] KIND_FIRST = 2'd1;
  localparam logic [1:0] KIND_NOPAGE = 2'd2;

  // maintenance operations
  localparam logic [1:0] MAINT_MOVE = 2'd0;
  localparam logic [1:0] MAINT_ZERO = 2'd1;
  localparam logic [1:0] MAINT_CLOSE = 2'd2;

  // grant status codes
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_QUOTA = 3'd1;
  localparam logic [2:0] STATUS_NOSPACE = 3'd2;

endpackage
