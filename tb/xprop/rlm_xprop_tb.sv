// ============================================================================
// rlm_xprop_tb.sv
// Control outputs known after reset from an unknown start
// ============================================================================

`timescale 1ns / 1ps

module rlm_xprop_tb;

  localparam real CORE_PERIOD_NS   = 10.0;
  localparam real FABRIC_PERIOD_NS = 20.0;
  localparam real FABRIC_PHASE_NS  = 3.0;

  // Minimum reset lengths of the interface specification (sections 4.2, 4.3)
  localparam real CORE_RESET_NS    = 3.0 * FABRIC_PERIOD_NS;
  localparam real FABRIC_RESET_NS  = 2.0 * FABRIC_PERIOD_NS;

  localparam logic [31:0] ID_VALUE = 32'h524c_4d10;
  localparam logic [11:0] ID       = 12'h000;
  localparam logic [11:0] CTRL     = 12'h004;
  localparam logic [11:0] STATUS   = 12'h008;
  localparam int          REPORT   = 10;
  localparam int          TIMEOUT  = 100;

  logic          clk = 1'b0;
  logic          fclk = 1'b0;
  logic          rst_n = 1'b1;
  logic          frst_n = 1'b1;

  logic          rin_ready;
  logic          rout_valid;
  logic [63:0]   rout_data;

  logic          ahb_sel = 1'b0;
  logic [11:0]   ahb_addr = '0;
  logic [1:0]    ahb_trans = '0;
  logic          ahb_write = 1'b0;
  logic [31:0]   ahb_wdata = '0;
  logic          ahb_ready;
  logic          ahb_readyout;
  logic [31:0]   ahb_rdata;
  logic          ahb_resp;

  logic          core_checked = 1'b0;
  logic          core_released = 1'b0;
  logic          fabric_checked = 1'b0;
  int            errors;
  int            core_samples;
  int            fabric_samples;

  always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(FABRIC_PHASE_NS);
    forever #(FABRIC_PERIOD_NS / 2.0) fclk = ~fclk;
  end

  // The block is the only slave on its bus
  assign ahb_ready = ahb_readyout;

  // --------------------------------------------------------------------------
  // Design in functional mode
  // --------------------------------------------------------------------------

  rlm_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .fclk         (fclk),
    .frst_n       (frst_n),
    .rin_valid    (1'b0),
    .rin_ready    (rin_ready),
    .rin_data     (32'd0),
    .rout_valid   (rout_valid),
    .rout_ready   (1'b1),
    .rout_data    (rout_data),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (3'd2),
    .ahb_burst    (3'd0),
    .ahb_prot     (4'd0),
    .ahb_mastlock (1'b0),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .pix_in       (160'd0),
    .pix_out      (),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     ()
  );

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  function automatic void report(string text);
    if (errors < REPORT) begin
      $display("FAIL at %0.1f ns: %s", $realtime, text);
    end
    errors++;
  endfunction

  // Outputs are sampled in the middle of their clock's cycle, from the first
  // one after the resets are asserted. The core reset clears rin_ready and
  // rout_valid from its assertion. rout_data only matters while rout_valid
  // is high.
  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(rin_ready)) begin
        report($sformatf("rin_ready is %b", rin_ready));
      end
      if ($isunknown(rout_valid)) begin
        report($sformatf("rout_valid is %b", rout_valid));
      end
      if (!core_released && (rin_ready !== 1'b0 || rout_valid !== 1'b0)) begin
        report($sformatf("rin_ready %b and rout_valid %b during the core reset", rin_ready, rout_valid));
      end
      if (rout_valid === 1'b1 && $isunknown(rout_data)) begin
        report($sformatf("rout_data is %h while rout_valid is high", rout_data));
      end
    end
  end

  always @(negedge fclk) begin
    if (fabric_checked) begin
      fabric_samples++;
      if ($isunknown(ahb_readyout)) begin
        report($sformatf("ahb_readyout is %b", ahb_readyout));
      end
      if ($isunknown(ahb_resp)) begin
        report($sformatf("ahb_resp is %b", ahb_resp));
      end
    end
  end

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------

  task automatic wait_ready();
    int cycles;
    cycles = 0;
    do begin
      @(posedge fclk);
      cycles++;
    end while (ahb_readyout !== 1'b1 && cycles < TIMEOUT);
    if (ahb_readyout !== 1'b1) begin
      report($sformatf("ahb_readyout not high within %0d fclk cycles", TIMEOUT));
    end
  endtask

  // Data are taken at the edge that ends the data phase, before the design's
  // flops move.
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    @(posedge fclk);
    #1;
    ahb_sel   = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr  = address;
    ahb_write = write;
    wait_ready();
    #1;
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = wdata;
    wait_ready();
    rdata = ahb_rdata;
    error = ahb_resp;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    ahb_transfer(1'b0, address, 32'd0, rdata, error);
    if (error !== 1'b0 || $isunknown(rdata)) begin
      report($sformatf("read of %h ends with resp %b and data %h", address, error, rdata));
    end
  endtask

  task automatic ahb_write_word(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    ahb_transfer(1'b1, address, wdata, rdata, error);
    if (error !== 1'b0) begin
      report($sformatf("write of %h ends with resp %b", address, error));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] data;
    int          cycles;

    // Every flop is unknown until the resets arrive
    repeat (4) @(posedge fclk);

    // Both resets start together, 1 ns after an fclk edge as if driven from
    // a flop on it, and each lasts its minimum length.
    #1;
    rst_n  = 1'b0;
    frst_n = 1'b0;
    fork
      begin
        #(FABRIC_RESET_NS);
        frst_n = 1'b1;
        $display("frst_n released at %0.1f ns", $realtime);
      end
      begin
        #(CORE_RESET_NS);
        rst_n = 1'b1;
        core_released = 1'b1;
        $display("rst_n released at %0.1f ns", $realtime);
      end
      begin
        @(negedge clk);
        core_checked = 1'b1;
      end
      begin
        @(negedge fclk);
        fabric_checked = 1'b1;
      end
    join

    // The core release crosses to fclk within three fclk cycles
    repeat (8) @(posedge fclk);

    ahb_read(ID, data);
    if (data !== ID_VALUE) begin
      report($sformatf("ID reads %h, expected %h", data, ID_VALUE));
    end
    $display("ID reads %h at %0.1f ns", data, $realtime);

    ahb_write_word(CTRL, 32'd1);
    cycles = 0;
    while (rin_ready !== 1'b1 && cycles < TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    if (rin_ready !== 1'b1) begin
      report($sformatf("rin_ready not high within %0d cycles of CTRL.ENABLE", TIMEOUT));
    end
    $display("rin_ready high %0d clk cycles after the CTRL write ended", cycles);

    ahb_read(STATUS, data);
    if (data[0] !== 1'b1) begin
      report($sformatf("STATUS reads %h, ACCEPTING is not set", data));
    end

    repeat (20) @(posedge fclk);

    $display("%0d core and %0d fabric samples", core_samples, fabric_samples);
    if (errors > 0) begin
      $error("XPROP FAIL: %0d unknown or wrong values", errors);
    end else begin
      $display("XPROP PASS: rin_ready, rout_valid, ahb_readyout and ahb_resp known after reset");
    end
    $finish;
  end

endmodule
