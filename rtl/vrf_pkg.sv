package vrf_pkg;

  // sizes
  localparam int LANES = 32;
  localparam int PAIRS = LANES / 2;
  localparam int COLUMNS = PAIRS;
  localparam int WARPS = 8;
  localparam int SLICES = 4;
  localparam int REGS = 32;
  localparam int WINDOW_DEPTH = 4;

  localparam int WARP_BITS = $clog2(WARPS);
  localparam int COLUMN_BITS = $clog2(COLUMNS);
  localparam int REG_BITS = $clog2(REGS);
  localparam int ROW_BITS = WARP_BITS + REG_BITS - 1;
  localparam int PAIR_DATA_BITS = 64;
  localparam int DATA_BITS = PAIRS * PAIR_DATA_BITS;

  // op fields
  localparam int OP_BITS = 96;
  localparam int PC_BITS = 30;
  localparam int CTRL_BITS = 41;
  localparam int OP_WARP_LSB = 0;
  localparam int OP_PC_LSB = 3;
  localparam int OP_SRC_A_LSB = 33;
  localparam int OP_SRC_B_LSB = 38;
  localparam int OP_SRC_C_LSB = 43;
  localparam int OP_DST_LSB = 48;
  localparam int OP_NSRC_LSB = 53;
  localparam int OP_CTRL_LSB = 55;

  // thread map entry of one lane pair
  localparam int MAP_BITS = 9;
  localparam int MAP_VALID = 0;
  localparam int MAP_WARP_LSB = 1;
  localparam int MAP_HOME_LSB = 4;
  localparam int MAP_DONE = 8;
  localparam int MAP_ALL_BITS = PAIRS * MAP_BITS;

  // scan
  localparam int SLICE_CHAINS = 32;
  localparam int TOP_CHAINS = 32;
  localparam int BLOCK_CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // stack
  localparam int STACK_ROWS = 8;
  localparam logic [31:0] ID_VALUE = 32'h5652_4601;

endpackage
