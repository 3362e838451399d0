// ============================================================================
// rlm_control.sv
// Register file, element loader and row sequencer
// ============================================================================

module rlm_control
  import rlm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              reg_req,
  input  logic                              reg_write,
  input  logic [11:2]                       reg_addr,
  input  logic [31:0]                       reg_wdata,
  output logic                              reg_done,
  output logic                              reg_error,
  output logic [31:0]                       reg_rdata,

  output logic                              writer_enable,
  output logic                              writer_discard,
  input  logic                              writer_discard_done,
  output logic [COLUMN_W-1:0]               cfg_last_column,
  output logic                              frame_start_ok,
  input  logic                              frame_start,
  output logic                              bank_free,
  output logic [BANK_W-1:0]                 bank_id,
  input  logic                              row_written,
  input  logic [RUN_COUNT_W-1:0]            row_count,
  input  logic                              row_dense,
  input  logic                              row_frame_end,
  input  logic                              err_run,
  input  logic                              err_dense,

  output logic [LEAVES-1:0]                 load_valid,
  output logic                              load_enable,
  output logic [OFFSET_W-1:0]               load_offset,
  output logic [COLUMN_W-1:0]               load_left,
  output logic [COLUMN_W-1:0]               load_right,
  output logic                              load_erode,
  output logic [COLUMN_W-1:0]               load_last_column,

  output logic                              row_start,
  output logic                              row_new_frame,
  output logic [BANK_W-1:0]                 row_base_bank,
  output logic [MAX_HEIGHT-1:0]             row_present,
  output logic [BANKS-1:0][RUN_COUNT_W-1:0] bank_count,
  input  logic [LEAVES-1:0]                 leaf_ready,

  output logic                              desc_push,
  output logic                              desc_erode,
  output logic [COLUMN_W-1:0]               desc_last_column,
  output logic                              desc_frame_end,
  output logic                              desc_dense,
  input  logic                              desc_space,
  input  logic                              frame_done
);

  logic [31:0] store_rdata;

  rlm_sram_256x32_1p u_element_store (
    .clk    (clk),
    .enable (reg_req),
    .write  (reg_write),
    .addr   (reg_addr[9:2]),
    .wdata  (reg_wdata),
    .rdata  (store_rdata)
  );

  assign reg_done         = reg_req;
  assign reg_error        = 1'b0;
  assign reg_rdata        = store_rdata;
  assign writer_enable    = 1'b0;
  assign writer_discard   = 1'b0;
  assign cfg_last_column  = '1;
  assign frame_start_ok   = 1'b0;
  assign bank_free        = 1'b0;
  assign bank_id          = '0;
  assign load_valid       = '0;
  assign load_enable      = 1'b0;
  assign load_offset      = '0;
  assign load_left        = '0;
  assign load_right       = '0;
  assign load_erode       = 1'b0;
  assign load_last_column = '0;
  assign row_start        = 1'b0;
  assign row_new_frame    = 1'b0;
  assign row_base_bank    = '0;
  assign row_present      = '0;
  assign bank_count       = '0;
  assign desc_push        = 1'b0;
  assign desc_erode       = 1'b0;
  assign desc_last_column = '0;
  assign desc_frame_end   = 1'b0;
  assign desc_dense       = 1'b0;
endmodule
