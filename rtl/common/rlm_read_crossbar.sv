// ============================================================================
// rlm_read_crossbar.sv
// Bank arbitration and bank-to-leaf read data select
// ============================================================================

module rlm_read_crossbar
  import rlm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [LEAVES-1:0]                 leaf_req,
  input  logic [LEAVES-1:0][BANK_W-1:0]     leaf_bank,
  input  logic [LEAVES-1:0][RUN_ADDR_W-1:0] leaf_addr,
  output logic [LEAVES-1:0]                 leaf_grant,

  output logic [BANKS-1:0]                  bank_rd_en,
  output logic [BANKS-1:0][RUN_ADDR_W-1:0]  bank_rd_addr,
  input  logic [BANKS-1:0][31:0]            bank_rd_data,

  output logic [LEAVES-1:0]                 leaf_rd_valid,
  output logic [LEAVES-1:0][31:0]           leaf_rd_data
);

  assign leaf_grant    = '0;
  assign bank_rd_en    = '0;
  assign bank_rd_addr  = '0;
  assign leaf_rd_valid = '0;
  assign leaf_rd_data  = '0;

endmodule
