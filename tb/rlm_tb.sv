// ============================================================================
// rlm_tb.sv
// Self-checking top-level testbench of the RLM engine
// ============================================================================

`timescale 1ns / 1ps

module rlm_tb;

  import rlm_model::*;

  // ==========================================================================
  // Timing of the run
  // ==========================================================================

  localparam real FCLK_PERIOD_NS = 20.0;
  localparam real DRIVE_DELAY_NS = 1.0;

  // Minimum reset lengths of interface sections 4.2 and 4.3
  localparam real CORE_RESET_NS       = 60.0;
  localparam int  FABRIC_RESET_CYCLES = 2;

  string       test_name     = "";
  int unsigned seed          = 1;
  real         clk_period_ns = 10.0;
  real         fclk_phase_ns = 3.3;
  real         run_limit_us  = 2000.0;
  int          progress_limit = 20000;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  bit          clk          = 1'b0;
  bit          rst_n        = 1'b1;
  bit          fclk         = 1'b0;
  bit          frst_n       = 1'b1;

  bit          rin_valid    = 1'b0;
  logic        rin_ready;
  bit [31:0]   rin_data     = '0;

  logic        rout_valid;
  bit          rout_ready   = 1'b0;
  logic [63:0] rout_data;

  bit          ahb_sel      = 1'b0;
  bit [11:0]   ahb_addr     = '0;
  bit [1:0]    ahb_trans    = '0;
  bit          ahb_write    = 1'b0;
  bit [2:0]    ahb_size     = '0;
  bit [2:0]    ahb_burst    = '0;
  bit [3:0]    ahb_prot     = '0;
  bit          ahb_mastlock = 1'b0;
  bit [31:0]   ahb_wdata    = '0;
  logic        ahb_ready;
  logic        ahb_readyout;
  logic [31:0] ahb_rdata;
  logic        ahb_resp;

  bit [159:0]  pix_in       = '0;
  logic [159:0] pix_out;

  bit          test_mode    = 1'b0;
  bit          scan_en      = 1'b0;
  bit [15:0]   scan_in      = '0;
  logic [15:0] scan_out;

  rlm_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .fclk         (fclk),
    .frst_n       (frst_n),
    .rin_valid    (rin_valid),
    .rin_ready    (rin_ready),
    .rin_data     (rin_data),
    .rout_valid   (rout_valid),
    .rout_ready   (rout_ready),
    .rout_data    (rout_data),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_mastlock (ahb_mastlock),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .pix_in       (pix_in),
    .pix_out      (pix_out),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Random numbers, verdict and clocks
  // ==========================================================================

  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  // Inclusive range
  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  int errors = 0;

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in run %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("%10.1f ns  mismatch: %s", $realtime, message);
    if (errors >= 20) begin
      $display("%10.1f ns  stopping after %0d mismatches", $realtime, errors);
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    $display("%10.1f ns  %s", $realtime, message);
  endfunction

  longint cycle  = 0;
  longint fcycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  // Fabric clock with a phase of its own, away from the core clock edges
  initial begin
    #(fclk_phase_ns);
    forever begin
      fclk = 1'b1;
      #(FCLK_PERIOD_NS / 2.0);
      fclk = 1'b0;
      #(FCLK_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge fclk) begin
    fcycle <= fcycle + 1;
  end

  // ==========================================================================
  // Bench parts
  // ==========================================================================

  `include "rlm_tb_ahb.svh"
  `include "rlm_tb_stream.svh"
  `include "rlm_tb_frames.svh"
  `include "rlm_tb_model_check.svh"
  `include "rlm_tb_tests.svh"

  // ==========================================================================
  // Run selection
  // ==========================================================================

  // Each run has an initial block of its own, because the simulator inlines
  // every task into its caller and a single caller of every run takes
  // several minutes to compile
  bit run_started  = 1'b0;
  bit run_finished = 1'b0;

  `define RLM_TB_RUN(NAME) \
    initial begin : run_``NAME \
      wait (run_started); \
      if (test_name == `"NAME`") begin \
        test_``NAME(); \
        run_finished = 1'b1; \
      end \
    end

  `RLM_TB_RUN(workload)
  `RLM_TB_RUN(latency)
  `RLM_TB_RUN(random)
  `RLM_TB_RUN(equal_starts)
  `RLM_TB_RUN(splits)
  `RLM_TB_RUN(frames)
  `RLM_TB_RUN(rate3)
  `RLM_TB_RUN(clipped)
  `RLM_TB_RUN(dense_malformed)
  `RLM_TB_RUN(core_reset)
  `RLM_TB_RUN(fabric_reset)
  `RLM_TB_RUN(both_resets)
  `RLM_TB_RUN(registers)

  `undef RLM_TB_RUN

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit_us=%f", run_limit_us));
    random_state ^= 64'(seed) * 64'hD1B5_4A32_D192_ED03;
    void'(random32());
    fclk_phase_ns = 2.2 + 0.37 * real'(seed % 7);
    note($sformatf("run %s, seed %0d, %0d leaves", test_name, seed, rlm_pkg::LEAVES));

    fork
      begin
        #(run_limit_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us (%0d beats queued, %0d words expected, %0d transfers waiting, %0d frames started)",
                       test_name, run_limit_us, source_queue.size(), expected_words.size(), ahb_pending.size(), frames_started));
        finish_run();
      end
    join_none

    case (test_name)
      "workload", "latency", "random", "equal_starts", "splits", "frames", "rate3", "clipped",
      "dense_malformed", "core_reset", "fabric_reset", "both_resets", "registers": ;
      default: begin
        fail($sformatf("no run named '%s'", test_name));
        finish_run();
      end
    endcase

    check_model();
    power_on_reset();
    run_started = 1'b1;
    wait (run_finished);
    wait_drained();
    finish_run();
  end

endmodule
