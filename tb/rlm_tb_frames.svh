// ============================================================================
// rlm_tb_frames.svh
// Register shadow, element setup and frame stimulus
// ============================================================================

  typedef struct {
    bit        erode;
    int        width;
    int        height;
    int        origin;
    int        count;
    int        slot;
    bit [31:0] words[SLOT_WORDS];
  } setup_t;

  // ==========================================================================
  // Register shadow
  // ==========================================================================

  bit [31:0] shadow_mode        = 32'h0;
  bit [31:0] shadow_last_column = 32'h3FFF;
  bit [31:0] shadow_element     = 32'h0;
  bit [31:0] shadow_store [STORE_WORDS];
  bit        store_known  [STORE_WORDS];

  // Error flags that the frames since the last clear must have raised
  bit [2:0]  errors_expected = 3'b000;
  int        frames_queued   = 0;

  // The element store is undefined after a core reset
  function automatic void shadow_clear();
    shadow_mode        = 32'h0;
    shadow_last_column = 32'h3FFF;
    shadow_element     = 32'h0;
    errors_expected    = 3'b000;
    for (int word = 0; word < STORE_WORDS; word++) begin
      store_known[word] = 1'b0;
    end
  endfunction

  function automatic void shadow_write(bit [11:0] addr, bit [31:0] data);
    if (addr >= REG_SEGMENT && addr < REG_SEGMENT + 12'h400) begin
      shadow_store[(addr - REG_SEGMENT) >> 2] = data;
      store_known[(addr - REG_SEGMENT) >> 2]  = 1'b1;
    end else if (addr == REG_MODE) begin
      shadow_mode = data & 32'h1;
    end else if (addr == REG_LAST_COLUMN) begin
      shadow_last_column = data & 32'h3FFF;
    end else if (addr == REG_ELEMENT) begin
      shadow_element = data & ELEMENT_MASK;
    end else if (addr == REG_ERROR) begin
      errors_expected &= ~data[2:0];
    end
  endfunction

  function automatic bit [11:0] segment_addr(int slot, int index);
    return REG_SEGMENT + 12'((slot * SLOT_WORDS + index) * 4);
  endfunction

  // Bit 31 is not used, so it carries noise
  function automatic bit [31:0] segment_word(int offset, int left, int right);
    bit [31:0] word;
    word[31]    = random32() % 2;
    word[30:28] = 3'(offset);
    word[27:14] = 14'(left);
    word[13:0]  = 14'(right);
    return word;
  endfunction

  function automatic bit [31:0] element_word(int count, int height, int origin, int slot);
    bit [31:0] word = '0;
    word[4:0]   = 5'(count);
    word[10:8]  = 3'(height - 1);
    word[14:12] = 3'(origin);
    word[19:16] = 4'(slot);
    return word;
  endfunction

  function automatic setup_t new_setup(bit erode, int width, int height, int origin, int slot);
    setup_t setup;
    setup.erode  = erode;
    setup.width  = width;
    setup.height = height;
    setup.origin = origin;
    setup.count  = 0;
    setup.slot   = slot;
    for (int k = 0; k < SLOT_WORDS; k++) begin
      setup.words[k] = '0;
    end
    return setup;
  endfunction

  function automatic void add_segment(ref setup_t setup, input int offset, input int left, input int right);
    setup.words[setup.count] = segment_word(offset, left, right);
    setup.count++;
  endfunction

  // Writes only what differs from the shadow
  task automatic apply_setup(setup_t setup);
    bit [31:0] element = element_word(setup.count, setup.height, setup.origin, setup.slot);
    int        used    = (setup.count > MAX_SEGMENTS) ? MAX_SEGMENTS : setup.count;

    for (int k = 0; k < used; k++) begin
      int word = setup.slot * SLOT_WORDS + k;
      if (!store_known[word] || shadow_store[word] != setup.words[k]) begin
        reg_write(segment_addr(setup.slot, k), setup.words[k]);
      end
    end
    if (shadow_mode != 32'(setup.erode)) begin
      reg_write(REG_MODE, 32'(setup.erode));
    end
    if (shadow_last_column != 32'(setup.width - 1)) begin
      reg_write(REG_LAST_COLUMN, 32'(setup.width - 1));
    end
    if (shadow_element != element) begin
      reg_write(REG_ELEMENT, element);
    end
  endtask

  // ==========================================================================
  // Frame stimulus
  // ==========================================================================

  // One run in each of runs_wanted equal slots of the line; a run may fill
  // its slot, so abutting runs occur
  function automatic run_list_t random_row(int width, int runs_wanted, int longest);
    run_list_t runs;
    int        pitch;

    if (runs_wanted > width) begin
      runs_wanted = width;
    end
    if (runs_wanted <= 0) begin
      return runs;
    end
    pitch = width / runs_wanted;
    if (longest > pitch) begin
      longest = pitch;
    end
    for (int k = 0; k < runs_wanted; k++) begin
      int length = random_range(1, longest);
      int first  = k * pitch + random_range(0, pitch - length);
      runs.push_back('{first: first, last: first + length - 1});
    end
    return runs;
  endfunction

  // Beats of a frame, with its flags set as the input format asks
  function automatic void beats_of_rows(run_list_t rows[$], ref bit [31:0] beats[$]);
    foreach (rows[r]) begin
      bit last_row = (r == rows.size() - 1);
      if (rows[r].size() == 0) begin
        bit [31:0] beat = '0;
        beat[ROW_END]   = 1'b1;
        beat[EMPTY]     = 1'b1;
        beat[FRAME_END] = last_row;
        beats.push_back(beat);
      end
      foreach (rows[r][k]) begin
        bit [31:0] beat = '0;
        bit        ends = (k == rows[r].size() - 1);
        beat[ROW_END]   = ends;
        beat[FRAME_END] = ends && last_row;
        beat[27:14]     = 14'(rows[r][k].first);
        beat[13:0]      = 14'(rows[r][k].last);
        beats.push_back(beat);
      end
    end
  endfunction

  int     frames_made   = 0;
  longint window_candidates = 0;

  // Queues a frame under the settings that the shadow holds now
  task automatic queue_frame(bit [31:0] beats[$], int beat_marks[int], int row_marks[int], output frame model);
    bit [31:0] slot_words[SLOT_WORDS];
    word_t     words[$];
    element    shape;
    int        slot  = int'(shadow_element[19:16]);
    int        count = int'(shadow_element[4:0]);
    int        row   = 0;
    bit        row_open = 1'b0;

    if (count > MAX_SEGMENTS) begin
      count = MAX_SEGMENTS;
    end
    for (int k = 0; k < SLOT_WORDS; k++) begin
      slot_words[k] = shadow_store[slot * SLOT_WORDS + k];
      if (k < count && !store_known[slot * SLOT_WORDS + k]) begin
        fail($sformatf("bench fault: segment %0d of slot %0d used before it was written", k, slot));
      end
    end

    shape = new(shadow_mode, shadow_last_column, shadow_element, slot_words);
    model = new(shape);
    model.take_beats(beats);
    model.compute();
    model.output_words(words);

    frames_made++;
    frames_queued++;
    window_candidates += model.total_candidates;
    errors_expected   |= {shape.bad, model.dense_error, model.run_error};

    foreach (words[k]) begin
      expected_t expected;
      expected.word  = words[k];
      expected.frame = frames_made;
      expected.row   = row;
      expected.mark  = (!row_open && row_marks.exists(row)) ? row_marks[row] : 0;
      expected_words.push_back(expected);
      row_open = !words[k].value[ROW_END];
      if (words[k].value[ROW_END]) begin
        row++;
      end
    end

    foreach (beats[k]) begin
      beat_t beat;
      beat.data  = beats[k];
      beat.mark  = beat_marks.exists(k) ? beat_marks[k] : 0;
      beat.first = (k == 0);
      beat.delay = 0;
      source_queue.push_back(beat);
    end
  endtask

  frame window_frames[$];

  task automatic queue_rows(run_list_t rows[$]);
    bit [31:0] beats[$];
    int        no_marks[int];
    frame      model;
    beats_of_rows(rows, beats);
    queue_frame(beats, no_marks, no_marks, model);
    window_frames.push_back(model);
  endtask

  // Beats that the engine must discard, so no output is expected
  function automatic void queue_discarded(bit [31:0] beats[$]);
    foreach (beats[k]) begin
      beat_t beat;
      beat.data  = beats[k];
      beat.mark  = 0;
      beat.first = 1'b0;
      beat.delay = 0;
      source_queue.push_back(beat);
    end
  endfunction

  // Rows of a frame with a random number of runs each
  function automatic void random_rows(int width, int height, int fewest, int most, int longest,
                                      ref run_list_t rows[$]);
    for (int r = 0; r < height; r++) begin
      rows.push_back(random_row(width, random_range(fewest, most), longest));
    end
  endfunction

  // The same runs in every row
  function automatic void stripe_rows(int width, int height, int runs, int longest, ref run_list_t rows[$]);
    run_list_t row = random_row(width, runs, longest);
    for (int r = 0; r < height; r++) begin
      rows.push_back(row);
    end
  endfunction

  // Frames back to back: each setup is written once the frame before has started
  typedef run_list_t frame_rows_t[$];

  task automatic run_sequence(setup_t setups[$], frame_rows_t frames[$]);
    int started = frames_started;
    foreach (frames[f]) begin
      if (f > 0) begin
        while (frames_started < started + f) begin
          @(posedge clk);
        end
      end
      apply_setup(setups[f]);
      queue_rows(frames[f]);
    end
  endtask

  // ==========================================================================
  // Throughput window
  // ==========================================================================

  function automatic void window_open();
    window_first_in   = -1;
    window_candidates = 0;
    window_frames.delete();
  endfunction

  function automatic real window_rate();
    longint cycles = last_out_cycle - window_first_in;
    if (window_first_in < 0 || cycles <= 0) begin
      return 0.0;
    end
    return real'(window_candidates) * 1000.0 / real'(cycles);
  endfunction

  // Cycles of the window's rows at the stated max(N / min(4, B), M / 2, K),
  // where input row r lies in bank r mod 9 and K is the most candidates that
  // one bank gives
  function automatic real window_bound_cycles();
    real total = 0.0;
    foreach (window_frames[f]) begin
      frame model  = window_frames[f];
      int   height = model.result.size();
      for (int y = 0; y < height; y++) begin
        bit        read[int];
        int        banks;
        run_list_t out = runs_of_row(model.result[y], model.shape.width);
        real       merge;
        foreach (model.shape.segments[i]) begin
          int source = model.shape.erode ? y - model.shape.origin + model.shape.segments[i].offset
                                         : y + model.shape.origin - model.shape.segments[i].offset;
          if (source >= 0 && source < height) begin
            read[source % 9] = 1'b1;
          end
        end
        banks = read.num();
        merge = (banks == 0) ? 0.0 : real'(model.candidates[y]) / real'((banks < 4) ? banks : 4);
        merge = (real'(model.bank_candidates[y]) > merge) ? real'(model.bank_candidates[y]) : merge;
        total += (merge > real'(out.size()) / 2.0) ? merge : real'(out.size()) / 2.0;
      end
    end
    return total;
  endfunction

  // ==========================================================================
  // Error register
  // ==========================================================================

  task automatic check_errors(string what);
    reg_check(REG_ERROR, {29'h0, errors_expected}, what);
    reg_write(REG_ERROR, 32'h7);
  endtask
