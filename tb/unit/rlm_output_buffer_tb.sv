// ============================================================================
// rlm_output_buffer_tb.sv
// Unit testbench of the output buffer
// ============================================================================

`timescale 1ns / 1ps

module rlm_output_buffer_tb;
  import rlm_pkg::*;

  localparam int PERIOD     = 10;
  localparam int FIFO_WORDS = 2048;
  localparam int MARGIN     = 8;
  localparam int TIMEOUT    = 20000;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b1;
  logic [LANE_COUNT_W-1:0] in_count = '0;
  logic [LANES-1:0][31:0]  in_word = '0;
  logic                    in_space;
  logic                    rout_valid;
  logic                    rout_ready = 1'b0;
  logic [63:0]             rout_data;

  always #(PERIOD / 2) clk = ~clk;

  rlm_output_buffer u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_count   (in_count),
    .in_word    (in_word),
    .in_space   (in_space),
    .rout_valid (rout_valid),
    .rout_ready (rout_ready),
    .rout_data  (rout_data)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  logic [31:0] expected [$];

  int unsigned errors;
  int unsigned cycle;
  int unsigned word_number;
  int unsigned written;
  int unsigned delivered;
  int unsigned delivered_before;
  int unsigned beats;
  int unsigned pads;
  int unsigned held_most;
  int          first_write = -1;
  int          first_valid = -1;
  int          cycles_after_reset;

  int unsigned write_percent = 0;
  int unsigned write_limit   = LANES;
  int unsigned ready_percent = 100;
  bit          space_previous = 1'b0;
  bit          held_previous  = 1'b0;
  logic [63:0] data_previous;

  function automatic void fail(string message);
    if (errors < 20) begin
      $display("ERROR: %s", message);
    end
    errors++;
  endfunction

  // Every word is non-zero, so a zero word in lane 1 is a pad
  function automatic logic [31:0] next_word();
    word_number++;
    return {1'($urandom_range(1)), 1'b1, 30'(word_number)};
  endfunction

  // A beat is taken at the rising edge ending a cycle with valid and ready
  task automatic check_read();
    rout_ready = $urandom_range(99) < ready_percent;
    if (held_previous && (!rout_valid || rout_data !== data_previous)) begin
      fail($sformatf("cycle %0d: beat changed before it was taken", cycle));
    end
    held_previous = rout_valid && !rout_ready;
    data_previous = rout_data;
    if (rout_valid && first_valid < 0) begin
      first_valid = cycle;
    end
    if (rout_valid && expected.size() == 0) begin
      fail($sformatf("cycle %0d: valid beat %h with the buffer empty", cycle, rout_data));
    end
    if (rout_valid && rout_ready) begin
      beats++;
      for (int lane = 0; lane < 2; lane++) begin
        logic [31:0] word;
        word = rout_data[32 * lane +: 32];
        if (lane == 1 && word == '0) begin
          pads++;
        end else if (expected.size() == 0) begin
          fail($sformatf("cycle %0d: lane %0d word %h not written", cycle, lane, word));
        end else begin
          if (word !== expected[0]) begin
            fail($sformatf("cycle %0d: lane %0d word %h, expected %h", cycle, lane, word, expected[0]));
          end
          void'(expected.pop_front());
          delivered++;
        end
      end
    end
  endtask

  // Words may be offered only in the cycle after one with space
  task automatic drive_write();
    int unsigned count;
    count = 0;
    if (space_previous && $urandom_range(99) < write_percent) begin
      count = $urandom_range(write_limit, 1);
    end
    in_count = LANE_COUNT_W'(count);
    in_word  = '0;
    for (int lane = 0; lane < int'(count); lane++) begin
      in_word[lane] = next_word();
      expected.push_back(in_word[lane]);
    end
    if (count != 0 && first_write < 0) begin
      first_write = cycle;
    end
    written += count;
    if (in_space === 1'bx) begin
      fail($sformatf("cycle %0d: in_space unknown", cycle));
    end
    if (!in_space && cycles_after_reset > 1 && written - count - delivered_before <= FIFO_WORDS - MARGIN) begin
      fail($sformatf("cycle %0d: no space with %0d words held", cycle, written - count - delivered_before));
    end
    if (written - delivered > held_most) begin
      held_most = written - delivered;
    end
    space_previous = in_space;
  endtask

  // Cycle n ends at edge n, where the values driven in it are taken
  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      cycles_after_reset++;
      delivered_before = delivered;
      check_read();
      drive_write();
    end
  end

  task automatic wait_empty(string phase);
    int unsigned waited;
    waited = 0;
    while (expected.size() != 0 && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= TIMEOUT) begin
      fail($sformatf("%s: timeout with %0d words left", phase, expected.size()));
    end
  endtask

  task automatic reset_dut();
    #(PERIOD / 4);
    rst_n = 1'b0;
    #1;
    if (rout_valid !== 1'b0 || in_space !== 1'b0) begin
      fail("reset: rout_valid or in_space not cleared");
    end
    expected.delete();
    in_count           = '0;
    written            = 0;
    delivered          = 0;
    space_previous     = 1'b0;
    held_previous      = 1'b0;
    cycles_after_reset = 0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Test word_number
  // ==========================================================================

  initial begin
    int unsigned start_beats;
    int unsigned start_delivered;

    // Assert the reset with an edge, as the asynchronous clear needs one
    errors = 0;
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Latency of one word into an empty buffer, sent with a pad
    repeat (5) @(posedge clk);
    write_percent = 100;
    write_limit   = 1;
    @(posedge clk);
    write_percent = 0;
    wait_empty("latency");
    repeat (8) @(posedge clk);
    $display("latency: output buffer write to rout_valid %0d cycles", first_valid - 1 - first_write);
    if (first_valid - 1 - first_write != 3 || pads != 1) begin
      fail($sformatf("latency %0d cycles with %0d pads", first_valid - 1 - first_write, pads));
    end

    // Fill with the output stalled
    ready_percent = 0;
    write_percent = 100;
    write_limit   = LANES;
    repeat (1500) @(posedge clk);
    $display("full: %0d words held", held_most);
    if (held_most <= FIFO_WORDS - MARGIN) begin
      fail($sformatf("full: only %0d words held", held_most));
    end

    // Drain at full rate while writes keep the buffer full
    ready_percent = 100;
    repeat (20) @(posedge clk);
    start_beats     = beats;
    start_delivered = delivered;
    repeat (1000) @(posedge clk);
    $display("throughput: %0d beats and %0d words in 1000 cycles", beats - start_beats, delivered - start_delivered);
    if (beats - start_beats != 1000 || delivered - start_delivered != 2000) begin
      fail("throughput below one beat of two words per cycle");
    end

    // Empty: nothing is sent once every word is out
    write_percent = 0;
    wait_empty("drain");
    repeat (10) @(posedge clk);
    if (rout_valid) begin
      fail("empty: rout_valid high");
    end

    // Random bursts against random backpressure
    for (int round = 0; round < 60; round++) begin
      write_percent = $urandom_range(100);
      write_limit   = $urandom_range(LANES, 1);
      ready_percent = $urandom_range(100);
      repeat ($urandom_range(2000, 100)) @(posedge clk);
      if (round == 40) begin
        reset_dut();
      end
    end
    write_percent = 0;
    ready_percent = 100;
    wait_empty("random");
    repeat (10) @(posedge clk);

    $display("words %0d, beats %0d, pads %0d, most held %0d", word_number, beats, pads, held_most);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
