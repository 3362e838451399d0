// ============================================================================
// sky130_sram_1kbyte_1rw1r_32x256_8.sv
// Behavioral model of the 256x32 SRAM macro
// ============================================================================

`timescale 1ns / 1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  inout  wire        vccd1,
  inout  wire        vssd1,
`endif
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output reg  [31:0] dout1
);

  localparam int  WORDS         = 256;
  localparam real READ_DELAY_NS = 1.0;

  reg [31:0] memory [WORDS];

  reg        select0;
  reg        write0;
  reg [3:0]  mask0;
  reg [7:0]  address0;
  reg [31:0] data0;
  reg        select1;
  reg [7:0]  address1;
  realtime   capture0;
  realtime   capture1;

  // Contents and read data are undefined until written and read
  initial begin
    for (int word = 0; word < WORDS; word++) begin
      memory[word] = $urandom;
    end
    dout0    = $urandom;
    dout1    = $urandom;
    select0  = 1'b0;
    write0   = 1'b0;
    select1  = 1'b0;
    capture0 = -1.0;
    capture1 = -1.0;
  end

  // --------------------------------------------------------------------------
  // Inputs captured at the rising edge
  // --------------------------------------------------------------------------

  always @(posedge clk0) begin
    select0  <= !csb0;
    write0   <= !web0;
    mask0    <= wmask0;
    address0 <= addr0;
    data0    <= din0;
    capture0 <= $realtime;
  end

  always @(posedge clk1) begin
    select1  <= !csb1;
    address1 <= addr1;
    capture1 <= $realtime;
  end

  // --------------------------------------------------------------------------
  // Array access after the falling edge
  // --------------------------------------------------------------------------

  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (mask0[lane]) begin
          memory[address0][lane*8 +: 8] <= data0[lane*8 +: 8];
        end
      end
    end
    if (select0 && !write0) begin
      dout0 <= #(READ_DELAY_NS) memory[address0];
    end
  end

  // A read that meets a write of the same word in the same cycle returns noise
  always @(negedge clk1) begin
    if (select1) begin
      if (select0 && write0 && address0 == address1 && capture0 == capture1) begin
        dout1 <= #(READ_DELAY_NS) $urandom;
      end else begin
        dout1 <= #(READ_DELAY_NS) memory[address1];
      end
    end
  end

endmodule
