// ============================================================================
// rlm_leaf_crossbar_tb.sv
// Leaves, read crossbar and row banks unit testbench
// ============================================================================

`timescale 1ns / 1ps

module rlm_leaf_crossbar_tb;

  import rlm_pkg::*;

  // --------------------------------------------------------------------------
  // Clock, reset and device under test
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  logic                                 scan_en = 1'b0;

  logic [LEAVES-1:0]                    load_valid;
  logic                                 load_enable;
  logic [OFFSET_W-1:0]                  load_offset;
  logic [COLUMN_W-1:0]                  load_left;
  logic [COLUMN_W-1:0]                  load_right;
  logic                                 load_erode;
  logic [COLUMN_W-1:0]                  load_last_column;
  logic                                 row_start;
  logic                                 row_new_frame;
  logic [BANK_W-1:0]                    row_base_bank;
  logic [MAX_HEIGHT-1:0]                row_present;
  logic [BANKS-1:0][RUN_COUNT_W-1:0]    bank_count;
  logic [LEAVES-1:0]                    leaf_ready;

  logic                                 wr_en;
  logic [BANK_W-1:0]                    wr_bank;
  logic [RUN_ADDR_W-1:0]                wr_addr;
  logic [31:0]                          wr_data;
  logic [BANKS-1:0]                     bank_rd_en;
  logic [BANKS-1:0][RUN_ADDR_W-1:0]     bank_rd_addr;
  logic [BANKS-1:0][31:0]               bank_rd_data;

  logic [LEAVES-1:0]                    leaf_req;
  logic [LEAVES-1:0][BANK_W-1:0]        leaf_bank;
  logic [LEAVES-1:0][RUN_ADDR_W-1:0]    leaf_addr;
  logic [LEAVES-1:0]                    leaf_grant;
  logic [LEAVES-1:0]                    leaf_rd_valid;
  logic [LEAVES-1:0][31:0]              leaf_rd_data;
  logic [LEAVES-1:0]                    leaf_out_valid;
  logic [LEAVES-1:0][CAND_W-1:0]        leaf_out_data;
  logic [LEAVES-1:0][FREE_W-1:0]        leaf_out_free;

  rlm_row_banks u_row_banks (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (wr_en),
    .wr_bank (wr_bank),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (bank_rd_en),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rd_data)
  );

  rlm_read_crossbar u_read_crossbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .leaf_req      (leaf_req),
    .leaf_bank     (leaf_bank),
    .leaf_addr     (leaf_addr),
    .leaf_grant    (leaf_grant),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_addr  (bank_rd_addr),
    .bank_rd_data  (bank_rd_data),
    .leaf_rd_valid (leaf_rd_valid),
    .leaf_rd_data  (leaf_rd_data)
  );

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    rlm_leaf u_leaf (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .load_valid       (load_valid[leaf]),
      .load_enable      (load_enable),
      .load_offset      (load_offset),
      .load_left        (load_left),
      .load_right       (load_right),
      .load_erode       (load_erode),
      .load_last_column (load_last_column),
      .row_start        (row_start),
      .row_new_frame    (row_new_frame),
      .row_base_bank    (row_base_bank),
      .row_present      (row_present),
      .bank_count       (bank_count),
      .leaf_ready       (leaf_ready[leaf]),
      .rd_req           (leaf_req[leaf]),
      .rd_bank          (leaf_bank[leaf]),
      .rd_addr          (leaf_addr[leaf]),
      .rd_grant         (leaf_grant[leaf]),
      .rd_valid         (leaf_rd_valid[leaf]),
      .rd_data          (leaf_rd_data[leaf]),
      .out_valid        (leaf_out_valid[leaf]),
      .out_data         (leaf_out_data[leaf]),
      .out_free         (leaf_out_free[leaf])
    );
  end

  // --------------------------------------------------------------------------
  // Helpers and model state
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic                enable;
    logic [OFFSET_W-1:0] offset;
    logic [COLUMN_W-1:0] left;
    logic [COLUMN_W-1:0] right;
    logic                erode;
    logic [COLUMN_W-1:0] last_column;
  } segment_t;

  localparam logic [CAND_W-1:0] MARKER = {1'b1, {(CAND_W - 1){1'b0}}};

  int          errors = 0;
  int          cycle  = 0;

  segment_t    plan          [LEAVES];
  segment_t    model_next    [LEAVES];
  segment_t    model_current [LEAVES];
  logic [27:0] image         [BANKS][MAX_RUNS];
  int          image_count   [BANKS];
  logic [CAND_W-1:0] expected[LEAVES][$];

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // Coverage counts
  int clipped_low;
  int clipped_high;
  int absent_rows;
  int empty_rows;
  int shared_rows;

  function automatic logic [CAND_W-1:0] widen(int first, int last, segment_t segment);
    int low;
    int high;
    low  = first - int'(segment.left);
    high = last + int'(segment.right);
    if (low < 0) begin
      low = 0;
      clipped_low++;
    end
    if (high > int'(segment.last_column)) begin
      high = int'(segment.last_column);
      clipped_high++;
    end
    return {1'b0, COLUMN_W'(low), COLUMN_W'(high)};
  endfunction

  // Candidate stream of one leaf for one row
  function automatic void expect_row(int leaf, segment_t segment, bit exists, int bank);
    int previous;
    int first;
    int last;
    if (!exists) begin
      absent_rows++;
    end else if (image_count[bank] == 0) begin
      empty_rows++;
    end
    if (exists) begin
      previous = -1;
      for (int index = 0; index < image_count[bank]; index++) begin
        first = int'(image[bank][index][27:14]);
        last  = int'(image[bank][index][13:0]);
        if (!segment.erode) begin
          expected[leaf].push_back(widen(first, last, segment));
        end else if (previous + 1 <= first - 1) begin
          expected[leaf].push_back(widen(previous + 1, first - 1, segment));
        end
        previous = last;
      end
      if (segment.erode && previous < int'(segment.last_column)) begin
        expected[leaf].push_back(widen(previous + 1, int'(segment.last_column), segment));
      end
    end
    expected[leaf].push_back(MARKER);
  endfunction

  // --------------------------------------------------------------------------
  // Level-1 queue model
  // --------------------------------------------------------------------------

  int  occupancy  [LEAVES];
  int  stall      [LEAVES];
  int  request_wait [LEAVES];
  bit  pop_all;
  int  candidates;
  int  markers;
  int  grant_cycle [LEAVES][$];
  int  latency_min = 1000;
  int  latency_max = 0;

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_free
    assign leaf_out_free[leaf] = FREE_W'(QUEUE_DEPTH - occupancy[leaf]);
  end

  always @(posedge clk or negedge rst_n) begin
    int pops;
    int latency;
    logic [CAND_W-1:0] want;
    if (!rst_n) begin
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        occupancy[leaf]    <= 0;
        stall[leaf]        <= 0;
        request_wait[leaf] <= 0;
      end
    end else begin
      cycle <= cycle + 1;
      for (int leaf = 0; leaf < LEAVES; leaf++) begin

        // Pops, with long stalls in random mode
        if (pop_all) begin
          pops = occupancy[leaf];
        end else if (stall[leaf] > 0) begin
          pops = 0;
          stall[leaf] <= stall[leaf] - 1;
        end else begin
          pops = pick(0, occupancy[leaf]);
          if ($urandom_range(40) == 0) begin
            stall[leaf] <= pick(1, 60);
          end
        end
        if (occupancy[leaf] - pops + int'(leaf_out_valid[leaf]) > QUEUE_DEPTH) begin
          $error("leaf %0d overflows its queue", leaf);
          errors++;
        end
        occupancy[leaf] <= occupancy[leaf] - pops + int'(leaf_out_valid[leaf]);

        // Stream check
        if (leaf_out_valid[leaf]) begin
          if (expected[leaf].size() == 0) begin
            $error("leaf %0d writes %h with nothing expected", leaf, leaf_out_data[leaf]);
            errors++;
          end else begin
            want = expected[leaf].pop_front();
            if (leaf_out_data[leaf] != want) begin
              $error("leaf %0d writes %h, expected %h", leaf, leaf_out_data[leaf], want);
              errors++;
            end
          end
          if (leaf_out_data[leaf][CAND_MARKER]) begin
            markers++;
          end else begin
            candidates++;
          end
        end

        // Round robin bounds the wait for a grant
        if (leaf_req[leaf] && !leaf_grant[leaf]) begin
          request_wait[leaf] <= request_wait[leaf] + 1;
          if (request_wait[leaf] >= LEAVES) begin
            $error("leaf %0d waits %0d cycles for a grant", leaf, request_wait[leaf]);
            errors++;
          end
        end else begin
          request_wait[leaf] <= 0;
        end

        // Fixed read latency
        if (leaf_req[leaf] && leaf_grant[leaf]) begin
          grant_cycle[leaf].push_back(cycle);
        end
        if (leaf_rd_valid[leaf]) begin
          latency = cycle - grant_cycle[leaf].pop_front();
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
        end
      end

      for (int bank = 0; bank < BANKS; bank++) begin
        if (wr_en && wr_bank == BANK_W'(bank) && bank_rd_en[bank]) begin
          $error("bank %0d read and written in one cycle", bank);
          errors++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control model: loader, row commands and bank writer
  // --------------------------------------------------------------------------

  typedef enum int {PHASE_IDLE, PHASE_LOAD, PHASE_REWRITE, PHASE_ROWS} phase_t;

  phase_t      phase;
  int          load_index;
  int          tail_rows;
  int          epoch_rows;
  bit          first_row;
  bit          rewrite_all;
  bit          row_delay;
  int          rate_runs;
  int          write_stress;
  int          row_wait;

  logic [BANKS-1:0] busy_banks;
  logic [BANKS-1:0] releasing;
  logic [BANKS-1:0] writing;
  int          write_queue[$];
  bit          writer_active;
  int          writer_bank;
  int          writer_index;
  int          writer_count;
  logic [27:0] writer_buffer[MAX_RUNS];
  int          epoch_last_column;

  int          rows_issued;
  int          measure_start;
  bit          registered_start;
  bit          start_pending;
  bit          pending_new_frame;

  // New content for one bank within the epoch's line width
  task automatic fill_buffer();
    int runs;
    int column;
    int first;
    int last;
    if (rate_runs > 0) begin
      runs = rate_runs;
    end else if ($urandom_range(15) == 0) begin
      runs = pick(400, MAX_RUNS);
    end else if ($urandom_range(5) == 0) begin
      runs = 0;
    end else begin
      runs = pick(1, 24);
    end
    column       = ($urandom_range(2) == 0) ? 0 : pick(0, 30);
    writer_count = 0;
    for (int run = 0; run < runs; run++) begin
      first = column;
      last  = first + pick(0, (runs > 100 || rate_runs > 0) ? 3 : 40);
      if (first > epoch_last_column) begin
        break;
      end
      if (last > epoch_last_column || (run == runs - 1 && $urandom_range(3) == 0)) begin
        last = epoch_last_column;
      end
      writer_buffer[writer_count] = {COLUMN_W'(first), COLUMN_W'(last)};
      writer_count++;
      column = last + 1 + (($urandom_range(3) == 0) ? 0 : pick(1, (runs > 100 || rate_runs > 0) ? 6 : 150));
    end
  endtask

  // A registered sequencer drives row_start one cycle after its decision
  task automatic start_row(bit new_frame);
    if (registered_start) begin
      start_pending     = 1'b1;
      pending_new_frame = new_frame;
    end else begin
      issue_row(new_frame);
    end
  endtask

  function automatic int bank_of(int base, int offset);
    return (base - offset + BANKS) % BANKS;
  endfunction

  task automatic issue_row(bit new_frame);
    int          base;
    logic [7:0]  present;
    segment_t    segment;
    int          bank;
    int          sharing[BANKS];
    base    = pick(0, BANKS - 1);
    present = ($urandom_range(1) == 0 || rate_runs > 0) ? 8'hff : 8'($urandom);
    for (int offset = 0; offset < MAX_HEIGHT; offset++) begin
      if (writing[bank_of(base, offset)]) begin
        present[offset] = 1'b0;
      end
    end
    row_start     = 1'b1;
    row_new_frame = new_frame;
    row_base_bank = BANK_W'(base);
    row_present   = present;
    busy_banks    = '0;
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (new_frame) begin
        model_current[leaf] = model_next[leaf];
      end
      segment = model_current[leaf];
      bank    = bank_of(base, int'(segment.offset));
      expect_row(leaf, segment, segment.enable && present[segment.offset], bank);
      if (segment.enable && present[segment.offset]) begin
        busy_banks[bank] = 1'b1;
        sharing[bank]++;
      end
    end
    foreach (sharing[index]) begin
      if (sharing[index] >= 2 && sharing[index] <= 4 && image_count[index] != 0) begin
        shared_rows++;
        break;
      end
    end
    rows_issued++;
    if (measure_start < 0) begin
      measure_start = cycle;
    end
  endtask

  always @(negedge clk) begin
    bit all_ready;
    row_start  = 1'b0;
    load_valid = '0;
    wr_en      = 1'b0;
    if (rst_n) begin
      // Banks of a finished row become writable one cycle after every leaf is
      // ready, as with a registered bank table
      all_ready = &leaf_ready;
      releasing = '0;
      if (all_ready) begin
        releasing  = busy_banks;
        busy_banks = '0;
      end

      // Bank writer
      if (!writer_active && write_queue.size() != 0 && !busy_banks[write_queue[0]] && !releasing[write_queue[0]]) begin
        writer_bank   = write_queue.pop_front();
        writer_active = 1'b1;
        writer_index  = 0;
        writing[writer_bank] = 1'b1;
        fill_buffer();
      end
      if (writer_active && (rate_runs > 0 || $urandom_range(5) != 0)) begin
        if (writer_index < writer_count) begin
          wr_en   = 1'b1;
          wr_bank = BANK_W'(writer_bank);
          wr_addr = RUN_ADDR_W'(writer_index);
          wr_data = {4'd0, writer_buffer[writer_index]};
          writer_index++;
        end else begin
          for (int index = 0; index < writer_count; index++) begin
            image[writer_bank][index] = writer_buffer[index];
          end
          image_count[writer_bank] = writer_count;
          bank_count[writer_bank]  = RUN_COUNT_W'(writer_count);
          writing[writer_bank]     = 1'b0;
          writer_active            = 1'b0;
        end
      end

      // Segment loader, one leaf per cycle
      if (phase == PHASE_LOAD && load_index < LEAVES && $urandom_range(2) != 0) begin
        load_valid[load_index] = 1'b1;
        {load_enable, load_offset, load_left, load_right, load_erode, load_last_column} = plan[load_index];
        model_next[load_index] = plan[load_index];
        load_index++;
      end

      // Row commands
      if (start_pending) begin
        issue_row(pending_new_frame);
        start_pending = 1'b0;
      end else if (row_wait > 0) begin
        row_wait--;
      end else if (all_ready) begin
        case (phase)
          // The last old-frame row goes after the loads, so that without a
          // rewrite the frame switch meets its data in flight
          PHASE_LOAD: begin
            if (tail_rows > 1 || (tail_rows == 1 && load_index == LEAVES)) begin
              start_row(1'b0);
              tail_rows--;
            end else if (tail_rows == 0 && load_index == LEAVES) begin
              if (rewrite_all) begin
                for (int bank = 0; bank < BANKS; bank++) begin
                  write_queue.push_back(bank);
                end
                phase = PHASE_REWRITE;
              end else begin
                phase     = PHASE_ROWS;
                first_row = 1'b1;
              end
            end
          end
          PHASE_REWRITE: begin
            if (write_queue.size() == 0 && !writer_active) begin
              phase     = PHASE_ROWS;
              first_row = 1'b1;
            end
          end
          PHASE_ROWS: begin
            if (epoch_rows > 0) begin
              start_row(first_row);
              first_row = 1'b0;
              epoch_rows--;
              if (write_stress > 0 && $urandom_range(write_stress - 1) == 0) begin
                write_queue.push_back(pick(0, BANKS - 1));
              end
            end else begin
              phase = PHASE_IDLE;
            end
          end
          default: ;
        endcase
        if ((row_start || start_pending) && row_delay) begin
          row_wait = pick(0, 6);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Epochs
  // --------------------------------------------------------------------------

  // Without a rewrite the line width stays, so the old rows fit it
  task automatic random_plan(bit erode, bit new_width);
    int height;
    height = pick(1, MAX_HEIGHT);
    if (new_width) begin
      epoch_last_column = ($urandom_range(2) == 0) ? 16383 : pick(10, 16383);
    end
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      plan[leaf].enable      = ($urandom_range(4) != 0);
      plan[leaf].offset      = OFFSET_W'(pick(0, height - 1));
      plan[leaf].left        = ($urandom_range(7) == 0) ? COLUMN_W'(pick(0, 16383)) : COLUMN_W'(pick(0, 40));
      plan[leaf].right       = ($urandom_range(7) == 0) ? COLUMN_W'(pick(0, 16383)) : COLUMN_W'(pick(0, 40));
      plan[leaf].erode       = erode;
      plan[leaf].last_column = COLUMN_W'(epoch_last_column);
    end
  endtask

  // Start an epoch once the previous one has issued its rows and every bank
  // write has finished, so no bank holds runs beyond the old line width
  task automatic begin_epoch();
    wait (phase == PHASE_IDLE);
    while (writer_active || write_queue.size() != 0) begin
      @(posedge clk);
    end
    @(posedge clk);
  endtask

  task automatic run_epoch(bit erode, int rows, int tail, bit delays, int stress);
    begin_epoch();
    rewrite_all = (rows_issued == 0) || ($urandom_range(1) == 0);
    random_plan(erode, rewrite_all);
    tail_rows        = tail;
    epoch_rows       = rows;
    row_delay        = delays;
    write_stress     = stress;
    registered_start = ($urandom_range(1) == 0);
    load_index   = 0;
    phase        = PHASE_LOAD;
    wait (phase == PHASE_IDLE);
  endtask

  task automatic drain();
    int limit;
    limit = 0;
    while (limit < 100_000) begin
      @(posedge clk);
      limit++;
      if (&leaf_ready && phase == PHASE_IDLE) begin
        bit empty;
        empty = 1'b1;
        for (int leaf = 0; leaf < LEAVES; leaf++) begin
          if (expected[leaf].size() != 0 || occupancy[leaf] != 0) begin
            empty = 1'b0;
          end
        end
        if (empty) begin
          break;
        end
      end
    end
  endtask

  // Candidates per cycle, leaves stalled only by banks and credits
  task automatic rate_run(string name, int runs, int rows, int leaves, bit same_bank);
    int start_candidates;
    int finish;
    real rate;
    drain();
    begin_epoch();
    pop_all           = 1'b1;
    rate_runs         = runs;
    epoch_last_column = 16383;
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      plan[leaf]             = '0;
      plan[leaf].last_column = 14'd16383;
      plan[leaf].left        = 14'd1;
      plan[leaf].right       = 14'd1;
      if (leaf < leaves) begin
        plan[leaf].enable = 1'b1;
        plan[leaf].offset = same_bank ? '0 : OFFSET_W'(leaf);
      end
    end
    tail_rows        = 0;
    epoch_rows       = 0;
    row_delay        = 1'b0;
    write_stress     = 0;
    registered_start = 1'b1;
    rewrite_all  = 1'b1;
    load_index   = 0;
    phase        = PHASE_LOAD;
    wait (phase == PHASE_ROWS);
    start_candidates = candidates;
    measure_start    = -1;
    epoch_rows       = rows;
    wait (phase == PHASE_IDLE);
    drain();
    finish = cycle;
    rate   = real'(candidates - start_candidates) / real'(finish - measure_start);
    $display("rate %s: %0d runs a row, %0d rows, %0d candidates in %0d cycles, %0.3f candidates per cycle",
             name, runs, rows, candidates - start_candidates, finish - measure_start, rate);
    rate_runs = 0;
    pop_all   = 1'b0;
  endtask

  initial begin
    int seed;
    int epochs;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("epochs=%d", epochs)) begin
      epochs = 60;
    end

    phase         = PHASE_IDLE;
    pop_all       = 1'b0;
    rate_runs     = 0;
    row_wait      = 0;
    busy_banks    = '0;
    releasing     = '0;
    writing       = '0;
    writer_active = 1'b0;
    measure_start = 0;
    start_pending = 1'b0;
    row_start     = 1'b0;
    load_valid    = '0;
    wr_en         = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      image_count[bank] = 0;
      bank_count[bank]  = '0;
    end

    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Random epochs, dilation and erosion, with frame switches under traffic
    for (int epoch = 0; epoch < epochs; epoch++) begin
      run_epoch(epoch % 2 == 1, pick(5, 40), (epoch == 0) ? 0 : pick(0, 4), $urandom_range(1) == 0, 4);
    end
    drain();
    $display("random epochs: %0d rows, %0d candidates, %0d markers, read latency %0d to %0d cycles",
             rows_issued, candidates, markers, latency_min, latency_max);
    $display("coverage: %0d clipped at 0, %0d clipped at the last column, %0d absent or disabled, %0d empty, %0d rows with 2 to 4 leaves on one bank",
             clipped_low, clipped_high, absent_rows, empty_rows, shared_rows);

    // Throughput
    rate_run("four_banks", 16, 40, 4, 1'b0);
    rate_run("four_banks", 64, 20, 4, 1'b0);
    rate_run("four_banks", 512, 6, 4, 1'b0);
    rate_run("one_bank_two_leaves", 64, 20, 2, 1'b1);
    rate_run("one_bank_two_leaves", 512, 6, 2, 1'b1);

    drain();
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (expected[leaf].size() != 0) begin
        $error("leaf %0d still owes %0d items", leaf, expected[leaf].size());
        errors++;
      end
    end
    if (latency_min != latency_max) begin
      $error("read latency varies from %0d to %0d", latency_min, latency_max);
      errors++;
    end
    $display("read latency from grant to rd_valid: %0d cycles", latency_max);
    if (errors == 0 && rows_issued > 0) begin
      $display("PASS rlm_leaf_crossbar_tb");
    end else begin
      $fatal(1, "FAIL rlm_leaf_crossbar_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
