// ============================================================================
// rlm_sram_512x32_1p.sv
// Behavioral single-port 512x32 memory for unit tests
// ============================================================================

module rlm_sram_512x32_1p (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] memory [512];
  logic        read_pending;
  logic [8:0]  read_address;

  // Read data is garbage from the rising edge until the falling edge, so a
  // register that samples too early sees a wrong word.
  always @(posedge clk or negedge clk) begin
    if (clk) begin
      read_pending <= enable && !write;
      if (enable && write) begin
        memory[addr] <= wdata;
      end
      if (enable && !write) begin
        read_address <= addr;
        rdata        <= 32'hdead_beef ^ {23'd0, addr};
      end
    end else if (read_pending) begin
      rdata <= memory[read_address];
    end
  end

endmodule
