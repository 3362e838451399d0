// ============================================================================
// rlm_output_buffer.sv
// Output FIFO in four memory banks, two runs per beat
// ============================================================================

module rlm_output_buffer
  import rlm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [LANE_COUNT_W-1:0] in_count,
  input  logic [LANES-1:0][31:0]  in_word,
  output logic                    in_space,

  output logic                    rout_valid,
  input  logic                    rout_ready,
  output logic [63:0]             rout_data
);

  logic [3:0][31:0] bank_rdata;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    rlm_sram_512x32_2p u_sram (
      .clk          (clk),
      .write_enable (in_count > LANE_COUNT_W'(bank)),
      .write_addr   (9'd0),
      .wdata        (in_word[bank]),
      .read_enable  (rout_ready),
      .read_addr    (9'd0),
      .rdata        (bank_rdata[bank])
    );
  end

  assign in_space   = 1'b1;
  assign rout_valid = 1'b0;
  assign rout_data  = {bank_rdata[1], bank_rdata[0]};

endmodule
