// ============================================================================
// rlm_merge_tree_tb.sv
// Self-checking unit testbench of the merge tree
// ============================================================================

module rlm_merge_tree_tb;

  import rlm_pkg::*;

  localparam int                MAX_COLUMN = (1 << COLUMN_W) - 1;
  localparam logic [CAND_W-1:0] MARKER     = {1'b1, {(CAND_W-1){1'b0}}};

  // A row of about 400 candidates at four a cycle loses one cycle at its end,
  // which gives about 3,960 candidates per 1000 cycles
  localparam int RATE_FLOOR = 3900;

  // Leaf sets of the zero_used cases
  localparam int ZERO_TRIALS = 40;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic [LEAVES-1:0][RUN_COUNT_W-1:0] leaf_weight = '0;
  logic [LEAVES-1:0]             leaf_valid;
  logic [LEAVES-1:0][CAND_W-1:0] leaf_data;
  logic [LEAVES-1:0][FREE_W-1:0] leaf_free;
  logic [LANE_COUNT_W-1:0]       root_count;
  logic [LANES-1:0][CAND_W-1:0]  root_data;
  logic [FREE_W-1:0]             root_free;

  always #5 clk = !clk;

  rlm_merge_tree u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .leaf_weight (leaf_weight),
    .leaf_valid (leaf_valid),
    .leaf_data  (leaf_data),
    .leaf_free  (leaf_free),
    .root_count (root_count),
    .root_data  (root_data),
    .root_free  (root_free)
  );

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------

  // Queue arrays are sized to a power of two, because Verilator 5.046 loses
  // pushes into an array of queues of another size
  localparam int STREAMS = 1 << $clog2(LEAVES);

  logic [CAND_W-1:0] row_part    [STREAMS][$];
  logic [CAND_W-1:0] leaf_stream [STREAMS][$];
  int                row_size    [STREAMS][$];
  logic [CAND_W-1:0] expected    [$];

  int     stall_percent;
  bit     random_root_free;
  int     errors;
  int     case_errors;
  int     row_first;
  int     candidates_queued;
  int     dropped_candidate = -1;
  longint cycle;
  longint first_out_cycle;
  longint last_out_cycle;
  int     candidates_in;
  int     candidates_out;
  int     rows_out;
  int     rows_queued;

  function automatic logic [CAND_W-1:0] candidate(int first, int last);
    return {1'b0, COLUMN_W'(first), COLUMN_W'(last)};
  endfunction

  function automatic int first_of(logic [CAND_W-1:0] value);
    return int'(value[RUN_FIRST_LSB +: COLUMN_W]);
  endfunction

  function automatic string show(logic [CAND_W-1:0] value);
    if (value[CAND_MARKER]) begin
      return $sformatf("marker(%0h)", value);
    end
    return $sformatf("[%0d,%0d]", value[RUN_FIRST_LSB +: COLUMN_W], value[RUN_LAST_LSB +: COLUMN_W]);
  endfunction

  function automatic void add(int leaf, int first, int last);
    row_part[leaf].push_back(candidate(first, last));
  endfunction

  // Close a row: every leaf ends it with a marker. The expected row is kept
  // as the leaf parts in leaf order, unsorted, because the root may give
  // equal starts in any order and the check matches each row as a set.
  function automatic void end_row();
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      for (int index = 0; index < row_part[leaf].size(); index++) begin
        leaf_stream[leaf].push_back(row_part[leaf][index]);
        if (candidates_queued != dropped_candidate) begin
          expected.push_back(row_part[leaf][index]);
        end
        candidates_queued++;
        candidates_in++;
      end
      leaf_stream[leaf].push_back(MARKER);
      row_size[leaf].push_back(row_part[leaf].size());
      row_part[leaf].delete();
    end
    expected.push_back(MARKER);
    rows_queued++;
  endfunction

  function automatic bit streams_empty();
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (leaf_stream[leaf].size() != 0) begin
        return 1'b0;
      end
    end
    return expected.size() == 0;
  endfunction

  // --------------------------------------------------------------------------
  // Drive and check
  // --------------------------------------------------------------------------

  function automatic void report(string message);
    if (case_errors < 10) begin
      $display("ERROR: cycle %0d: %s", cycle, message);
    end
    case_errors++;
  endfunction

  // Match one root lane against the row at the head of the expected rows. A
  // candidate takes out its own copy from that row and must not start before
  // the previous one. The marker must find the row empty.
  function automatic void check_lane(int lane, logic [CAND_W-1:0] value);
    int place;
    place = 0;
    while (place < expected.size() && !expected[place][CAND_MARKER]
           && (value[CAND_MARKER] || expected[place] !== value)) begin
      place++;
    end

    // Row end
    if (value[CAND_MARKER]) begin
      if (value !== MARKER) begin
        report($sformatf("lane %0d gives %s, a marker with columns", lane, show(value)));
      end
      if (place == expected.size()) begin
        report($sformatf("lane %0d gives a marker with no row left", lane));
        return;
      end
      if (place != 0) begin
        report($sformatf("lane %0d ends row %0d with candidates missing (%0d, first %s)",
                         lane, rows_out, place, show(expected[0])));
      end
      repeat (place + 1) begin
        void'(expected.pop_front());
      end
      rows_out++;
      row_first = 0;
      return;
    end

    // Candidate
    candidates_out++;
    if (place == expected.size() || expected[place][CAND_MARKER]) begin
      report($sformatf("lane %0d gives %s, which row %0d does not hold", lane, show(value), rows_out));
    end else begin
      expected.delete(place);
    end
    if (first_of(value) < row_first) begin
      report($sformatf("lane %0d gives %s after a candidate from column %0d in row %0d",
                       lane, show(value), row_first, rows_out));
    end
    row_first = first_of(value);
  endfunction

  // Inputs change at the falling edge. The root lanes seen then are the ones
  // that the receiver appends at the next rising edge. A leaf's weight is the
  // size of the row that it is giving, as a leaf takes it at its row start.
  always @(negedge clk) begin
    cycle++;
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      leaf_weight[leaf] = (row_size[leaf].size() != 0) ? RUN_COUNT_W'(row_size[leaf][0]) : '0;
      if (rst_n && leaf_stream[leaf].size() != 0 && leaf_free[leaf] != '0
          && $urandom_range(99) >= stall_percent) begin
        leaf_valid[leaf] = 1'b1;
        leaf_data[leaf]  = leaf_stream[leaf][0];
      end else begin
        leaf_valid[leaf] = 1'b0;
        leaf_data[leaf]  = CAND_W'($urandom);
      end
    end
    root_free = random_root_free ? FREE_W'($urandom_range(QUEUE_DEPTH)) : FREE_W'(QUEUE_DEPTH);

    #1;
    if (rst_n) begin
      if (root_count > LANE_COUNT_W'(LANES) || FREE_W'(root_count) > root_free) begin
        report($sformatf("root writes %0d lanes with %0d free", root_count, root_free));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane < int'(root_count)) begin
          check_lane(lane, root_data[lane]);
          if (first_out_cycle < 0) begin
            first_out_cycle = cycle;
          end
          last_out_cycle = cycle;
        end
      end
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        if (leaf_valid[leaf]) begin
          if (leaf_stream[leaf][0][CAND_MARKER]) begin
            void'(row_size[leaf].pop_front());
          end
          void'(leaf_stream[leaf].pop_front());
        end
      end
    end
  end

  // Run the queued rows until the root has given them all
  task automatic run_case(string name, int stall, bit random_free, int min_per_kcycle);
    longint start;
    longint limit;
    int     per_kcycle;
    int     queued_candidates;
    stall_percent     = stall;
    random_root_free  = random_free;
    case_errors       = 0;
    candidates_out    = 0;
    rows_out          = 0;
    row_first         = 0;
    first_out_cycle   = -1;
    last_out_cycle    = -1;
    queued_candidates = candidates_in;
    start             = cycle;
    limit             = 200 + 20 * (longint'(candidates_in) + LEAVES * longint'(rows_queued));

    while (!streams_empty() && cycle - start < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (!streams_empty()) begin
      $display("ERROR: %s: %0d entries still expected after %0d cycles", name, expected.size(), cycle - start);
      case_errors++;
    end
    if (rows_out != rows_queued) begin
      $display("ERROR: %s: %0d markers out for %0d rows", name, rows_out, rows_queued);
      case_errors++;
    end

    per_kcycle = 0;
    if (last_out_cycle >= first_out_cycle && first_out_cycle >= 0) begin
      per_kcycle = int'((longint'(candidates_out) * 1000) / (last_out_cycle - first_out_cycle + 1));
    end
    if (per_kcycle < min_per_kcycle) begin
      $display("ERROR: %s: %0d candidates per 1000 cycles, below %0d", name, per_kcycle, min_per_kcycle);
      case_errors++;
    end

    while (name.len() < 14) begin
      name = {name, " "};
    end
    $display("%s %s  rows %5d  candidates %6d  cycles %6d  candidates per 1000 cycles %5d",
             name, case_errors == 0 ? "pass" : "FAIL", rows_queued, queued_candidates,
             last_out_cycle - first_out_cycle + 1, per_kcycle);
    errors        += case_errors;
    candidates_in  = 0;
    rows_queued    = 0;
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  // Random rows, first columns drawn from [0, span]
  task automatic queue_random_rows(int rows, int max_per_leaf, int span);
    int count;
    int first;
    int last;
    for (int row = 0; row < rows; row++) begin
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        count = $urandom_range(max_per_leaf);
        first = 0;
        for (int index = 0; index < count; index++) begin
          first = first + $urandom_range(span / (count + 1));
          last  = first + $urandom_range(span / 4);
          add(leaf, first, (last > MAX_COLUMN) ? MAX_COLUMN : last);
        end
      end
      end_row();
    end
  endtask

  // An 8x1 vertical element over runs [100,300] and [500,700]. With spread
  // set, last columns differ by leaf to show the order of equal starts.
  task automatic queue_equal_starts(int rows, int used_leaves, int spread);
    for (int row = 0; row < rows; row++) begin
      for (int leaf = 0; leaf < used_leaves && leaf < LEAVES; leaf++) begin
        add(leaf, 100, 300 + spread * leaf);
        add(leaf, 500, 700 + spread * leaf);
      end
      end_row();
    end
  endtask

  // Widening clipped at column 0 gives runs of one leaf with equal starts
  task automatic queue_clipped(int rows);
    for (int row = 0; row < rows; row++) begin
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        for (int index = 0; index <= int'($urandom_range(3)); index++) begin
          add(leaf, 0, 10 * index + leaf);
        end
        if ($urandom_range(1) == 1) begin
          add(leaf, 40 + leaf, 90);
        end
      end
      end_row();
    end
  endtask

  // A wide element near the start of a line clips the first runs of every leaf
  // at column 0, so each leaf opens every row with a long run of candidates
  // that start there
  task automatic queue_zero_starts(int rows, int per_leaf);
    int first;
    int last;
    int tail;
    for (int row = 0; row < rows; row++) begin
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        last = 0;
        for (int index = 0; index < per_leaf; index++) begin
          last = last + 1 + $urandom_range(30);
          add(leaf, 0, last);
        end
        first = last;
        tail  = $urandom_range(3);
        for (int index = 0; index < tail; index++) begin
          first = first + 1 + $urandom_range(30);
          add(leaf, first, first + $urandom_range(20));
        end
      end
      end_row();
    end
  endtask

  // Every candidate starts in column 0. Leaf k gives counts[k] candidates a
  // row, and a leaf with none gives markers alone, as a leaf without a
  // segment does.
  task automatic queue_zero_counts(int rows, int counts[LEAVES]);
    int last;
    for (int row = 0; row < rows; row++) begin
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        last = 0;
        for (int index = 0; index < counts[leaf]; index++) begin
          last = last + 1 + $urandom_range(30);
          add(leaf, 0, last);
        end
      end
      end_row();
    end
  endtask

  // Candidates per 1000 cycles at the stated rate less 2.5 %. A row takes
  // N / min(4, K) cycles for K leaves in use, and no fewer than the largest
  // count, since a leaf gives one candidate a cycle.
  function automatic int zero_counts_floor(int counts[LEAVES]);
    int  total = 0;
    int  used  = 0;
    int  most  = 0;
    real cycles;
    foreach (counts[leaf]) begin
      total += counts[leaf];
      used  += (counts[leaf] != 0) ? 1 : 0;
      most   = (counts[leaf] > most) ? counts[leaf] : most;
    end
    cycles = real'(total) / real'((used < LANES) ? used : LANES);
    if (real'(most) > cycles) begin
      cycles = real'(most);
    end
    return int'(975.0 * real'(total) / cycles);
  endfunction

  // Candidates in column order, every share-th one to the right half of the
  // tree and the rest to the left half, round robin over each half's leaves
  task automatic queue_split(int rows, int per_row, int share);
    int half;
    int left_next;
    int right_next;
    int first;
    half = (LEAVES + 1) / 2;
    for (int row = 0; row < rows; row++) begin
      left_next  = 0;
      right_next = 0;
      first      = 0;
      for (int index = 0; index < per_row; index++) begin
        first = first + $urandom_range(2);
        if (index % share == share - 1) begin
          add(half + right_next, first, first + 3);
          right_next = (right_next + 1) % (LEAVES - half);
        end else begin
          add(left_next, first, first + 3);
          left_next = (left_next + 1) % half;
        end
      end
      end_row();
    end
  endtask

  // Rows of at most a few candidates, many of them empty
  task automatic queue_short_rows(int rows);
    for (int row = 0; row < rows; row++) begin
      if ($urandom_range(2) != 0) begin
        for (int leaf = 0; leaf < LEAVES; leaf++) begin
          if ($urandom_range(9) == 0) begin
            add(leaf, $urandom_range(30), 40);
          end
        end
      end
      end_row();
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int counts[LEAVES];

    leaf_valid    = '0;
    leaf_data     = '0;
    root_free     = '0;
    errors        = 0;
    cycle         = 0;
    candidates_in = 0;
    rows_queued   = 0;

    // Leave one candidate out of the expected rows to see the checker fail
    if ($value$plusargs("drop_candidate=%d", dropped_candidate)) begin
      $display("Candidate %0d is left out of the expected rows", dropped_candidate);
    end

    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    queue_equal_starts(20, LEAVES, 1);
    run_case("equal_starts", 0, 1'b0, 0);
    queue_equal_starts(20, 8, 0);
    run_case("equal_8x1", 30, 1'b1, 0);
    queue_clipped(40);
    run_case("clipped", 20, 1'b1, 0);
    queue_split(8, 400, 5);
    run_case("split_4_1", 0, 1'b0, RATE_FLOOR);
    queue_split(8, 400, 4);
    run_case("split_3_1", 0, 1'b0, RATE_FLOOR);
    queue_split(8, 400, 2);
    run_case("split_1_1", 0, 1'b0, RATE_FLOOR);
    queue_short_rows(400);
    run_case("short_rows", 0, 1'b0, 0);
    queue_short_rows(200);
    run_case("short_stalls", 40, 1'b1, 0);
    queue_random_rows(200, 6, 60);
    run_case("random_ties", 30, 1'b1, 0);
    queue_random_rows(200, 8, MAX_COLUMN);
    run_case("random_wide", 10, 1'b1, 0);
    queue_random_rows(100, 12, 400);
    run_case("random_full", 0, 1'b0, 0);
    queue_zero_starts(8, 100);
    run_case("zero_starts", 0, 1'b0, RATE_FLOOR);

    // Leaves in use spread unevenly over the tree: leaves 0 to k with 150
    // candidates each, then random sets with random counts
    for (int trial = 0; trial < ZERO_TRIALS; trial++) begin
      foreach (counts[leaf]) begin
        if (trial < LEAVES) begin
          counts[leaf] = (leaf <= trial) ? 150 : 0;
        end else begin
          counts[leaf] = ($urandom_range(1) == 1) ? $urandom_range(100, 300) : 0;
        end
      end
      if (counts.sum() == 0) begin
        counts[0] = 150;
      end
      queue_zero_counts(8, counts);
      run_case($sformatf("zero_used_%0d", trial), 0, 1'b0, zero_counts_floor(counts));
    end

    // Four leaves of 384 candidates on the left of the level-3 node and one
    // of 512 on its right
    foreach (counts[leaf]) begin
      counts[leaf] = (leaf < 4) ? 384 : (leaf == 4) ? 512 : 0;
    end
    queue_zero_counts(4, counts);
    run_case("zero_uneven", 0, 1'b0, zero_counts_floor(counts));

    if (errors != 0) begin
      $fatal(1, "rlm_merge_tree_tb: FAIL, %0d errors", errors);
    end
    $display("rlm_merge_tree_tb: PASS");
    $finish;
  end

endmodule
