// ============================================================================
// rlm_merge_tree.sv
// Sorted interval-union tree over the leaf streams
// ============================================================================

module rlm_merge_tree
  import rlm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [LEAVES-1:0]             leaf_valid,
  input  logic [LEAVES-1:0][CAND_W-1:0] leaf_data,
  output logic [LEAVES-1:0][FREE_W-1:0] leaf_free,

  output logic [LANE_COUNT_W-1:0]       root_count,
  output logic [LANES-1:0][CAND_W-1:0]  root_data,
  input  logic [FREE_W-1:0]             root_free
);

  assign leaf_free  = '0;
  assign root_count = '0;
  assign root_data  = '0;

endmodule
