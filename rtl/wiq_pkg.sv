// Whirligig-IQ parameters

package wiq_pkg;

  // sizes
  localparam int BANKS = 8;
  localparam int ENTRIES = 40;
  localparam int GROUPS = 16;
  localparam int TAG_BITS = 10;
  localparam int WAKE_BUSES = 12;
  localparam int PIDX_BITS = 9;
  localparam int CLASS_BITS = 3;

  // derived widths
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int AGE_BITS = GROUPS * (GROUPS - 1) / 2;
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS = 11;

  // row-hold length of the vector row, in cycles
  localparam int ROW_HOLD_CYCLES = 8;

endpackage
