// ============================================================================
// rlm_ahb_bridge.sv
// AHB-Lite slave and crossing to the core clock
// ============================================================================

module rlm_ahb_bridge (
  input  logic        fclk,
  input  logic        frst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [2:0]  ahb_burst,
  input  logic [3:0]  ahb_prot,
  input  logic        ahb_mastlock,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,

  output logic        reg_req,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata
);

  assign ahb_readyout = 1'b1;
  assign ahb_rdata    = '0;
  assign ahb_resp     = 1'b0;
  assign reg_req      = 1'b0;
  assign reg_write    = 1'b0;
  assign reg_addr     = '0;
  assign reg_wdata    = '0;

endmodule
