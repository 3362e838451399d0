// ============================================================================
// rlm_coalescer.sv
// Run joining, complement and packing into output words
// ============================================================================

module rlm_coalescer
  import rlm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [LANE_COUNT_W-1:0]      in_count,
  input  logic [LANES-1:0][CAND_W-1:0] in_data,
  output logic [FREE_W-1:0]            in_free,

  input  logic                         desc_push,
  input  logic                         desc_erode,
  input  logic [COLUMN_W-1:0]          desc_last_column,
  input  logic                         desc_frame_end,
  input  logic                         desc_dense,
  output logic                         desc_space,

  output logic [LANE_COUNT_W-1:0]      out_count,
  output logic [LANES-1:0][31:0]       out_word,
  input  logic                         out_space,
  output logic                         frame_done
);

  assign in_free    = '0;
  assign desc_space = 1'b0;
  assign out_count  = '0;
  assign out_word   = '0;
  assign frame_done = 1'b0;

endmodule
