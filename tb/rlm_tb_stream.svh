// ============================================================================
// rlm_tb_stream.svh
// Run source, output check, pixel bus and reset monitors
// ============================================================================

  typedef struct {
    bit [31:0] data;
    int        mark;
    bit        first;
    int        delay;
  } beat_t;

  typedef struct {
    word_t word;
    int    frame;
    int    row;
    int    mark;
  } expected_t;

  // ==========================================================================
  // Shared state
  // ==========================================================================

  bit        reset_seen      = 1'b0;
  bit        input_enabled   = 1'b0;
  int        core_resets     = 0;
  longint    last_progress   = 0;
  bit        progress_paused = 1'b0;
  longint    mark_cycle[int];
  realtime   mark_time[int];
  int        next_mark       = 1;

  // ==========================================================================
  // Run input source
  // ==========================================================================

  beat_t     source_queue[$];
  int        source_gap_percent = 20;
  bit        source_hold        = 1'b0;
  int        frames_started     = 0;
  longint    beats_accepted     = 0;
  longint    window_first_in    = -1;

  initial begin : run_source
    bit    presented = 1'b0;
    beat_t beat;
    forever begin
      @(posedge clk);
      if (rin_valid && rin_ready) begin
        beat = source_queue.pop_front();
        beats_accepted++;
        last_progress = cycle;
        if (beat.mark != 0) begin
          mark_cycle[beat.mark] = cycle;
          mark_time[beat.mark]  = $realtime;
        end
        if (beat.first) begin
          frames_started++;
        end
        if (window_first_in < 0) begin
          window_first_in = cycle;
        end
        presented = 1'b0;
      end

      #(DRIVE_DELAY_NS);

      // Valid stays up with the same beat until it is taken
      if (!presented) begin
        if (source_queue.size() > 0 && source_queue[0].delay > 0) begin
          source_queue[0].delay--;
        end else if (source_queue.size() > 0 && !source_hold && !chance(source_gap_percent)) begin
          presented = 1'b1;
        end
      end
      rin_valid = presented;
      rin_data  = presented ? source_queue[0].data : random32();
    end
  end

  // ==========================================================================
  // Output check
  // ==========================================================================

  expected_t expected_words[$];
  int        sink_ready_percent = 80;
  int        sink_force         = -1;
  bit        sink_capture       = 1'b0;
  bit [31:0] captured_words[$];
  longint    words_received     = 0;
  longint    last_out_cycle     = 0;

  function automatic void take_word(bit [31:0] word, bit second);
    expected_t expected;

    if (!word[VALID] && !word[ROW_END]) begin
      if (!second) begin
        fail($sformatf("word 0 of an output beat is empty (0x%08x)", word));
      end else if (word != 32'h0) begin
        fail($sformatf("pad word is 0x%08x, not zero", word));
      end
      return;
    end

    words_received++;
    if (sink_capture) begin
      captured_words.push_back(word);
      return;
    end
    if (expected_words.size() == 0) begin
      fail($sformatf("output word 0x%08x with none expected", word));
      return;
    end

    expected = expected_words.pop_front();
    if (((word ^ expected.word.value) & expected.word.care) != 0) begin
      fail($sformatf("frame %0d row %0d: output word 0x%08x, expected 0x%08x (%s)",
                     expected.frame, expected.row, word, expected.word.value, describe_word(expected.word.value)));
    end
    if (expected.mark != 0) begin
      mark_cycle[expected.mark] = cycle;
      mark_time[expected.mark]  = $realtime;
    end
  endfunction

  function automatic string describe_word(bit [31:0] word);
    string text = $sformatf("[%0d,%0d]", word[27:14], word[13:0]);
    if (word[ROW_END]) begin
      text = {text, " row end"};
    end
    if (!word[VALID]) begin
      text = {text, " no run"};
    end
    if (word[FRAME_END]) begin
      text = {text, " frame end"};
    end
    if (word[DENSE]) begin
      text = {text, " dense"};
    end
    return text;
  endfunction

  initial begin : run_sink
    bit        stalled   = 1'b0;
    bit [63:0] held_data = '0;
    forever begin
      @(posedge clk);
      if (reset_seen && rst_n) begin
        if (stalled && !(rout_valid === 1'b1 && rout_data === held_data)) begin
          fail("rout_valid fell or rout_data changed before the beat was taken");
        end
        stalled   = rout_valid && !rout_ready;
        held_data = rout_data;
        if (rout_valid && rout_ready) begin
          take_word(rout_data[31:0], 1'b0);
          take_word(rout_data[63:32], 1'b1);
          last_out_cycle = cycle;
          last_progress  = cycle;
        end
      end else begin
        stalled = 1'b0;
      end

      #(DRIVE_DELAY_NS);
      rout_ready = (sink_force >= 0) ? sink_force[0] : chance(sink_ready_percent);
    end
  end

  // ==========================================================================
  // Pixel bus and ports in reset
  // ==========================================================================

  bit [159:0] pixel_sent [2];
  int         pixel_cycles = 0;

  function automatic bit [159:0] random_pixels();
    bit [159:0] word;
    for (int part = 0; part < 5; part++) begin
      word[part*32 +: 32] = random32();
    end
    return word;
  endfunction

  // pix_out at an edge equals pix_in as sampled two edges before
  initial begin : pixel_check
    forever begin
      @(posedge clk);
      if (pixel_cycles >= 3 && pix_out !== pixel_sent[1]) begin
        fail($sformatf("pix_out differs from pix_in of two cycles before (bits 31:0 0x%08x, expected 0x%08x)",
                       pix_out[31:0], pixel_sent[1][31:0]));
      end
      pixel_sent[1] = pixel_sent[0];
      pixel_sent[0] = pix_in;
      pixel_cycles++;
      #(DRIVE_DELAY_NS);
      pix_in = random_pixels();
    end
  end

  always @(posedge clk) begin
    if (reset_seen) begin
      if (!rst_n && (rin_ready !== 1'b0 || rout_valid !== 1'b0)) begin
        fail($sformatf("rin_ready %b, rout_valid %b during the core reset", rin_ready, rout_valid));
      end
      if (!input_enabled && rin_ready !== 1'b0) begin
        fail("rin_ready high while CTRL.ENABLE is not set");
      end
    end
  end

  // Both handshakes drop as the core reset is asserted
  always @(negedge rst_n) begin
    reset_seen    = 1'b1;
    input_enabled = 1'b0;
    core_resets++;
    expected_words.delete();
    captured_words.delete();
    shadow_clear();
    #0.1;
    if (rin_ready !== 1'b0 || rout_valid !== 1'b0) begin
      fail($sformatf("rin_ready %b, rout_valid %b just after rst_n fell", rin_ready, rout_valid));
    end
  end

  // ==========================================================================
  // Progress watchdog and draining
  // ==========================================================================

  always @(posedge clk) begin
    if (source_queue.size() == 0 && expected_words.size() == 0) begin
      last_progress = cycle;
    end else if (!progress_paused && cycle - last_progress > progress_limit) begin
      fail($sformatf("watchdog: no beat taken or output word for %0d cycles (%0d beats queued, %0d words expected)",
                     progress_limit, source_queue.size(), expected_words.size()));
      finish_run();
    end
  end

  task automatic wait_drained();
    while (source_queue.size() > 0 || expected_words.size() > 0) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask
