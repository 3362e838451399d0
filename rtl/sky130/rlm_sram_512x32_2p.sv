// ============================================================================
// rlm_sram_512x32_2p.sv
// Two-port 512x32 memory, sky130 macro
// ============================================================================

module rlm_sram_512x32_2p (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [31:0] wdata,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] rdata
);

  // Port 0 writes, port 1 reads
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_addr),
    .din0   (wdata),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_addr),
    .dout1  (rdata)
  );

endmodule
