// ============================================================================
// rlm_row_writer.sv
// Run input, order and range checks, row write
// ============================================================================

module rlm_row_writer
  import rlm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   rin_valid,
  output logic                   rin_ready,
  input  logic [31:0]            rin_data,

  input  logic                   enable,
  input  logic                   discard,
  output logic                   discard_done,
  input  logic [COLUMN_W-1:0]    cfg_last_column,
  input  logic                   frame_start_ok,
  output logic                   frame_start,
  input  logic                   bank_free,
  input  logic [BANK_W-1:0]      bank_id,
  output logic                   row_written,
  output logic [RUN_COUNT_W-1:0] row_count,
  output logic                   row_dense,
  output logic                   row_frame_end,
  output logic                   err_run,
  output logic                   err_dense,

  output logic                   wr_en,
  output logic [BANK_W-1:0]      wr_bank,
  output logic [RUN_ADDR_W-1:0]  wr_addr,
  output logic [31:0]            wr_data
);

  assign rin_ready     = 1'b0;
  assign discard_done  = 1'b0;
  assign frame_start   = 1'b0;
  assign row_written   = 1'b0;
  assign row_count     = '0;
  assign row_dense     = 1'b0;
  assign row_frame_end = 1'b0;
  assign err_run       = 1'b0;
  assign err_dense     = 1'b0;
  assign wr_en         = 1'b0;
  assign wr_bank       = '0;
  assign wr_addr       = '0;
  assign wr_data       = '0;

endmodule
