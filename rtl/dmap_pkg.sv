package dmap_pkg;

  // Sizing
  localparam int SYMBOLS_PER_SLICE = 4;
  localparam int SLICES = 4;
  localparam int DIMS_PER_SLICE = 4 * SYMBOLS_PER_SLICE;
  localparam int SAMPLE_BITS = 8;
  localparam int LLR_BITS = 6;

  // Bus widths
  localparam int SLICE_SYM_BITS = SAMPLE_BITS * DIMS_PER_SLICE;
  localparam int SLICE_AMP_BITS = 2 * LLR_BITS * DIMS_PER_SLICE;
  localparam int SLICE_SIGN_BITS = LLR_BITS * DIMS_PER_SLICE;
  localparam int SYM_BITS = SLICES * SLICE_SYM_BITS;
  localparam int AMP_BITS = SLICES * SLICE_AMP_BITS;
  localparam int SIGN_BITS = SLICES * SLICE_SIGN_BITS;

  // Frames and window
  localparam int FRAME_BEATS = 64;
  localparam int WINDOW_SLOTS = 4;
  localparam int FEC_DELAY = 96;
  localparam int LATE_MARGIN = 22;

  // Scan
  localparam int SLICE_CHAINS = 8;
  localparam int TOP_CLK_CHAINS = 8;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CLK_CHAINS + 1;

endpackage
