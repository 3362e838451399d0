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

  // Bank words hold a run in their low bits, the rest are zero
  localparam int RUN_W = 2 * COLUMN_W;

  // A read granted in cycle t waits one cycle in the bank request register,
  // is captured by the macro at the end of t+1 and by the read register at the
  // end of t+2, and reaches the crossbar register at the end of t+3. The leaf
  // therefore sees leaf_rd_valid in cycle t+4, always.

  // --------------------------------------------------------------------------
  // Arbitration and bank request register
  // --------------------------------------------------------------------------

  logic [BANKS-1:0][LEAVES-1:0] bank_request;
  logic [BANKS-1:0][LEAVES-1:0] bank_grant;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        bank_request[bank][leaf] = leaf_req[leaf] && (leaf_bank[leaf] == BANK_W'(bank));
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    logic [LEAVES-1:0]     priority_mask;
    logic [LEAVES-1:0]     masked;
    logic [LEAVES-1:0]     contenders;
    logic [RUN_ADDR_W-1:0] address;
    logic                  request_valid;
    logic [RUN_ADDR_W-1:0] request_address;

    // Round robin: leaves above the last winner come first
    assign masked           = bank_request[bank] & priority_mask;
    assign contenders       = (|masked) ? masked : bank_request[bank];
    assign bank_grant[bank] = contenders & (~contenders + 1'b1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        priority_mask <= '1;
      end else if (|bank_request[bank]) begin
        priority_mask <= ~(bank_grant[bank] | (bank_grant[bank] - 1'b1));
      end
    end

    // Address select
    always_comb begin
      address = '0;
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        address = address | ({RUN_ADDR_W{bank_grant[bank][leaf]}} & leaf_addr[leaf]);
      end
    end

    // Placed beside the bank, so the long wire gets a whole cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_valid <= 1'b0;
      end else begin
        request_valid <= |bank_request[bank];
      end
    end

    always_ff @(posedge clk) begin
      request_address <= address;
    end

    assign bank_rd_en[bank]   = request_valid;
    assign bank_rd_addr[bank] = request_address;

  end

  always_comb begin
    leaf_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      leaf_grant = leaf_grant | bank_grant[bank];
    end
  end

  // --------------------------------------------------------------------------
  // Return path and crossbar register
  // --------------------------------------------------------------------------

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf

    logic              request_stage;
    logic [BANK_W-1:0] request_bank;
    logic              macro_stage;
    logic [BANK_W-1:0] macro_bank;
    logic [BANKS-1:0]  return_select;
    logic [RUN_W-1:0]  selected;
    logic              read_valid;
    logic [RUN_W-1:0]  read_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_stage <= 1'b0;
        macro_stage   <= 1'b0;
        return_select <= '0;
        read_valid    <= 1'b0;
      end else begin
        request_stage <= leaf_grant[leaf];
        macro_stage   <= request_stage;
        for (int bank = 0; bank < BANKS; bank++) begin
          return_select[bank] <= macro_stage && (macro_bank == BANK_W'(bank));
        end
        read_valid <= |return_select;
      end
    end

    always_ff @(posedge clk) begin
      request_bank <= leaf_bank[leaf];
      macro_bank   <= request_bank;
    end

    // Bank select
    always_comb begin
      selected = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        selected = selected | ({RUN_W{return_select[bank]}} & bank_rd_data[bank][RUN_W-1:0]);
      end
    end

    // Loaded every cycle: the select gives zero between reads, and an enable
    // would cost a multiplexer per bit without saving a clock edge.
    always_ff @(posedge clk) begin
      read_data <= selected;
    end

    assign leaf_rd_valid[leaf] = read_valid;
    assign leaf_rd_data[leaf]  = {{(32 - RUN_W){1'b0}}, read_data};

  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Written as plain expressions, which every reader of the RTL accepts
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (!rst_n) (bank_grant[bank] & (bank_grant[bank] - 1'b1)) == '0);
  end

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf_check
    assert property (@(posedge clk) disable iff (!rst_n) !leaf_req[leaf] || (leaf_bank[leaf] < BANK_W'(BANKS)));
  end

  assert property (@(posedge clk) disable iff (!rst_n) (leaf_grant & ~leaf_req) == '0);

endmodule
