// ============================================================================
// rlm_scan_tb.sv
// Shift through every scan chain of the layout netlist
// ============================================================================

`timescale 1ns / 1ps

module rlm_scan_tb;

  // Chain lengths and flop order traced from the netlist under test
  `include "rlm_scan_chains.svh"

  localparam real PERIOD_NS   = 40.0;
  localparam int  EXTRA       = 64;
  localparam int  CYCLES      = MAX_LENGTH + EXTRA;
  localparam int  REPORT_EACH = 8;

  logic         clk = 1'b0;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         pattern [CHAIN_COUNT][CYCLES + 1];
  int           cycle;
  int           port_errors [CHAIN_COUNT];
  int           flop_errors [CHAIN_COUNT];
  int           unknown_flops;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // --------------------------------------------------------------------------
  // Design in scan shift mode
  // --------------------------------------------------------------------------

  // Both resets are held inactive. With test_mode high the core reset comes
  // straight from its pin, and the fabric clock stays low because the clock
  // mux passes clk.
  rlm_top dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .fclk         (1'b0),
    .frst_n       (1'b1),
    .rin_valid    (1'b0),
    .rin_ready    (),
    .rin_data     (32'd0),
    .rout_valid   (),
    .rout_ready   (1'b0),
    .rout_data    (),
    .ahb_sel      (1'b0),
    .ahb_addr     (12'd0),
    .ahb_trans    (2'd0),
    .ahb_write    (1'b0),
    .ahb_size     (3'd0),
    .ahb_burst    (3'd0),
    .ahb_prot     (4'd0),
    .ahb_mastlock (1'b0),
    .ahb_wdata    (32'd0),
    .ahb_ready    (1'b1),
    .ahb_readyout (),
    .ahb_rdata    (),
    .ahb_resp     (),
    .pix_in       (160'd0),
    .pix_out      (),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // Each chain gets its own pseudo-random stream, so a bit that arrives a
  // cycle early or late, or on another chain, is seen within a few cycles.
  function automatic void make_pattern();
    logic [31:0] state;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state = 32'h9e37_79b9 * (chain + 1);
      for (int index = 0; index <= CYCLES; index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][index] = state[0];
      end
    end
  endfunction

  // A flop at position p (from scan_in) holds the bit applied p cycles
  // earlier, or p - 1 where falling-edge flops lead the chain
  function automatic int bit_index(int chain, int position);
    return cycle - position + CHAIN_LEAD[chain];
  endfunction

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  function automatic void check_flop(int chain, int position, int parity, logic value);
    int   index;
    logic expected;
    index = bit_index(chain, position);
    if (index < 0) begin
      return;
    end
    expected = pattern[chain][index] ^ parity[0];
    if (value !== expected) begin
      if (value === 1'bx || value === 1'bz) begin
        unknown_flops++;
      end
      if (flop_errors[chain] < REPORT_EACH) begin
        $display("FAIL chain %0d flop %0d holds %b after %0d cycles, expected %b", chain, position,
                 value, cycle, expected);
      end
      flop_errors[chain]++;
    end
  endfunction

  // Before the first bit arrives the output shows the unknown start state,
  // so a chain shorter than traced is seen as a known bit too early.
  function automatic void check_port(int chain);
    int   index;
    logic expected;
    index = bit_index(chain, CHAIN_LENGTH[chain]);
    expected = index < 0 ? 1'bx : pattern[chain][index];
    if (scan_out[chain] !== expected) begin
      if (port_errors[chain] < REPORT_EACH) begin
        $display("FAIL scan_out[%0d] is %b after %0d cycles, expected %b", chain, scan_out[chain],
                 cycle, expected);
      end
      port_errors[chain]++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Inputs change 5 ns after the rising edge and outputs are sampled 5 ns
  // before the next one, after the falling edge has moved any falling-edge
  // flops.
  initial begin
    int failed;

    make_pattern();
    cycle = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end

    for (cycle = 1; cycle <= CYCLES; cycle++) begin
      @(posedge clk);
      #5;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS - 10.0);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        check_port(chain);
      end
      if (cycle == MAX_LENGTH) begin
        check_flops();
      end
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %2d  %5d flops  out after %5d cycles  port errors %5d  flop errors %5d",
               chain, CHAIN_LENGTH[chain], CHAIN_LENGTH[chain] - CHAIN_LEAD[chain],
               port_errors[chain], flop_errors[chain]);
      if (port_errors[chain] > 0 || flop_errors[chain] > 0) begin
        failed++;
      end
    end
    if (unknown_flops > 0) begin
      $display("%0d flops were still unknown after %0d cycles", unknown_flops, MAX_LENGTH);
    end
    if (failed > 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAIN_COUNT, CYCLES);
    end
    $finish;
  end

endmodule
