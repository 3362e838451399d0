// ============================================================================
// rlm_row_banks.sv
// Nine row banks with a read register beside each macro
// ============================================================================

module rlm_row_banks
  import rlm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             wr_en,
  input  logic [BANK_W-1:0]                wr_bank,
  input  logic [RUN_ADDR_W-1:0]            wr_addr,
  input  logic [31:0]                      wr_data,

  input  logic [BANKS-1:0]                 rd_en,
  input  logic [BANKS-1:0][RUN_ADDR_W-1:0] rd_addr,
  output logic [BANKS-1:0][31:0]           rd_data
);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    logic                  write;
    logic                  enable;
    logic [RUN_ADDR_W-1:0] addr;
    logic [31:0]           macro_rdata;
    logic                  read_pending;
    logic [31:0]           read_register;

    // Port 0 owner: the writer holds only banks that no leaf reads
    assign write  = wr_en && (wr_bank == BANK_W'(bank));
    assign enable = write || rd_en[bank];
    assign addr   = write ? wr_addr : rd_addr[bank];

    rlm_sram_512x32_1p u_sram (
      .clk    (clk),
      .enable (enable),
      .write  (write),
      .addr   (addr),
      .wdata  (wr_data),
      .rdata  (macro_rdata)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pending <= 1'b0;
      end else begin
        read_pending <= rd_en[bank] && !write;
      end
    end

    // Read register: the sky130 macro drives data after the falling edge
    always_ff @(posedge clk) begin
      if (read_pending) begin
        read_register <= macro_rdata;
      end
    end

    assign rd_data[bank] = read_register;

  end

endmodule
