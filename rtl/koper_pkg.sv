package koper_pkg;

  // sizing
  localparam int BYPASS_DEPTH = 4;
  localparam int SLOTS = 4;
  localparam int BANKS = 8;
  localparam int PROCS = 2;

  // bundle fields
  localparam int BUNDLE_BITS = 96;
  localparam int B_FP64 = 95;
  localparam int B_EXPORT = 94;
  localparam int B_RESERVED_HI = 93;
  localparam int B_RESERVED_LO = 92;
  localparam int SLOT_FIELD = 23;
  localparam int F_SRC_A = 0;
  localparam int F_SRC_B = 5;
  localparam int F_SRC_C = 10;
  localparam int F_DST = 15;
  localparam int F_VARIANT = 20;
  localparam int F_ENABLE = 22;

  // fma variants
  localparam logic [1:0] VAR_ADD = 2'b00;
  localparam logic [1:0] VAR_SUB = 2'b01;
  localparam logic [1:0] VAR_NADD = 2'b10;
  localparam logic [1:0] VAR_NSUB = 2'b11;

  // exception flag positions
  localparam int FLAG_NX = 0;
  localparam int FLAG_UF = 1;
  localparam int FLAG_OF = 2;
  localparam int FLAG_NV = 3;

  // canonical NaNs
  localparam logic [31:0] QNAN32 = 32'h7FC0_0000;
  localparam logic [63:0] QNAN64 = 64'h7FF8_0000_0000_0000;

  // export
  localparam int EXPORT_DEPTH = 8;
  localparam int EXPORT_CREDITS = 8;

  // load queue
  localparam int LOAD_QUEUE_DEPTH = 3;

  // debug
  localparam int DEBUG_WAIT_LIMIT = 16;
  localparam logic [31:0] BLOCK_ID = 32'h4B46_0001;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // scan chains
  localparam int SLOT_CHAINS = 4;
  localparam int TOP_CHAINS = 33;

endpackage
