// ============================================================================
// rlm_pkg.sv
// Shared sizes and field positions
// ============================================================================

package rlm_pkg;

  // Sizing
  localparam int LEAVES       = 11;
  localparam int BANKS        = 9;
  localparam int BANK_W       = 4;
  localparam int COLUMN_W     = 14;
  localparam int RUN_ADDR_W   = 9;
  localparam int RUN_COUNT_W  = 10;
  localparam int WEIGHT_W     = RUN_COUNT_W + $clog2(LEAVES);
  localparam int MAX_RUNS     = 512;
  localparam int OFFSET_W     = 3;
  localparam int MAX_HEIGHT   = 8;

  // Merge tree
  localparam int LANES        = 4;
  localparam int LANE_COUNT_W = 3;
  localparam int QUEUE_DEPTH  = 8;
  localparam int FREE_W       = 4;

  // Candidate: marker, first column, last column
  localparam int CAND_W       = 1 + 2 * COLUMN_W;
  localparam int CAND_MARKER  = CAND_W - 1;

  // Input run word
  localparam int RIN_ROW_END   = 31;
  localparam int RIN_EMPTY     = 30;
  localparam int RIN_FRAME_END = 29;

  // Output run word
  localparam int ROUT_ROW_END   = 31;
  localparam int ROUT_VALID     = 30;
  localparam int ROUT_FRAME_END = 29;
  localparam int ROUT_DENSE     = 28;

  // Run fields, shared by input, bank and output words
  localparam int RUN_FIRST_LSB = COLUMN_W;
  localparam int RUN_LAST_LSB  = 0;

  // Segment word of the element store
  localparam int SEG_OFFSET_LSB = 28;
  localparam int SEG_LEFT_LSB   = 14;
  localparam int SEG_RIGHT_LSB  = 0;

endpackage
