// ============================================================================
// rlm_tb_tests.svh
// The bench runs
// ============================================================================

  // Stage counts of interface section 7: P for output row 0 and for a later
  // row, and Q plus the transfer edge, since the bench marks the output at
  // the transfer
  localparam int LATENCY_FIRST_ROW_STAGES = 6;
  localparam int LATENCY_LATER_ROW_STAGES = 5;
  localparam int LATENCY_OUTPUT_STAGES    = 4;
  localparam int LATENCY_LIMIT            = 10;

  // ==========================================================================
  // Resets and bring-up
  // ==========================================================================

  task automatic release_fabric_reset(realtime asserted);
    @(posedge fclk);
    while ($realtime - asserted < FABRIC_RESET_CYCLES * FCLK_PERIOD_NS) begin
      @(posedge fclk);
    end
    #0.5;
    frst_n = 1'b1;
  endtask

  // Both resets at their minimum lengths
  task automatic power_on_reset();
    realtime asserted;
    #1.0;
    asserted = $realtime;
    rst_n    = 1'b0;
    frst_n   = 1'b0;
    fork
      begin
        #(CORE_RESET_NS);
        rst_n = 1'b1;
      end
      release_fabric_reset(asserted);
    join
    bring_up();
  endtask

  // Waits out the ERROR answers after a core reset, then checks reset values
  task automatic bring_up();
    bit done = 1'b0;
    for (int attempt = 0; attempt < 40 && !done; attempt++) begin
      ahb_op op = new(1'b0, REG_ID, '0);
      ahb_run(op);
      if (!op.error && !op.aborted) begin
        done = 1'b1;
        if (op.rdata !== ID_VALUE) begin
          fail($sformatf("ID reads 0x%08x", op.rdata));
        end
      end
    end
    if (!done) begin
      fail("every AHB read still ends with ERROR after the core reset");
      finish_run();
    end
    check_reset_values();
  endtask

  task automatic check_reset_values();
    reg_check(REG_ID,          ID_VALUE,     "ID");
    reg_check(REG_CTRL,        32'h0,        "CTRL after reset");
    reg_check(REG_STATUS,      32'h0,        "STATUS after reset");
    reg_check(REG_ERROR,       32'h0,        "ERROR after reset");
    reg_check(REG_MODE,        32'h0,        "MODE after reset");
    reg_check(REG_LAST_COLUMN, 32'h3FFF,     "LAST_COLUMN after reset");
    reg_check(REG_ELEMENT,     32'h0,        "ELEMENT after reset");
    reg_check(REG_FRAMES,      32'h0,        "FRAMES after reset");
  endtask

  task automatic enable_input();
    reg_write(REG_CTRL, 32'h1);
  endtask

  // Sets how many cycles the beat counted from the end waits before it is presented
  function automatic void delay_beat(int from_end, int cycles);
    source_queue[source_queue.size() - 1 - from_end].delay = cycles;
  endfunction

  task automatic wait_until(realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  task automatic wait_address_phase(ahb_op op);
    while (op.address_time == 0.0 && !op.done) begin
      #0.5;
    end
  endtask

  task automatic wait_started(int count, int limit);
    for (int waited = 0; frames_started < count && waited < limit; waited++) begin
      @(posedge clk);
    end
  endtask

  // ==========================================================================
  // Elements
  // ==========================================================================

  function automatic setup_t workload_setup();
    setup_t setup = new_setup(1'b0, 16384, 4, 1, 0);
    add_segment(setup, 0, 3, 3);
    add_segment(setup, 0, 9, 1);
    add_segment(setup, 1, 5, 5);
    add_segment(setup, 1, 0, 12);
    add_segment(setup, 2, 7, 2);
    add_segment(setup, 2, 2, 7);
    add_segment(setup, 3, 4, 4);
    add_segment(setup, 3, 1, 10);
    return setup;
  endfunction

  function automatic int random_extent(int width);
    case (random_range(0, 9))
      0, 1, 2, 3, 4, 5: return random_range(0, 4);
      6, 7:             return random_range(0, width);
      8:                return random_range(0, 16383);
      default:          return 0;
    endcase
  endfunction

  function automatic int random_width();
    case (random_range(0, 9))
      0:       return 1;
      1:       return 2;
      2, 3, 4: return random_range(3, 64);
      5, 6:    return random_range(65, 2048);
      7:       return random_range(2049, 16383);
      default: return 16384;
    endcase
  endfunction

  // Fields out of range on purpose now and then
  function automatic setup_t random_setup(int width);
    int     height = random_range(1, 8);
    int     origin = chance(85) ? random_range(0, height - 1) : random_range(0, 7);
    int     count  = chance(90) ? random_range(0, MAX_SEGMENTS) : random_range(MAX_SEGMENTS + 1, 31);
    setup_t setup  = new_setup(chance(50), width, height, origin, random_range(0, 15));
    for (int k = 0; k < count && k < MAX_SEGMENTS; k++) begin
      int offset = chance(92) ? random_range(0, height - 1) : random_range(0, 7);
      add_segment(setup, offset, random_extent(width), random_extent(width));
    end
    setup.count = count;
    return setup;
  endfunction

  function automatic void random_image(int width, ref run_list_t rows[$]);
    int height  = random_range(1, 10);
    int most    = chance(20) ? 120 : 24;
    int longest = random_range(1, (width / 8 > 1) ? width / 8 : 1);
    if (most > width / 2 + 1) begin
      most = width / 2 + 1;
    end
    random_rows(width, height, 0, most, longest, rows);

    // Runs at either end of the line now and then
    foreach (rows[r]) begin
      int last = rows[r].size() - 1;
      if (last >= 0 && chance(25)) begin
        rows[r][0].first = 0;
      end
      if (last >= 0 && chance(25)) begin
        rows[r][last].last = width - 1;
      end
    end
  endfunction

  // ==========================================================================
  // Sustained workload
  // ==========================================================================

  task automatic test_workload();
    int          rows = 48;
    int          runs = 300;
    setup_t      setups[$];
    frame_rows_t frames[$];
    run_list_t   image[$];
    setup_t      dilate = workload_setup();
    setup_t      erode  = dilate;

    void'($value$plusargs("rows=%d", rows));
    void'($value$plusargs("runs=%d", runs));
    erode.erode = 1'b1;

    apply_setup(dilate);
    enable_input();
    source_gap_percent = 20;
    sink_ready_percent = 80;
    window_open();

    random_rows(16384, rows, runs - 20, runs + 20, 24, image);
    setups.push_back(dilate);
    frames.push_back(image);
    image.delete();
    random_rows(16384, rows, runs - 20, runs + 20, 24, image);
    setups.push_back(erode);
    frames.push_back(image);
    run_sequence(setups, frames);
    wait_drained();

    $display("FIGURE candidates_per_kcycle %0d", int'(window_rate()));
    $display("FIGURE candidates_bound_per_kcycle %0d", int'(real'(window_candidates) * 1000.0 / window_bound_cycles()));
    note($sformatf("workload: %0d candidates in %0d cycles, the stated rate gives %0.0f",
                   window_candidates, last_out_cycle - window_first_in, window_bound_cycles()));
    check_errors("after the workload");
  endtask

  // ==========================================================================
  // First-run latency
  // ==========================================================================

  task automatic test_latency();
    int worst = 0;

    enable_input();
    sink_force         = 1;
    source_gap_percent = 0;

    // Leaves 0 and 1 four times, then every later pair of neighbours, with
    // the segments before the pair left unused
    for (int trial = 0; trial < MAX_SEGMENTS + 2; trial++) begin
      int        leaf  = (trial < 4) ? 0 : trial - 3;
      setup_t    setup = new_setup(1'b0, 16384, 2, 1, 1);
      bit [31:0] beats[$];
      int        beat_marks[int];
      int        row_marks[int];
      int        mark_in[2];
      int        mark_out[2];
      int        stages[2] = '{LATENCY_FIRST_ROW_STAGES, LATENCY_LATER_ROW_STAGES};
      frame      model;

      for (int k = 0; k < leaf; k++) begin
        add_segment(setup, 7, 0, 0);
      end
      add_segment(setup, 0, 0, 0);
      add_segment(setup, 1, 0, 0);
      apply_setup(setup);

      // Output row y waits for input row y + 1, and its first two candidates
      // come from rows y + 1 and y, which lie in different banks
      beats.push_back({4'b1000, 14'(200 + trial), 14'(210 + trial)});
      beats.push_back({4'b1000, 14'd100, 14'd110});
      beats.push_back({4'b1010, 14'd300, 14'd305});
      for (int row = 0; row < 2; row++) begin
        mark_in[row]        = next_mark++;
        mark_out[row]       = next_mark++;
        beat_marks[row + 1] = mark_in[row];
        row_marks[row]      = mark_out[row];
      end
      queue_frame(beats, beat_marks, row_marks, model);
      delay_beat(1, 300);
      delay_beat(0, 300);
      wait_drained();
      wait_cycles(50);

      for (int row = 0; row < 2; row++) begin
        int latency = int'(mark_cycle[mark_out[row]] - mark_cycle[mark_in[row]]) - stages[row] - LATENCY_OUTPUT_STAGES;
        note($sformatf("latency trial %0d, leaves %0d and %0d, output row %0d: row end taken at cycle %0d, first run out at %0d, %0d cycles",
                       trial, leaf, leaf + 1, row, mark_cycle[mark_in[row]], mark_cycle[mark_out[row]], latency));
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("first-run latency of output row %0d through leaves %0d and %0d is %0d cycles, over %0d",
                         row, leaf, leaf + 1, latency, LATENCY_LIMIT));
        end
        if (latency > worst) begin
          worst = latency;
        end
      end
    end
    $display("FIGURE first_run_latency_cycles %0d", worst);
  endtask

  // ==========================================================================
  // Random images, elements and stalls
  // ==========================================================================

  task automatic test_random();
    int batches = 5;
    void'($value$plusargs("batches=%d", batches));
    enable_input();

    for (int batch = 0; batch < batches; batch++) begin
      setup_t      setups[$];
      frame_rows_t frames[$];
      int          count = random_range(2, 4);

      source_gap_percent = random_range(0, 60);
      sink_ready_percent = random_range(25, 100);
      for (int f = 0; f < count; f++) begin
        run_list_t image[$];
        setup_t    setup = random_setup(random_width());
        random_image(setup.width, image);
        setups.push_back(setup);
        frames.push_back(image);
      end
      run_sequence(setups, frames);
      wait_drained();
      check_errors($sformatf("after random batch %0d", batch));
    end

    // The output buffer fills while rout_ready is low, then drains slowly
    begin
      setup_t    setup = new_setup(1'b0, 16384, 3, 1, 14);
      run_list_t image[$];
      longint    taken;

      for (int k = 0; k < 6; k++) begin
        add_segment(setup, k % 3, random_range(0, 3), random_range(0, 3));
      end
      apply_setup(setup);
      random_rows(16384, 24, 280, 340, 12, image);
      progress_paused    = 1'b1;
      source_gap_percent = 0;
      sink_force         = 0;
      queue_rows(image);
      do begin
        taken = beats_accepted;
        wait_cycles(500);
      end while (beats_accepted != taken);
      if (source_queue.size() == 0) begin
        fail("the whole frame was taken with rout_ready low, so the output buffer never filled");
      end
      sink_force         = -1;
      sink_ready_percent = 10;
      wait_cycles(8000);
      sink_ready_percent = 60;
      progress_paused    = 1'b0;
      wait_drained();
      check_errors("after the frame that filled the output buffer");
    end
  endtask

  // ==========================================================================
  // Equal starts in many leaves
  // ==========================================================================

  task automatic test_equal_starts();
    setup_t      setups[$];
    frame_rows_t frames[$];
    run_list_t   image[$];
    run_list_t   row;
    setup_t      setup;

    enable_input();

    // Vertical 8x1 element over identical rows
    setup = new_setup(1'b0, 16384, 8, 3, 2);
    for (int d = 0; d < 8; d++) begin
      add_segment(setup, d, 0, 0);
    end
    row = runs_of('{100, 300, 500, 700});
    for (int r = 0; r < 12; r++) begin
      image.push_back(row);
    end
    setups.push_back(setup);
    frames.push_back(image);
    setup.erode = 1'b1;
    setups.push_back(setup);
    frames.push_back(image);

    // Every leaf's first run clips at column 0 and its last at the line end
    image.delete();
    setup = new_setup(1'b0, 16384, 8, 4, 3);
    for (int k = 0; k < MAX_SEGMENTS; k++) begin
      add_segment(setup, k % 8, 10 + k, 20 - k);
    end
    for (int r = 0; r < 12; r++) begin
      image.push_back(runs_of('{2, 9, 100, 300, 500, 700, 16370, 16383}));
    end
    setups.push_back(setup);
    frames.push_back(image);
    setup.erode = 1'b1;
    setups.push_back(setup);
    frames.push_back(image);

    // Short segments over rows that touch both ends of the line
    image.delete();
    setup = new_setup(1'b1, 16384, 2, 0, 5);
    add_segment(setup, 0, 0, 1);
    add_segment(setup, 1, 2, 0);
    add_segment(setup, 0, 1, 0);
    for (int r = 0; r < 6; r++) begin
      image.push_back(runs_of('{0, 40, 100, 200, 16300, 16383}));
      image.push_back(runs_of('{0, 5, 16380, 16383}));
    end
    image.push_back(runs_of('{0, 16383}));
    setups.push_back(setup);
    frames.push_back(image);
    setup.erode = 1'b0;
    setups.push_back(setup);
    frames.push_back(image);

    // Equal segments in every leaf, so every node sees equal heads
    image.delete();
    setup = new_setup(1'b0, 4096, 1, 0, 4);
    for (int k = 0; k < MAX_SEGMENTS; k++) begin
      setup.words[k] = segment_word(0, 5, 5);
    end
    setup.count = MAX_SEGMENTS;
    random_rows(4096, 6, 20, 60, 30, image);
    setups.push_back(setup);
    frames.push_back(image);
    setup.erode = 1'b1;
    setups.push_back(setup);
    frames.push_back(image);

    source_gap_percent = 10;
    sink_ready_percent = 70;
    run_sequence(setups, frames);
    wait_drained();
    check_errors("after the equal-start frames");
  endtask

  // ==========================================================================
  // Uneven candidate splits between the tree halves
  // ==========================================================================

  // Segment k is taken to drive leaf k, and an unused segment to leave its leaf idle
  task automatic split_window(string name, setup_t setups[$], int rows, int runs);
    frame_rows_t frames[$];
    wait_drained();
    window_open();
    foreach (setups[k]) begin
      run_list_t image[$];
      stripe_rows(16384, rows, runs, 20, image);
      frames.push_back(image);
    end
    run_sequence(setups, frames);
    wait_drained();
    $display("FIGURE %s_candidates_per_kcycle %0d", name, int'(window_rate()));
    note($sformatf("%s: %0d candidates in %0d cycles", name, window_candidates, last_out_cycle - window_first_in));
  endtask

  task automatic test_splits();
    setup_t setups[$];
    setup_t setup;
    int     rows = 24;
    int     runs = 300;

    void'($value$plusargs("rows=%d", rows));
    void'($value$plusargs("runs=%d", runs));
    enable_input();
    source_gap_percent = 5;
    sink_ready_percent = 90;

    // 5x5 disc: leaves 0 to 3 against leaf 4, then ten segments: leaves 0 to 7 against 8 and 9
    setup = new_setup(1'b0, 16384, 5, 2, 3);
    add_segment(setup, 0, 1, 1);
    add_segment(setup, 1, 2, 2);
    add_segment(setup, 2, 2, 2);
    add_segment(setup, 3, 2, 2);
    add_segment(setup, 4, 1, 1);
    setups.push_back(setup);
    setup = new_setup(1'b0, 16384, 5, 2, 4);
    for (int k = 0; k < 10; k++) begin
      add_segment(setup, k / 2, k % 3, (k + 1) % 3);
    end
    setups.push_back(setup);
    split_window("split_4to1", setups, rows, runs);

    // Six used leaves against two, with two unused segments between them
    setups.delete();
    setup = new_setup(1'b0, 16384, 7, 3, 5);
    for (int k = 0; k < 6; k++) begin
      add_segment(setup, k, k % 2, (k + 1) % 2);
    end
    add_segment(setup, 7, 0, 0);
    add_segment(setup, 7, 0, 0);
    add_segment(setup, 6, 1, 1);
    add_segment(setup, 0, 2, 0);
    setups.push_back(setup);
    split_window("split_3to1", setups, rows, runs);

    check_errors("after the split frames");
  endtask

  // ==========================================================================
  // Frame boundaries
  // ==========================================================================

  function automatic setup_t tall_setup(bit erode, int width, int slot, int count);
    setup_t setup = new_setup(erode, width, 8, 0, slot);
    for (int k = 0; k < count; k++) begin
      add_segment(setup, (k < 8) ? k : random_range(0, 7), random_range(0, 6), random_range(0, 6));
    end
    return setup;
  endfunction

  task automatic test_frames();
    setup_t      setups[$];
    frame_rows_t frames[$];
    int          widths[5] = '{16384, 1000, 64, 16384, 300};
    setup_t      setup_a;
    setup_t      setup_b;
    setup_t      setup_c;
    setup_t      setup;
    run_list_t   image[$];

    enable_input();
    source_gap_percent = 15;
    sink_ready_percent = 75;

    // Back-to-back frames that change element, mode and width, height 8, origin 0
    setups.push_back(tall_setup(1'b0, widths[0], 1, 8));
    setups.push_back(tall_setup(1'b1, widths[1], 2, 10));
    setups.push_back(tall_setup(1'b0, widths[2], 3, 6));
    setups.push_back(tall_setup(1'b1, widths[3], 4, 12));
    setup       = setups[0];
    setup.erode = 1'b1;
    setup.width = widths[4];
    setups.push_back(setup);
    for (int f = setups.size() - 1; f >= 0; f--) begin
      apply_setup(setups[f]);
    end
    foreach (setups[f]) begin
      run_list_t rows[$];
      random_rows(widths[f], 10, (widths[f] < 100) ? 3 : 10, (widths[f] < 100) ? 8 : 15, 6, rows);
      frames.push_back(rows);
    end
    run_sequence(setups, frames);
    wait_drained();

    // Frame A ends with rout_ready low, frame B has two rows, then frame C starts
    setup_a = new_setup(1'b0, 16384, 3, 1, 5);
    add_segment(setup_a, 0, 0, 0);
    add_segment(setup_a, 1, 0, 0);
    add_segment(setup_a, 2, 0, 0);
    setup_b = new_setup(1'b1, 2000, 3, 2, 6);
    add_segment(setup_b, 0, 2, 1);
    add_segment(setup_b, 1, 0, 3);
    add_segment(setup_b, 2, 1, 1);
    setup_c = new_setup(1'b0, 500, 3, 0, 7);
    add_segment(setup_c, 0, 4, 4);
    add_segment(setup_c, 2, 1, 0);
    apply_setup(setup_c);
    apply_setup(setup_b);
    apply_setup(setup_a);

    progress_paused = 1'b1;
    sink_force      = 0;
    image.delete();
    stripe_rows(16384, 6, 400, 20, image);
    queue_rows(image);
    wait_started(frames_started + 1, 20000);
    apply_setup(setup_b);
    image.delete();
    random_rows(2000, 2, 10, 30, 20, image);
    queue_rows(image);

    // Frame B cannot start while the output holds the banks: let it go
    wait_started(frames_started + 1, 20000);
    if (frames_started < frames_queued) begin
      note("frame B waited for the output, so the case ran with rout_ready released");
      sink_force = -1;
      wait_started(frames_queued, 200000);
    end
    apply_setup(setup_c);
    image.delete();
    random_rows(500, 4, 5, 20, 10, image);
    queue_rows(image);
    wait_cycles(3000);
    sink_force      = -1;
    progress_paused = 1'b0;
    wait_drained();

    // Height 1, origin 0, first row empty
    setups.delete();
    frames.delete();
    setup = new_setup(1'b0, 100, 1, 0, 8);
    add_segment(setup, 0, 2, 2);
    image.delete();
    image.push_back(runs_of('{}));
    image.push_back(runs_of('{10, 20}));
    image.push_back(runs_of('{30, 40, 50, 60}));
    image.push_back(runs_of('{}));
    setups.push_back(setup);
    frames.push_back(image);
    setup.erode = 1'b1;
    setups.push_back(setup);
    frames.push_back(image);
    image.delete();
    image.push_back(runs_of('{}));
    setups.push_back(setup);
    frames.push_back(image);
    setup.erode = 1'b0;
    setups.push_back(setup);
    frames.push_back(image);
    run_sequence(setups, frames);
    wait_drained();
    check_errors("after the boundary frames");
  endtask

  // ==========================================================================
  // Rate of a row read from three banks
  // ==========================================================================

  task automatic test_rate3();
    setup_t      setups[$];
    frame_rows_t frames[$];
    run_list_t   image[$];
    setup_t      setup = new_setup(1'b0, 16384, 3, 1, 9);
    int          rows  = 24;
    int          runs  = 300;
    real         bound_cycles = 0.0;
    longint      cycles;
    real         rate;
    real         bound;

    void'($value$plusargs("rows=%d", rows));
    void'($value$plusargs("runs=%d", runs));
    add_segment(setup, 0, 2, 2);
    add_segment(setup, 0, 5, 0);
    add_segment(setup, 1, 3, 3);
    add_segment(setup, 1, 0, 6);
    add_segment(setup, 2, 1, 1);
    add_segment(setup, 2, 4, 2);

    apply_setup(setup);
    enable_input();
    source_gap_percent = 0;
    sink_force         = 1;
    window_open();
    random_rows(16384, rows, runs - 20, runs + 20, 24, image);
    setups.push_back(setup);
    frames.push_back(image);
    image.delete();
    random_rows(16384, rows, runs - 20, runs + 20, 24, image);
    setup.erode = 1'b1;
    setups.push_back(setup);
    frames.push_back(image);
    run_sequence(setups, frames);
    wait_drained();

    bound_cycles = window_bound_cycles();
    cycles = last_out_cycle - window_first_in;
    rate   = window_rate();
    bound  = real'(window_candidates) * 1000.0 / bound_cycles;
    $display("FIGURE rate3_candidates_per_kcycle %0d", int'(rate));
    $display("FIGURE rate3_bound_per_kcycle %0d", int'(bound));
    note($sformatf("rate3: %0d candidates in %0d cycles, the stated rate gives %0.0f", window_candidates, cycles, bound_cycles));
    if (real'(cycles) < 0.99 * bound_cycles) begin
      fail($sformatf("three-bank rows merged faster than min(4, B) allows: %0d cycles, bound %0.0f", cycles, bound_cycles));
    end
    if (real'(cycles) > 1.15 * bound_cycles) begin
      fail($sformatf("three-bank rows took %0d cycles, over 115%% of the stated %0.0f", cycles, bound_cycles));
    end
    check_errors("after the three-bank frames");

    // Each leaf alone reads one bank, with the segments before it unused
    for (int leaf = 0; leaf < MAX_SEGMENTS; leaf++) begin
      setup_t single = new_setup(1'b0, 16384, 1, 0, 13);
      for (int k = 0; k < leaf; k++) begin
        add_segment(single, 7, 0, 0);
      end
      add_segment(single, 0, 1, 1);
      setups.delete();
      frames.delete();
      image.delete();
      random_rows(16384, 16, runs / 2 - 10, runs / 2 + 10, 24, image);
      setups.push_back(single);
      frames.push_back(image);
      window_open();
      run_sequence(setups, frames);
      wait_drained();

      bound_cycles = window_bound_cycles();
      cycles       = last_out_cycle - window_first_in;
      note($sformatf("leaf %0d alone: %0d candidates in %0d cycles, the stated rate gives %0.0f",
                     leaf, window_candidates, cycles, bound_cycles));
      if (real'(cycles) > 1.15 * bound_cycles) begin
        fail($sformatf("rows read by leaf %0d alone took %0d cycles, over 115%% of the stated %0.0f", leaf, cycles, bound_cycles));
      end
    end
    check_errors("after the single-leaf frames");

    // The sign-off bench list is full at twelve runs, so the clipped frames
    // also run here
    test_clipped();
  endtask

  // ==========================================================================
  // Rate of candidates clipped at column 0
  // ==========================================================================

  // Segment k reads row offset k mod 8, so a row below the top seven reads
  // eight banks. The element is as high as its segments reach. Erosion takes
  // the bottom row as origin so that output row y waits for input row y, as
  // in dilation with origin 0, and the input never paces the output.
  function automatic setup_t clipped_setup(bit erode, int left, int right, int segments = MAX_SEGMENTS);
    int     height = (segments < 8) ? segments : 8;
    setup_t setup  = new_setup(erode, 16384, height, erode ? height - 1 : 0, 6);
    for (int k = 0; k < segments; k++) begin
      add_segment(setup, k % 8, left, right);
    end
    return setup;
  endfunction

  // A frame of equal rows
  function automatic frame_rows_t repeated_rows(run_list_t row, int rows);
    frame_rows_t image;
    for (int r = 0; r < rows; r++) begin
      image.push_back(row);
    end
    return image;
  endfunction

  // Two-pixel runs at a pitch of 8 columns
  function automatic run_list_t pitched_row(int first, int runs);
    run_list_t row;
    for (int k = 0; k < runs; k++) begin
      row.push_back('{first: first + 8 * k, last: first + 8 * k + 1});
    end
    return row;
  endfunction

  // One frame alone in the window, held to the stated rate
  task automatic clipped_window(string name, setup_t setup, frame_rows_t image, inout real worst);
    setup_t      setups[$];
    frame_rows_t frames[$];
    real         bound_cycles;
    real         ratio;
    longint      cycles;

    setups.push_back(setup);
    frames.push_back(image);
    wait_drained();
    window_open();
    run_sequence(setups, frames);
    wait_drained();

    bound_cycles = window_bound_cycles();
    cycles       = last_out_cycle - window_first_in;
    ratio        = real'(cycles) / bound_cycles;
    $display("FIGURE %s_candidates_per_kcycle %0d", name, int'(window_rate()));
    note($sformatf("%s: %0d candidates in %0d cycles, the stated rate gives %0.0f (%0.1f %%)",
                   name, window_candidates, cycles, bound_cycles, 100.0 * ratio));
    if (ratio < 0.99) begin
      fail($sformatf("%s merged faster than the stated rate allows: %0d cycles, bound %0.0f", name, cycles, bound_cycles));
    end
    if (ratio > 1.15) begin
      fail($sformatf("%s took %0d cycles, over 115%% of the stated %0.0f", name, cycles, bound_cycles));
    end
    if (ratio > worst) begin
      worst = ratio;
    end
  endtask

  task automatic test_clipped();
    setup_t      setup;
    run_list_t   row;
    frame_rows_t image;
    real         worst = 0.0;

    enable_input();
    source_gap_percent = 0;
    sink_force         = 1;

    // Every widened run starts at column 0
    setup = clipped_setup(1'b0, 16383, 0);
    row   = pitched_row(1000, 150);
    clipped_window("clipped_dilate", setup, repeated_rows(row, 14), worst);

    // The right extension clips every gap in erosion. A run at the line end
    // keeps the eroded rows from being empty.
    setup = clipped_setup(1'b1, 0, 16383);
    row.push_back('{first: 16000, last: 16383});
    clipped_window("clipped_erode", setup, repeated_rows(row, 14), worst);

    // The first 24 of 150 runs clipped
    setup = clipped_setup(1'b0, 200, 0);
    row   = pitched_row(10, 150);
    clipped_window("clipped_partial", setup, repeated_rows(row, 10), worst);

    // Five segments on five banks use leaves 0 to 4 only, so the leaves in
    // use are spread unevenly over the tree
    setup = clipped_setup(1'b0, 16383, 0, 5);
    row   = pitched_row(1000, 150);
    clipped_window("clipped_five", setup, repeated_rows(row, 14), worst);

    setup = clipped_setup(1'b1, 0, 16383, 5);
    row.push_back('{first: 16000, last: 16383});
    clipped_window("clipped_five_erode", setup, repeated_rows(row, 14), worst);

    // Rows of 80 to 240 runs, so that the five leaves of an output row give
    // different numbers of candidates
    setup = clipped_setup(1'b0, 16383, 0, 5);
    image.delete();
    for (int r = 0; r < 14; r++) begin
      image.push_back(pitched_row(1000, 80 + 40 * (r % 5)));
    end
    clipped_window("clipped_uneven", setup, image, worst);

    $display("FIGURE clipped_bound_percent %0d", int'($ceil(100.0 * worst)));
    check_errors("after the clipped frames");
  endtask

  // ==========================================================================
  // Dense rows and malformed runs
  // ==========================================================================

  task automatic queue_beats(bit [31:0] beats[$]);
    int   no_marks[int];
    frame model;
    queue_frame(beats, no_marks, no_marks, model);
  endtask

  function automatic bit [31:0] beat(bit [3:0] flags, int first, int last);
    return {flags, 14'(first), 14'(last)};
  endfunction

  task automatic test_dense_malformed();
    setup_t      setup = new_setup(1'b0, 16384, 2, 0, 10);
    run_list_t   image[$];
    bit [31:0]   beats[$];
    int          counts[5] = '{600, 100, 513, 512, 3};

    enable_input();
    source_gap_percent = 15;
    sink_ready_percent = 70;

    // Rows over 512 runs are cut and flagged, in both modes
    add_segment(setup, 0, 1, 1);
    add_segment(setup, 1, 0, 2);
    foreach (counts[r]) begin
      image.push_back(random_row(16384, counts[r], 8));
      if (image[r].size() != counts[r]) begin
        fail($sformatf("bench fault: dense row %0d has %0d runs", r, image[r].size()));
      end
    end
    apply_setup(setup);
    queue_rows(image);
    wait_drained();
    check_errors("after the dense dilation frame");
    setup.erode = 1'b1;
    apply_setup(setup);
    queue_rows(image);
    wait_drained();
    check_errors("after the dense erosion frame");

    // A run cut from a dense row still orders the runs after it
    setup = new_setup(1'b0, 16384, 1, 0, 11);
    add_segment(setup, 0, 0, 0);
    apply_setup(setup);
    image.delete();
    image.push_back(random_row(16000, MAX_RUNS, 8));
    beats_of_rows(image, beats);
    beats[beats.size() - 1][ROW_END]   = 1'b0;
    beats[beats.size() - 1][FRAME_END] = 1'b0;
    beats.push_back(beat(4'b0000, 16100, 16110));
    beats.push_back(beat(4'b0000, 16105, 16120));
    beats.push_back(beat(4'b1010, 16200, 16210));
    queue_beats(beats);
    wait_drained();
    check_errors("after the dense row with a run out of order");

    // Malformed runs are dropped while their flags still act
    beats.delete();
    setup = new_setup(1'b0, 1000, 1, 0, 11);
    add_segment(setup, 0, 0, 0);
    apply_setup(setup);
    beats.push_back(beat(4'b0000, 10, 20));
    beats.push_back(beat(4'b0000, 15, 30));
    beats.push_back(beat(4'b0000, 40, 35));
    beats.push_back(beat(4'b0000, 50, 60));
    beats.push_back(beat(4'b0000, 61, 70));
    beats.push_back(beat(4'b0000, 70, 80));
    beats.push_back(beat(4'b0000, 100, 200));
    beats.push_back(beat(4'b1000, 900, 1005));
    beats.push_back(beat(4'b1000, 5, 5));
    beats.push_back(beat(4'b1000, 999, 999));
    beats.push_back(beat(4'b1000, 20, 10));
    beats.push_back(beat(4'b0000, 0, 0));
    beats.push_back(beat(4'b1000, 16383, 16383));
    beats.push_back(beat(4'b1010, 1000, 1000));
    queue_beats(beats);
    wait_drained();
    check_errors("after the malformed frame");

    // EMPTY without ROW_END carries nothing, and FRAME_END alone ends the row
    setup = new_setup(1'b0, 200, 1, 0, 11);
    add_segment(setup, 0, 0, 0);
    apply_setup(setup);
    beats.delete();
    beats.push_back(beat(4'b0000, 10, 20));
    beats.push_back(beat(4'b0100, 15, 3));
    beats.push_back(beat(4'b0000, 30, 40));
    beats.push_back(beat(4'b1100, 35, 36));
    beats.push_back(beat(4'b0100, 199, 0));
    beats.push_back(beat(4'b0100, 500, 600));
    beats.push_back(beat(4'b0000, 5, 6));
    beats.push_back(beat(4'b1100, 2, 1));
    beats.push_back(beat(4'b1100, 0, 0));
    beats.push_back(beat(4'b0100, 7, 7));
    beats.push_back(beat(4'b0010, 100, 110));
    queue_beats(beats);
    wait_drained();
    check_errors("after the frame with EMPTY beats");

    // ERROR flags clear one at a time
    setup = new_setup(1'b0, 16384, 1, 0, 10);
    add_segment(setup, 0, 0, 0);
    apply_setup(setup);
    image.delete();
    image.push_back(random_row(16384, 520, 4));
    image.push_back(runs_of('{50, 40}));
    queue_rows(image);
    wait_drained();
    reg_check(REG_ERROR, 32'h3, "ERROR after a dense row and a malformed run");
    reg_write(REG_ERROR, 32'hFFFF_FFF9);
    reg_check(REG_ERROR, 32'h2, "ERROR after clearing RUN");
    reg_write(REG_ERROR, 32'h0);
    reg_check(REG_ERROR, 32'h2, "ERROR after writing 0");
    reg_write(REG_ERROR, 32'h2);
    reg_check(REG_ERROR, 32'h0, "ERROR after clearing DENSE");
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // Every access outcome around one core reset, against the stated rules
  task automatic judge_core_reset_access(ahb_op op, string what, realtime fall, realtime ready_by,
                                         bit [31:0] old_value, bit [31:0] new_value);
    if (op.aborted) begin
      fail($sformatf("%s: transfer aborted without a fabric reset", what));
    end else if (op.end_time < fall) begin
      if (op.error || (!op.write && op.rdata !== old_value)) begin
        fail($sformatf("%s before the reset: %s, 0x%08x", what, op.error ? "ERROR" : "OKAY", op.rdata));
      end
    end else if (op.address_time < fall) begin
      if (!op.error && !op.write && op.rdata !== old_value) begin
        fail($sformatf("%s in flight at the reset: OKAY with 0x%08x, not the old 0x%08x", what, op.rdata, old_value));
      end
    end else if (op.address_time >= ready_by && op.error) begin
      fail($sformatf("%s %0.1f ns after the core left reset still ends with ERROR", what, op.address_time - (fall + CORE_RESET_NS)));
    end else if (!op.error && !op.write && op.rdata !== new_value) begin
      fail($sformatf("%s after the reset: OKAY with 0x%08x, expected 0x%08x", what, op.rdata, new_value));
    end
  endtask

  // Core reset at a set delay into a LAST_COLUMN access
  task automatic core_reset_in_transfer(int delay_cycles, bit write);
    bit [31:0] old_value = 32'(random_range(0, 16382));
    bit [31:0] written   = old_value ^ 32'h3FFF;
    bit [31:0] value;
    bit        written_later = 1'b0;
    ahb_op     op = new(write, REG_LAST_COLUMN, written);
    ahb_op     first;
    realtime   fall;
    realtime   ready_by;

    reg_write(REG_LAST_COLUMN, old_value);
    ahb_pending.push_back(op);

    // A negative delay puts the reset into the address phase
    if (delay_cycles < 0) begin
      while (ahb_address_op != op) begin
        #0.5;
      end
      #2.0;
    end else begin
      wait_address_phase(op);
      wait_until(op.address_time + delay_cycles * clk_period_ns + 0.5
                 + 0.8 * (clk_period_ns - 1.0) * real'(random_range(0, 99)) / 100.0);
    end

    fall  = $realtime;
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    rst_n    = 1'b1;
    ready_by = $realtime + 2.0 * clk_period_ns + 4.0 * FCLK_PERIOD_NS;

    // An access in the first cycle after the release
    first = new(write, REG_LAST_COLUMN, written);
    ahb_pending.push_back(first);
    while (!op.done || !first.done) begin
      @(posedge fclk);
    end
    written_later = write && ((!first.error) || (!op.error && op.address_time >= fall));
    judge_core_reset_access(op, $sformatf("%s %0d cycles into the transfer", write ? "write" : "read", delay_cycles),
                            fall, ready_by, old_value, 32'h3FFF);
    judge_core_reset_access(first, "access just after the reset", fall, ready_by, old_value, 32'h3FFF);

    // Reads until the crossing has settled
    for (int attempt = 0; attempt < 20; attempt++) begin
      ahb_op poll = new(1'b0, REG_LAST_COLUMN, '0);
      ahb_run(poll);
      judge_core_reset_access(poll, "read after the reset", fall, ready_by, old_value, written_later ? written : 32'h3FFF);
      if (!poll.error) begin
        break;
      end
    end

    reg_check(REG_CTRL,    32'h0, "CTRL after a core reset");
    reg_check(REG_ERROR,   32'h0, "ERROR after a core reset");
    reg_check(REG_FRAMES,  32'h0, "FRAMES after a core reset");
    reg_check(REG_ELEMENT, 32'h0, "ELEMENT after a core reset");
    reg_check(REG_MODE,    32'h0, "MODE after a core reset");
    reg_read(REG_LAST_COLUMN, value);
    if (value !== (written_later ? written : 32'h3FFF)) begin
      fail($sformatf("LAST_COLUMN reads 0x%08x after a core reset", value));
    end
    shadow_write(REG_LAST_COLUMN, value);
  endtask

  // With test_mode high the pin resets the core without the synchronizer,
  // here in mid-traffic. The fabric is held in reset first, because test_mode
  // also moves the fabric registers onto clk.
  task automatic core_reset_in_test_mode();
    realtime fall;
    realtime core_fall;

    @(posedge clk);
    #(DRIVE_DELAY_NS);
    fall   = $realtime;
    frst_n = 1'b0;
    wait_cycles(1);
    #(DRIVE_DELAY_NS);
    test_mode = 1'b1;
    wait_cycles(2);
    #(DRIVE_DELAY_NS);
    rst_n     = 1'b0;
    core_fall = $realtime;
    repeat (8) begin
      @(posedge clk);
      if (rin_ready !== 1'b0 || rout_valid !== 1'b0) begin
        fail($sformatf("rin_ready %b, rout_valid %b during a core reset in test mode", rin_ready, rout_valid));
      end
    end
    #(DRIVE_DELAY_NS);
    test_mode = 1'b0;
    wait_until(core_fall + CORE_RESET_NS);
    rst_n = 1'b1;
    release_fabric_reset(fall);
    progress_paused = 1'b1;
    wait_cycles(100);
    progress_paused = 1'b0;
    bring_up();
  endtask

  task automatic test_core_reset();
    setup_t    setup = new_setup(1'b0, 16384, 3, 1, 5);
    setup_t    first_setup = new_setup(1'b1, 4000, 2, 0, 2);
    run_list_t image[$];
    int        total;
    int        length;
    ahb_op     timing;
    bit [31:0] junk[$];

    add_segment(first_setup, 0, 3, 1);
    add_segment(first_setup, 1, 0, 2);
    for (int k = 0; k < 5; k++) begin
      add_segment(setup, k % 3, random_range(0, 9), random_range(0, 9));
    end

    // The slot used after the reset holds other words before it
    for (int k = 0; k < SLOT_WORDS; k++) begin
      reg_write(segment_addr(5, k), random32());
    end
    apply_setup(first_setup);
    enable_input();
    source_gap_percent = 20;
    sink_ready_percent = 60;

    // Reset in mid-traffic, with the second of two frames half taken
    random_rows(4000, 8, 10, 40, 30, image);
    queue_rows(image);
    image.delete();
    random_rows(4000, 8, 10, 40, 30, image);
    total = frames_started + 2;
    queue_rows(image);
    wait_started(total, 40000);
    total = source_queue.size();
    while (source_queue.size() > total / 2) begin
      @(posedge clk);
    end
    #(0.5 + 0.9 * (clk_period_ns - 1.0) * real'(random_range(0, 99)) / 100.0);
    if (words_received == 0) begin
      note("no output word had left before the core reset");
    end
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    progress_paused = 1'b1;
    wait_cycles(100);
    progress_paused = 1'b0;
    bring_up();

    // The half-taken frame is discarded through its end, then a frame runs
    apply_setup(setup);
    reg_write(REG_CTRL, 32'h3);
    image.delete();
    random_rows(16384, 6, 20, 60, 40, image);
    queue_rows(image);
    wait_drained();
    reg_check(REG_CTRL, 32'h1, "CTRL after the discarded frame end");
    reg_check(REG_FRAMES, 32'h0001_0001, "FRAMES after one frame since the reset");

    // Reset in each cycle of a register transfer, with a beat waiting at rin
    timing = new(1'b0, REG_ID, '0);
    ahb_run(timing);
    length = int'((timing.end_time - timing.address_time) / clk_period_ns) + 3;
    note($sformatf("a register read takes %0.1f ns", timing.end_time - timing.address_time));
    disable_input();
    progress_paused    = 1'b1;
    ahb_idle_percent   = 0;
    ahb_other_percent  = 0;
    junk.push_back(beat(4'b1010, 0, 0));
    queue_discarded(junk);
    for (int delay = -1; delay <= length; delay++) begin
      core_reset_in_transfer(delay, (delay + 2) % 2);
    end

    // The element store must be written again before use
    apply_setup(setup);
    reg_write(REG_CTRL, 32'h3);
    progress_paused = 1'b0;
    image.delete();
    random_rows(16384, 6, 20, 60, 40, image);
    queue_rows(image);
    wait_drained();
    check_errors("after the core resets");

    // Core reset in test mode with a frame half taken
    image.delete();
    random_rows(16384, 6, 20, 60, 40, image);
    queue_rows(image);
    total = source_queue.size();
    while (source_queue.size() > total / 2) begin
      @(posedge clk);
    end
    core_reset_in_test_mode();
    apply_setup(setup);
    reg_write(REG_CTRL, 32'h3);
    image.delete();
    random_rows(16384, 6, 20, 60, 40, image);
    queue_rows(image);
    wait_drained();
    check_errors("after the core reset in test mode");
  endtask

  // ==========================================================================
  // Fabric reset
  // ==========================================================================

  bit stream_stop = 1'b0;

  task automatic background_stream(int width, int rows);
    stream_stop = 1'b0;
    fork
      begin
        while (!stream_stop) begin
          if (source_queue.size() < 60) begin
            run_list_t image[$];
            random_rows(width, rows, 5, 30, 40, image);
            queue_rows(image);
          end
          @(posedge clk);
        end
      end
    join_none
  endtask

  // Fabric reset at a set fclk cycle of an access to one SEGMENT word
  task automatic fabric_reset_in_transfer(int delay_cycles, bit write, int choice,
                                          inout longint beats_during, inout longint words_during);
    int        index  = delay_cycles % SLOT_WORDS;
    bit [11:0] target = segment_addr(15, index);
    bit [11:0] other  = segment_addr(14, index);
    bit [31:0] old_word = random32();
    bit [31:0] new_word = ~old_word;
    bit [31:0] other_word = random32();
    bit [31:0] value;
    ahb_op     op = new(write, target, new_word);
    ahb_op     first;
    realtime   fall;
    longint    beats_before;
    longint    words_before;

    reg_write(target, old_word);
    reg_write(other, other_word);
    ahb_pending.push_back(op);
    wait_address_phase(op);
    wait_until(op.address_time + delay_cycles * FCLK_PERIOD_NS + 2.0 + 16.0 * real'(random_range(0, 99)) / 100.0);

    fall         = $realtime;
    beats_before = beats_accepted;
    words_before = words_received;
    frst_n       = 1'b0;
    release_fabric_reset(fall);
    beats_during += beats_accepted - beats_before;
    words_during += words_received - words_before;

    // An access in the first fclk cycle after the release
    case (choice)
      0:       first = new(1'b0, REG_ID, '0);
      1:       first = new(1'b0, other, '0);
      default: first = new(1'b1, other, ~other_word);
    endcase
    ahb_run(first);
    if (first.error || first.aborted) begin
      fail($sformatf("access in the first cycle after the fabric reset ended with %s", first.error ? "ERROR" : "nothing"));
    end else if (choice == 0 && first.rdata !== ID_VALUE) begin
      fail($sformatf("ID read just after the fabric reset gives 0x%08x", first.rdata));
    end else if (choice == 1 && first.rdata !== other_word) begin
      fail($sformatf("SEGMENT read just after the fabric reset gives 0x%08x, expected 0x%08x", first.rdata, other_word));
    end
    if (choice == 2) begin
      shadow_write(other, ~other_word);
      reg_check(other, ~other_word, "SEGMENT written just after the fabric reset");
    end

    // A write cut by the reset may land whole or not at all
    reg_read(target, value);
    if (write ? (value !== old_word && value !== new_word) : value !== old_word) begin
      fail($sformatf("%s cut by a fabric reset %0d cycles in leaves 0x%08x (old 0x%08x, new 0x%08x)",
                     write ? "write" : "read", delay_cycles, value, old_word, new_word));
    end
    shadow_write(target, value);
  endtask

  task automatic test_fabric_reset();
    setup_t setup = new_setup(1'b0, 16384, 4, 2, 0);
    ahb_op  timing;
    int     length;
    longint beats_during = 0;
    longint words_during = 0;

    add_segment(setup, 0, 2, 2);
    add_segment(setup, 1, 1, 4);
    add_segment(setup, 2, 3, 0);
    add_segment(setup, 3, 2, 2);
    apply_setup(setup);
    enable_input();
    source_gap_percent = 10;
    sink_ready_percent = 80;
    ahb_idle_percent   = 0;
    ahb_other_percent  = 0;

    timing = new(1'b0, REG_ID, '0);
    ahb_run(timing);
    length = int'((timing.end_time - timing.address_time) / FCLK_PERIOD_NS) + 2;
    note($sformatf("a register read takes %0.1f ns", timing.end_time - timing.address_time));

    background_stream(16384, 6);
    wait_cycles(200);
    for (int delay = 0; delay <= length; delay++) begin
      for (int write = 0; write < 2; write++) begin
        fabric_reset_in_transfer(delay, write[0], (2 * delay + write) % 3, beats_during, words_during);
      end
    end
    stream_stop = 1'b1;
    wait_drained();

    note($sformatf("while frst_n was low: %0d beats in, %0d words out", beats_during, words_during));
    if (beats_during == 0 || words_during == 0) begin
      fail("the engine did not stream while the fabric was in reset");
    end
    check_errors("after the fabric resets");
  endtask

  // ==========================================================================
  // Both resets together
  // ==========================================================================

  task automatic test_both_resets();
    setup_t    setup = new_setup(1'b1, 3000, 3, 1, 6);
    run_list_t image[$];
    bit [31:0] junk[$];

    add_segment(setup, 0, 1, 2);
    add_segment(setup, 1, 2, 1);
    add_segment(setup, 2, 0, 0);
    ahb_idle_percent  = 0;
    ahb_other_percent = 0;

    // A full frame after the power-on resets
    apply_setup(setup);
    enable_input();
    source_gap_percent = 25;
    sink_ready_percent = 60;
    random_rows(3000, 8, 5, 40, 20, image);
    queue_rows(image);
    wait_drained();

    for (int trial = 0; trial < 4; trial++) begin
      ahb_op   op = new(1'b0, REG_LAST_COLUMN, '0);
      ahb_op   first;
      realtime fall;
      int      total;

      // Both resets in mid-frame and in mid-transfer
      image.delete();
      random_rows(3000, 8, 10, 40, 20, image);
      queue_rows(image);
      total = source_queue.size();
      while (source_queue.size() > total / 2) begin
        @(posedge clk);
      end
      ahb_pending.push_back(op);
      wait_address_phase(op);
      wait_until(op.address_time + 2 * trial * clk_period_ns + 3.0);
      fall   = $realtime;
      rst_n  = 1'b0;
      frst_n = 1'b0;
      fork
        begin
          #(CORE_RESET_NS);
          rst_n = 1'b1;
        end
        release_fabric_reset(fall);
      join_any

      // The fabric takes a transfer in its first cycle, answered with ERROR while the core is in reset
      first = new(1'b0, REG_ID, '0);
      ahb_run(first);
      if (first.aborted || (!first.error && first.rdata !== ID_VALUE)) begin
        fail($sformatf("access in the first cycle after both resets: %s 0x%08x",
                       first.aborted ? "lost" : "OKAY with", first.rdata));
      end
      wait (rst_n);
      progress_paused = 1'b1;
      bring_up();
      progress_paused = 1'b0;

      apply_setup(setup);
      reg_write(REG_CTRL, 32'h3);
      image.delete();
      random_rows(3000, 8, 5, 40, 20, image);
      queue_rows(image);
      wait_drained();
      reg_check(REG_FRAMES, 32'h0001_0001, "FRAMES after one frame since both resets");
    end
    check_errors("after both resets");
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic expect_error(bit write, bit [11:0] addr, bit [2:0] size, string what);
    ahb_op op = new(write, addr, 32'h0);
    op.wdata = random32();
    op.size  = size;
    ahb_run(op);
    if (!op.error) begin
      fail($sformatf("%s (%s of 0x%03x, HSIZE %0d) ended with OKAY", what, write ? "write" : "read", addr, size));
    end
  endtask

  task automatic check_shadow_registers(string what);
    reg_check(REG_MODE,        shadow_mode,        what);
    reg_check(REG_LAST_COLUMN, shadow_last_column, what);
    reg_check(REG_ELEMENT,     shadow_element,     what);
  endtask

  // A MODE write and the first beat of a frame, k cycles apart
  task automatic settings_against_first_beat(int delay_cycles, inout int new_seen, inout int old_seen);
    setup_t    setup = new_setup(1'b0, 64, 1, 0, 11);
    bit [31:0] beats[$];
    bit [31:0] slot_words[SLOT_WORDS];
    word_t     old_words[$];
    word_t     new_words[$];
    run_list_t image[$];
    element    old_shape;
    element    new_shape;
    frame      old_frame;
    frame      new_frame;
    ahb_op     op = new(1'b1, REG_MODE, 32'h1);
    int        mark = next_mark++;
    int        rows_seen = 0;
    bit        is_old = 1'b1;
    bit        is_new = 1'b1;

    add_segment(setup, 0, 1, 1);
    apply_setup(setup);
    image.push_back(runs_of('{10, 20, 23, 40}));
    image.push_back(runs_of('{5, 6}));
    beats_of_rows(image, beats);

    for (int k = 0; k < SLOT_WORDS; k++) begin
      slot_words[k] = shadow_store[11 * SLOT_WORDS + k];
    end
    old_shape = new(32'h0, shadow_last_column, shadow_element, slot_words);
    new_shape = new(32'h1, shadow_last_column, shadow_element, slot_words);
    old_frame = new(old_shape);
    new_frame = new(new_shape);
    old_frame.take_beats(beats);
    new_frame.take_beats(beats);
    old_frame.compute();
    new_frame.compute();
    old_frame.output_words(old_words);
    new_frame.output_words(new_words);

    sink_capture = 1'b1;
    captured_words.delete();
    ahb_pending.push_back(op);
    while (op.address_time == 0.0) begin
      @(posedge clk);
    end
    foreach (beats[k]) begin
      beat_t beat;
      beat.data  = beats[k];
      beat.first = (k == 0);
      beat.mark  = (k == 0) ? mark : 0;
      beat.delay = (k == 0) ? delay_cycles : 0;
      source_queue.push_back(beat);
    end
    while (!op.done || source_queue.size() > 0 || rows_seen < image.size()) begin
      @(posedge clk);
      rows_seen = 0;
      foreach (captured_words[k]) begin
        rows_seen += captured_words[k][ROW_END];
      end
    end
    wait_cycles(4);
    sink_capture = 1'b0;
    if (op.error) begin
      fail("MODE write ended with ERROR");
    end
    shadow_write(REG_MODE, 32'h1);

    if (captured_words.size() != old_words.size()) begin
      is_old = 1'b0;
    end
    if (captured_words.size() != new_words.size()) begin
      is_new = 1'b0;
    end
    foreach (captured_words[k]) begin
      if (k < old_words.size() && ((captured_words[k] ^ old_words[k].value) & old_words[k].care) != 0) begin
        is_old = 1'b0;
      end
      if (k < new_words.size() && ((captured_words[k] ^ new_words[k].value) & new_words[k].care) != 0) begin
        is_new = 1'b0;
      end
    end

    if (!is_old && !is_new) begin
      fail($sformatf("frame started %0d cycles after a MODE write matches neither the old nor the new mode", delay_cycles));
    end else if (is_old && mark_time[mark] > op.end_time) begin
      fail($sformatf("frame whose first beat came after the MODE write had ended used the old mode"));
    end else if (!is_old && mark_time[mark] < op.address_time) begin
      fail($sformatf("frame whose first beat came before the MODE write used the new mode"));
    end
    new_seen += !is_old;
    old_seen += is_old;
    reg_write(REG_MODE, 32'h0);
  endtask

  // A read of the ID first leaves its word in the response path, so a read
  // answered before its data is ready shows up as the ID
  task automatic segment_read_against_first_beat(int delay_cycles);
    int        slot     = int'(shadow_element[19:16]);
    int        index    = delay_cycles % MAX_SEGMENTS;
    ahb_op     op       = new(1'b0, REG_SEGMENT, '0);
    bit [31:0] expected = shadow_store[slot * SLOT_WORDS + index];
    bit [31:0] value;
    run_list_t image[$];

    op.addr = segment_addr(slot, index);
    reg_read(REG_ID, value);
    ahb_pending.push_back(op);
    wait_address_phase(op);
    image.push_back(runs_of('{10, 20, 40, 50}));
    queue_rows(image);
    source_queue[source_queue.size() - 2].delay = delay_cycles;
    while (!op.done) begin
      @(posedge clk);
    end
    if (op.error || op.rdata !== expected) begin
      fail($sformatf("SEGMENT[%0d] read %0d cycles before a first beat: %s with 0x%08x, expected 0x%08x",
                     slot * SLOT_WORDS + index, delay_cycles, op.error ? "ERROR" : "OKAY", op.rdata, expected));
    end
    wait_drained();
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] words[STORE_WORDS];
    ahb_op     ops[$];
    setup_t    setup;
    run_list_t image[$];
    int        new_seen = 0;
    int        old_seen = 0;
    int        last_old = -1;
    bit [31:0] frames_before;
    bit [31:0] junk[$];
    bit [11:0] unmapped[8] = '{12'h020, 12'h024, 12'h03C, 12'h100, 12'h3FC, 12'h800, 12'hC00, 12'hFFC};

    ahb_other_percent = 30;
    ahb_idle_percent  = 20;

    // Read-only registers ignore writes
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_check(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_STATUS, 32'h0, "STATUS after a write");
    reg_write(REG_FRAMES, 32'hFFFF_FFFF);
    reg_check(REG_FRAMES, 32'h0, "FRAMES after a write");

    // Read-write fields, with unlisted bits reading 0
    for (int trial = 0; trial < 4; trial++) begin
      value = (trial == 0) ? 32'hFFFF_FFFF : (trial == 1) ? 32'h0 : random32();
      reg_write(REG_MODE, value);
      reg_write(REG_LAST_COLUMN, ~value);
      reg_write(REG_ELEMENT, value ^ 32'h5A5A_5A5A);
      check_shadow_registers($sformatf("register read-back %0d", trial));
    end
    reg_write(REG_CTRL, 32'hFFFF_FFFC);
    reg_check(REG_CTRL, 32'h0, "CTRL with only unlisted bits written");
    reg_write(REG_CTRL, 32'h1);
    reg_check(REG_CTRL, 32'h1, "CTRL.ENABLE");
    reg_check(REG_STATUS, 32'h1, "STATUS with the input open and idle");
    disable_input();
    reg_check(REG_STATUS, 32'h0, "STATUS with the input closed");

    // Every SEGMENT word, all 32 bits, one at a time and in pipelined bursts
    for (int word = 0; word < STORE_WORDS; word++) begin
      words[word] = random32();
      reg_write(REG_SEGMENT + 12'(word * 4), words[word]);
    end
    for (int word = 0; word < STORE_WORDS; word++) begin
      reg_check(REG_SEGMENT + 12'(word * 4), words[word], "SEGMENT read-back");
    end
    for (int burst = 0; burst < 4; burst++) begin
      int start = random_range(0, STORE_WORDS - 8);
      ops.delete();
      for (int k = 0; k < 8; k++) begin
        ahb_op op = new(1'b1, REG_SEGMENT + 12'((start + k) * 4), 32'h0);
        op.wdata = random32();
        op.trans = (k == 0) ? TRANS_NONSEQ : TRANS_SEQ;
        ops.push_back(op);
      end
      for (int k = 0; k < 8; k++) begin
        ahb_op op = new(1'b0, REG_SEGMENT + 12'((start + k) * 4), '0);
        op.trans = (k == 0) ? TRANS_NONSEQ : TRANS_SEQ;
        ops.push_back(op);
      end
      ahb_run_all(ops);
      for (int k = 0; k < 8; k++) begin
        if (ops[k].error || ops[k + 8].error) begin
          fail("burst transfer ended with ERROR");
        end else if (ops[k + 8].rdata !== ops[k].wdata) begin
          fail($sformatf("burst read of SEGMENT[%0d] gives 0x%08x, written 0x%08x", start + k, ops[k + 8].rdata, ops[k].wdata));
        end
        words[start + k] = ops[k].wdata;
        shadow_write(ops[k].addr, ops[k].wdata);
      end
    end

    // IDLE and BUSY with HSEL high take no wait state
    ops.delete();
    for (int k = 0; k < 6; k++) begin
      ahb_op op = new(k % 2, REG_CTRL, 32'h0);
      op.trans = (k < 3) ? TRANS_IDLE : TRANS_BUSY;
      ops.push_back(op);
    end
    ahb_run_all(ops);
    foreach (ops[k]) begin
      if (ops[k].error || ops[k].waits != 0) begin
        fail($sformatf("%s transfer took %0d wait states", ops[k].trans == TRANS_IDLE ? "IDLE" : "BUSY", ops[k].waits));
      end
    end

    // Unmapped addresses, misaligned words and other sizes end with ERROR and change nothing
    foreach (unmapped[k]) begin
      expect_error(1'b0, unmapped[k], 3'd2, "unmapped read");
      expect_error(1'b1, unmapped[k], 3'd2, "unmapped write");
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b1, REG_MODE + 12'(offset), 3'd2, "misaligned write");
      expect_error(1'b0, REG_ID + 12'(offset), 3'd2, "misaligned read");
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b1, REG_MODE, 3'(size), "write of another size");
        expect_error(1'b1, REG_SEGMENT, 3'(size), "write of another size");
        expect_error(1'b0, REG_ID, 3'(size), "read of another size");
      end
    end
    check_shadow_registers("registers after refused writes");
    reg_check(REG_SEGMENT, words[0], "SEGMENT[0] after refused writes");
    reg_check(REG_ID, ID_VALUE, "ID after refused writes");

    // The engine at work: STATUS, FRAMES, element load, closed input
    setup = new_setup(1'b0, 2048, 4, 2, 12);
    for (int k = 0; k < MAX_SEGMENTS; k++) begin
      add_segment(setup, k % 4, random_range(0, 5), random_range(0, 5));
    end
    apply_setup(setup);
    enable_input();
    source_gap_percent = 10;
    sink_ready_percent = 80;

    // Element store written while the element is loaded: the frame keeps the old words
    random_rows(2048, 6, 10, 30, 20, image);
    queue_rows(image);
    wait_started(1, 20000);
    reg_read(REG_STATUS, value);
    note($sformatf("STATUS just after a first beat: 0x%08x", value));
    for (int k = 0; k < MAX_SEGMENTS; k++) begin
      reg_write(segment_addr(12, k), segment_word(random_range(0, 3), random_range(0, 5), random_range(0, 5)));
    end
    for (int k = 0; k < MAX_SEGMENTS; k++) begin
      reg_check(segment_addr(12, k), shadow_store[12 * SLOT_WORDS + k], "SEGMENT written during a load");
    end
    image.delete();
    random_rows(2048, 6, 10, 30, 20, image);
    queue_rows(image);
    wait_drained();

    // BUSY while a frame is held mid-way
    image.delete();
    random_rows(2048, 4, 10, 30, 20, image);
    queue_rows(image);
    delay_beat(10, 3000);
    progress_paused = 1'b1;
    wait_cycles(400);
    reg_read(REG_STATUS, value);
    if (value[2] !== 1'b1) begin
      fail($sformatf("STATUS is 0x%08x while a frame is held in the engine", value));
    end
    source_queue[0].delay = 0;
    progress_paused = 1'b0;
    wait_drained();
    wait_cycles(100);
    reg_check(REG_STATUS, 32'h1, "STATUS once the engine has emptied");
    reg_check(REG_FRAMES, 32'h0003_0003, "FRAMES after three frames");

    // A closed input takes no beat
    disable_input();
    progress_paused = 1'b1;
    image.delete();
    random_rows(2048, 3, 5, 10, 20, image);
    queue_rows(image);
    wait_cycles(300);
    reg_check(REG_STATUS, 32'h0, "STATUS with a beat waiting at a closed input");
    enable_input();
    progress_paused = 1'b0;
    wait_drained();

    // Clearing ENABLE in mid-frame pauses the frame
    image.delete();
    random_rows(2048, 4, 10, 20, 20, image);
    queue_rows(image);
    while (source_queue.size() > 30) begin
      @(posedge clk);
    end
    progress_paused = 1'b1;
    disable_input();
    wait_cycles(300);
    reg_check(REG_STATUS, 32'h4, "STATUS with a frame paused");
    enable_input();
    progress_paused = 1'b0;
    wait_drained();

    // RESYNC discards up to and including the next frame end
    disable_input();
    wait_drained();
    reg_read(REG_FRAMES, frames_before);
    for (int k = 0; k < 5; k++) begin
      junk.push_back(beat((k == 2) ? 4'b1000 : 4'b0000, 20 * k + 1, 20 * k + 9));
    end
    junk.push_back(beat(4'b1010, 200, 210));
    queue_discarded(junk);
    delay_beat(0, 2000);
    image.delete();
    random_rows(2048, 3, 5, 10, 20, image);
    queue_rows(image);
    progress_paused = 1'b1;
    reg_write(REG_CTRL, 32'h3);
    while (beats_accepted == 0 || source_queue[0].data != junk[5]) begin
      @(posedge clk);
    end
    wait_cycles(20);
    reg_check(REG_CTRL, 32'h3, "CTRL while beats are discarded");
    reg_read(REG_STATUS, value);
    if (value[1] !== 1'b1) begin
      fail($sformatf("STATUS is 0x%08x while beats are discarded", value));
    end
    source_queue[0].delay = 0;
    progress_paused = 1'b0;
    wait_drained();
    wait_cycles(50);
    reg_check(REG_CTRL, 32'h1, "CTRL after the discarded frame end");
    reg_check(REG_FRAMES, frames_before + 32'h0001_0001, "FRAMES after a frame behind discarded beats");

    // MODE written around the first beat of a frame
    source_gap_percent = 0;
    for (int delay = 0; delay <= 40; delay++) begin
      int was_old = old_seen;
      settings_against_first_beat(delay, new_seen, old_seen);
      if (old_seen > was_old) begin
        if (last_old != delay - 1 && new_seen > 0) begin
          fail($sformatf("a first beat %0d cycles after the MODE write used the old mode, after one that used the new", delay));
        end
        last_old = delay;
      end
    end
    note($sformatf("MODE write against a first beat: old mode in %0d frames, new in %0d", old_seen, new_seen));
    if (old_seen == 0 || new_seen == 0) begin
      fail("the sweep of a MODE write against a first beat did not see both outcomes");
    end

    // SEGMENT reads around the first beat of a frame, so that some meet the element load
    apply_setup(setup);
    for (int delay = 0; delay <= 30; delay++) begin
      segment_read_against_first_beat(delay);
    end
    check_errors("after the register checks");
  endtask
