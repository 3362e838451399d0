// ============================================================================
// rlm_coalescer_tb.sv
// Unit testbench of the coalescer
// ============================================================================

`timescale 1ns / 1ps

module rlm_coalescer_tb;
  import rlm_pkg::*;

  localparam int PERIOD     = 10;
  localparam int MAX_COLUMN = (1 << COLUMN_W) - 1;
  localparam int TIMEOUT    = 200000;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                         clk = 1'b0;
  logic                         rst_n = 1'b1;
  logic                         scan_en = 1'b0;
  logic [LANE_COUNT_W-1:0]      in_count = '0;
  logic [LANES-1:0][CAND_W-1:0] in_data = '0;
  logic [FREE_W-1:0]            in_free;
  logic                         desc_push = 1'b0;
  logic                         desc_erode = 1'b0;
  logic [COLUMN_W-1:0]          desc_last_column = '0;
  logic                         desc_frame_end = 1'b0;
  logic                         desc_dense = 1'b0;
  logic                         desc_space;
  logic [LANE_COUNT_W-1:0]      out_count;
  logic [LANES-1:0][31:0]       out_word;
  logic                         out_space = 1'b0;
  logic                         frame_done;

  always #(PERIOD / 2) clk = ~clk;

  rlm_coalescer u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_count         (in_count),
    .in_data          (in_data),
    .in_free          (in_free),
    .desc_push        (desc_push),
    .desc_erode       (desc_erode),
    .desc_last_column (desc_last_column),
    .desc_frame_end   (desc_frame_end),
    .desc_dense       (desc_dense),
    .desc_space       (desc_space),
    .out_count        (out_count),
    .out_word         (out_word),
    .out_space        (out_space),
    .frame_done       (frame_done)
  );

  // ==========================================================================
  // Rows and expected words
  // ==========================================================================

  class Row;
    bit          erode;
    int unsigned last_column;
    bit          frame_end;
    bit          dense;
    int unsigned first [$];
    int unsigned last  [$];
  endclass

  typedef struct packed {
    logic                erode;
    logic [COLUMN_W-1:0] last_column;
    logic                frame_end;
    logic                dense;
  } descriptor_t;

  logic [CAND_W-1:0] stream      [$];
  descriptor_t       descriptors [$];
  logic [31:0]       expected    [$];

  int unsigned errors;
  int unsigned cycle;
  int unsigned rows_sent;
  int unsigned candidates_sent;
  int unsigned words_seen;
  int unsigned frames_seen;

  bit covered [MAX_COLUMN + 1];

  function automatic logic [31:0] run_word(int unsigned first, int unsigned last);
    logic [31:0] word;
    word                                  = '0;
    word[ROUT_VALID]                      = 1'b1;
    word[RUN_FIRST_LSB +: COLUMN_W]       = COLUMN_W'(first);
    word[RUN_LAST_LSB +: COLUMN_W]        = COLUMN_W'(last);
    return word;
  endfunction

  // Expected words from a bitmap of the row, independent of the run joining
  function automatic void expect_row(Row row);
    int unsigned words_before;
    int          run_start;
    words_before = expected.size();
    for (int c = 0; c <= int'(row.last_column); c++) begin
      covered[c] = 1'b0;
    end
    foreach (row.first[i]) begin
      for (int c = int'(row.first[i]); c <= int'(row.last[i]); c++) begin
        covered[c] = 1'b1;
      end
    end
    run_start = -1;
    for (int c = 0; c <= int'(row.last_column) + 1; c++) begin
      bit on;
      on = c <= int'(row.last_column) && (covered[c] != row.erode);
      if (on && run_start < 0) begin
        run_start = c;
      end else if (!on && run_start >= 0) begin
        expected.push_back(run_word(run_start, c - 1));
        run_start = -1;
      end
    end
    if (expected.size() == words_before) begin
      expected.push_back(32'd0);
    end
    expected[$][ROUT_ROW_END]   = 1'b1;
    expected[$][ROUT_FRAME_END] = row.frame_end;
    expected[$][ROUT_DENSE]     = row.dense;
  endfunction

  function automatic void send_row(Row row);
    descriptor_t descriptor;
    descriptor.erode       = row.erode;
    descriptor.last_column = COLUMN_W'(row.last_column);
    descriptor.frame_end   = row.frame_end;
    descriptor.dense       = row.dense;
    descriptors.push_back(descriptor);
    foreach (row.first[i]) begin
      stream.push_back({1'b0, COLUMN_W'(row.first[i]), COLUMN_W'(row.last[i])});
    end
    stream.push_back({1'b1, COLUMN_W'(0), COLUMN_W'(0)});
    expect_row(row);
    rows_sent++;
    candidates_sent += row.first.size();
  endfunction

  // ==========================================================================
  // Row shapes
  // ==========================================================================

  function automatic int unsigned pick_last_column();
    case ($urandom_range(3))
      0:       return MAX_COLUMN;
      1:       return $urandom_range(63);
      default: return $urandom_range(MAX_COLUMN);
    endcase
  endfunction

  function automatic int unsigned clip(int value, int unsigned last_column);
    if (value < 0) begin
      return 0;
    end
    if (value > int'(last_column)) begin
      return last_column;
    end
    return value;
  endfunction

  function automatic void add(Row row, int first, int last);
    row.first.push_back(clip(first, row.last_column));
    row.last.push_back(clip(last, row.last_column));
  endfunction

  // Candidates leave the tree sorted by first column
  function automatic void sort_row(Row row);
    int unsigned pairs [$];
    foreach (row.first[i]) begin
      pairs.push_back((row.first[i] << 16) | row.last[i]);
    end
    pairs.sort();
    foreach (pairs[i]) begin
      row.first[i] = pairs[i] >> 16;
      row.last[i]  = pairs[i] & 16'hffff;
    end
  endfunction

  function automatic Row make_row(int shape, bit erode, bit frame_end);
    Row          row;
    int unsigned count;
    int          column;
    row             = new();
    row.erode       = erode;
    row.last_column = pick_last_column();
    row.frame_end   = frame_end;
    row.dense       = ($urandom_range(7) == 0);
    case (shape)
      // Scattered candidates of mixed length
      0: begin
        count = $urandom_range(24, 1);
        repeat (count) begin
          column = $urandom_range(row.last_column);
          add(row, column, column + ($urandom_range(1) ? $urandom_range(8) : $urandom_range(400)));
        end
      end
      // Empty row
      1: begin
      end
      // Every candidate overlaps the first
      2: begin
        column = $urandom_range(row.last_column);
        count  = $urandom_range(12, 1);
        repeat (count) begin
          add(row, column + $urandom_range(3), column + 20 + $urandom_range(30));
        end
      end
      // Abutting candidates and gaps of one column
      3: begin
        column = $urandom_range(5);
        count  = $urandom_range(16, 1);
        repeat (count) begin
          int length;
          length = $urandom_range(4);
          add(row, column, column + length);
          column = column + length + 1 + ($urandom_range(2) == 0 ? 1 : 0);
        end
      end
      // Runs at both ends of the line, or the whole line
      4: begin
        if ($urandom_range(1)) begin
          add(row, 0, row.last_column);
        end else begin
          add(row, 0, $urandom_range(3));
          add(row, int'(row.last_column) - int'($urandom_range(3)), row.last_column);
        end
      end
      // Equal first columns
      5: begin
        column = $urandom_range(row.last_column);
        count  = $urandom_range(8, 2);
        repeat (count) begin
          add(row, column, column + $urandom_range(10));
        end
        if ($urandom_range(1)) begin
          add(row, column + 40, column + 45);
        end
      end
      // Long row
      default: begin
        count = $urandom_range(200, 40);
        repeat (count) begin
          column = $urandom_range(row.last_column);
          add(row, column, column + $urandom_range(6));
        end
      end
    endcase
    sort_row(row);
    return row;
  endfunction

  // ==========================================================================
  // Drivers and monitor
  // ==========================================================================

  int unsigned space_percent  = 100;
  int unsigned root_percent   = 100;
  int unsigned desc_percent   = 100;
  bit          space_previous = 1'b0;
  int          first_write    = -1;
  int          candidate_cycles [$];
  int          last_write     = -1;

  function automatic void fail(string message);
    if (errors < 20) begin
      $display("ERROR: %s", message);
    end
    errors++;
  endfunction

  // Words on out_word during a cycle are written at the rising edge ending it
  task automatic check_outputs();
    bit frame_word;
    frame_word = 1'b0;
    if (out_count > LANE_COUNT_W'(LANES)) begin
      fail($sformatf("cycle %0d: out_count %0d", cycle, out_count));
    end
    if (out_count != '0 && !space_previous) begin
      fail($sformatf("cycle %0d: %0d words without space", cycle, out_count));
    end
    for (int lane = 0; lane < int'(out_count) && lane < LANES; lane++) begin
      if (expected.size() == 0) begin
        fail($sformatf("cycle %0d: unexpected word %h", cycle, out_word[lane]));
      end else begin
        if (out_word[lane] !== expected[0]) begin
          fail($sformatf("cycle %0d: lane %0d word %h, expected %h", cycle, lane, out_word[lane], expected[0]));
        end
        void'(expected.pop_front());
      end
      frame_word |= out_word[lane][ROUT_ROW_END] && out_word[lane][ROUT_FRAME_END];
      words_seen++;
    end
    if (frame_done != frame_word) begin
      fail($sformatf("cycle %0d: frame_done %b with frame-end word %b", cycle, frame_done, frame_word));
    end
    frames_seen += frame_done;
    if (out_count != '0) begin
      if (first_write < 0) begin
        first_write = cycle;
      end
      last_write = cycle;
    end
  endtask

  task automatic drive_inputs();
    int unsigned count;
    desc_push = 1'b0;
    if (descriptors.size() != 0 && desc_space && $urandom_range(99) < desc_percent) begin
      desc_push        = 1'b1;
      desc_erode       = descriptors[0].erode;
      desc_last_column = descriptors[0].last_column;
      desc_frame_end   = descriptors[0].frame_end;
      desc_dense       = descriptors[0].dense;
      void'(descriptors.pop_front());
    end
    count = in_free;
    if (count > LANES) begin
      count = LANES;
    end
    if (count > stream.size()) begin
      count = stream.size();
    end
    if ($urandom_range(99) >= root_percent) begin
      count = $urandom_range(count);
    end
    in_count = LANE_COUNT_W'(count);
    in_data  = '0;
    for (int lane = 0; lane < int'(count); lane++) begin
      in_data[lane] = stream.pop_front();
      if (!in_data[lane][CAND_MARKER]) begin
        candidate_cycles.push_back(cycle);
      end
    end
    out_space      = $urandom_range(99) < space_percent;
    space_previous = out_space;
  endtask

  // Cycle n ends at edge n, where the words driven in it are taken
  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      check_outputs();
      drive_inputs();
    end
  end

  task automatic drain(string phase);
    int unsigned waited;
    waited = 0;
    while ((stream.size() != 0 || expected.size() != 0 || descriptors.size() != 0) && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= TIMEOUT) begin
      fail($sformatf("%s: timeout with %0d candidates and %0d words left", phase, stream.size(), expected.size()));
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic reset_dut();
    #(PERIOD / 4);
    rst_n = 1'b0;
    #1;
    if (out_count != '0 || in_free != '0 || frame_done) begin
      fail("reset: outputs not cleared");
    end
    stream.delete();
    descriptors.delete();
    expected.delete();
    in_count  = '0;
    desc_push = 1'b0;
    out_space = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    space_previous = 1'b0;
    rst_n          = 1'b1;
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    Row row;

    // Assert the reset with an edge, as the asynchronous clear needs one
    errors = 0;
    #1;
    rst_n = 1'b0;
    cycle  = 0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Latency: first run closed by the second candidate
    root_percent  = 0;
    space_percent = 100;
    row = new();
    row.erode       = 1'b0;
    row.last_column = MAX_COLUMN;
    add(row, 10, 20);
    add(row, 30, 40);
    descriptors.push_back({1'b0, COLUMN_W'(MAX_COLUMN), 1'b0, 1'b0});
    expect_row(row);
    repeat (4) @(posedge clk);
    root_percent = 100;
    stream.push_back({1'b0, COLUMN_W'(10), COLUMN_W'(20)});
    @(posedge clk);
    stream.push_back({1'b0, COLUMN_W'(30), COLUMN_W'(40)});
    @(posedge clk);
    stream.push_back({1'b1, COLUMN_W'(0), COLUMN_W'(0)});
    drain("latency");
    $display("latency: first candidate to output buffer write %0d cycles", first_write - candidate_cycles[0]);
    $display("latency: closing candidate to output buffer write %0d cycles", first_write - candidate_cycles[1]);
    if (first_write - candidate_cycles[1] != 2) begin
      fail($sformatf("latency from the closing candidate is %0d cycles, expected 2", first_write - candidate_cycles[1]));
    end

    // Throughput: long dilation rows at full rate
    begin
      int unsigned start_candidates;
      int          start_cycle;
      start_candidates = candidates_sent;
      start_cycle      = candidate_cycles.size();
      for (int i = 0; i < 40; i++) begin
        send_row(make_row(6, 1'b0, i == 39));
      end
      drain("throughput");
      start_cycle = candidate_cycles[start_cycle];
      $display("throughput: %0d candidates in %0d cycles, %0d per 1000 cycles",
               candidates_sent - start_candidates, last_write - start_cycle,
               1000 * (candidates_sent - start_candidates) / (last_write - start_cycle));
    end

    // Random rows with random flow control
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 1500; i++) begin
        send_row(make_row($urandom_range(6), $urandom_range(1), $urandom_range(9) == 0));
      end
      space_percent = 60 + $urandom_range(40);
      root_percent  = 50;
      desc_percent  = 30 + $urandom_range(70);
      if (round == 0) begin
        drain("random");
      end else begin
        repeat (500) @(posedge clk);
        reset_dut();
        for (int i = 0; i < 1500; i++) begin
          send_row(make_row($urandom_range(6), $urandom_range(1), $urandom_range(9) == 0));
        end
        drain("after reset");
      end
    end

    $display("rows %0d, candidates %0d, words %0d, frames %0d", rows_sent, candidates_sent, words_seen, frames_seen);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
