// ============================================================================
// rlm_sram_512x32_2p.sv
// Behavioral model of the two-port 512x32 memory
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

  logic [31:0] memory [512];
  logic        read_active;
  logic [8:0]  read_index;

  // Write and capture the read address at the rising edge
  always @(posedge clk) begin
    if (write_enable) begin
      memory[write_addr] <= wdata;
    end
    if (write_enable && read_enable && write_addr == read_addr) begin
      $error("%m: read and write of address %0d at one edge", read_addr);
    end
    read_active <= read_enable;
    read_index  <= read_addr;
  end

  // Read data is valid from the falling edge to the next rising edge only, so
  // a register that samples it at any other edge sees noise
  always @(posedge clk or negedge clk) begin
    if (clk) begin
      rdata <= $urandom();
    end else if (read_active) begin
      rdata <= memory[read_index];
    end
  end

endmodule
