// ============================================================================
// rlm_leaf.sv
// Leaf stream: fetch, complement, widen and clip one segment's row
// ============================================================================

module rlm_leaf
  import rlm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             load_valid,
  input  logic                             load_enable,
  input  logic [OFFSET_W-1:0]              load_offset,
  input  logic [COLUMN_W-1:0]              load_left,
  input  logic [COLUMN_W-1:0]              load_right,
  input  logic                             load_erode,
  input  logic [COLUMN_W-1:0]              load_last_column,

  input  logic                             row_start,
  input  logic                             row_new_frame,
  input  logic [BANK_W-1:0]                row_base_bank,
  input  logic [MAX_HEIGHT-1:0]            row_present,
  input  logic [BANKS-1:0][RUN_COUNT_W-1:0] bank_count,
  output logic                             leaf_ready,

  output logic                             rd_req,
  output logic [BANK_W-1:0]                rd_bank,
  output logic [RUN_ADDR_W-1:0]            rd_addr,
  input  logic                             rd_grant,
  input  logic                             rd_valid,
  input  logic [31:0]                      rd_data,

  output logic                             out_valid,
  output logic [CAND_W-1:0]                out_data,
  input  logic [FREE_W-1:0]                out_free
);

  assign leaf_ready = 1'b1;
  assign rd_req     = 1'b0;
  assign rd_bank    = '0;
  assign rd_addr    = '0;
  assign out_valid  = 1'b0;
  assign out_data   = '0;

endmodule
