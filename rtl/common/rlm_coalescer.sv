// ============================================================================
// rlm_coalescer.sv
// Run joining, complement and packing into output words
// ============================================================================

module rlm_coalescer
  import rlm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [LANE_COUNT_W-1:0]      in_count,
  input  logic [LANES-1:0][CAND_W-1:0] in_data,
  output logic [FREE_W-1:0]            in_free,

  input  logic                         desc_push,
  input  logic                         desc_erode,
  input  logic [COLUMN_W-1:0]          desc_last_column,
  input  logic                         desc_frame_end,
  input  logic                         desc_dense,
  output logic                         desc_space,

  output logic [LANE_COUNT_W-1:0]      out_count,
  output logic [LANES-1:0][31:0]       out_word,
  input  logic                         out_space,
  output logic                         frame_done
);

  localparam int DESC_DEPTH = 8;
  localparam int DESC_W     = 4;
  localparam int BODY_W     = 3;
  localparam int POSITIONS  = LANES + 1;
  localparam int ELEMENTS   = LANES + 1;
  localparam int SOURCES    = LANES + 1;

  // All ones stands for column -1, so a gap after it starts at column 0
  localparam logic [COLUMN_W-1:0] NO_COLUMN = '1;

  typedef struct packed {
    logic                erode;
    logic [COLUMN_W-1:0] last_column;
    logic                frame_end;
    logic                dense;
  } descriptor_t;

  // A slot holds a run [low, high], or with complement set the gap
  // [low + 1, high - 1] between two runs
  typedef struct packed {
    logic                row_end;
    logic                valid;
    logic                frame_end;
    logic                dense;
    logic                complement;
    logic [COLUMN_W-1:0] low;
    logic [COLUMN_W-1:0] high;
  } slot_t;

  // ==========================================================================
  // Descriptor FIFO
  // ==========================================================================

  descriptor_t       desc_new;
  descriptor_t       head;
  descriptor_t       head_next;
  descriptor_t       body [DESC_DEPTH];
  logic [BODY_W-1:0] body_read;
  logic [BODY_W-1:0] body_write;
  logic              body_empty;
  logic              body_push;
  logic              head_load;
  logic [DESC_W-1:0] desc_count;
  logic [DESC_W-1:0] count_held;
  logic [DESC_W-1:0] count_popped;
  logic              space_held;
  logic              desc_pop;
  logic              head_valid;
  logic              head_clk;
  logic              body_clk;

  assign desc_new.erode       = desc_erode;
  assign desc_new.last_column = desc_last_column;
  assign desc_new.frame_end   = desc_frame_end;
  assign desc_new.dense       = desc_dense;

  // The pop decision comes late in the cycle, so it only selects between
  // next values that are formed from registers and inputs beforehand.
  // The head is a register of its own, and the descriptors behind it wait in
  // a ring that a push writes whenever the head is full, pop or not.
  assign body_empty = body_write == body_read;
  assign body_push  = desc_push && head_valid;
  assign head_next  = body_empty ? desc_new : body[body_read];
  assign head_load  = desc_pop || (desc_push && !head_valid);

  rlm_clock_gate u_body_gate (
    .clk         (clk),
    .enable      (body_push || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (body_clk)
  );

  always_ff @(posedge body_clk) begin
    for (int i = 0; i < DESC_DEPTH; i++) begin
      if (body_push && body_write == BODY_W'(i)) begin
        body[i] <= desc_new;
      end
    end
  end

  rlm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_valid) begin
      head <= head_next;
    end else begin
      head <= desc_new;
    end
  end

  // Count, space and pointers
  assign count_held   = desc_count + DESC_W'(desc_push);
  assign count_popped = count_held - 1'b1;
  assign space_held   = count_held != DESC_W'(DESC_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_count <= '0;
      desc_space <= 1'b1;
      head_valid <= 1'b0;
      body_read  <= '0;
      body_write <= '0;
    end else begin
      desc_count <= desc_pop ? count_popped : count_held;
      desc_space <= desc_pop || space_held;
      head_valid <= desc_pop ? (count_popped != '0) : (count_held != '0);
      if (body_push) begin
        body_write <= body_write + 1'b1;
      end
      if (desc_pop && (!body_empty || body_push)) begin
        body_read <= body_read + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Input queue
  // ==========================================================================

  logic [CAND_W-1:0]       queue_entry [QUEUE_DEPTH];
  logic [CAND_W-1:0]       queue_next  [QUEUE_DEPTH];
  logic [FREE_W-1:0]       queue_count;
  logic [FREE_W-1:0]       queue_kept;
  logic [FREE_W-1:0]       queue_count_next;
  logic [LANE_COUNT_W-1:0] take_count;
  logic                    queue_clk;

  assign queue_kept       = queue_count - FREE_W'(take_count);
  assign queue_count_next = queue_kept + FREE_W'(in_count);

  // Entries behind the kept ones load every lane, so in_count selects no
  // data and only the count waits for it
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_next[i] = queue_entry[i];
      for (int shift = 1; shift <= LANES; shift++) begin
        if (i + shift < QUEUE_DEPTH && int'(take_count) == shift) begin
          queue_next[i] = queue_entry[i + shift];
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (int'(queue_kept) + lane == i) begin
          queue_next[i] = in_data[lane];
        end
      end
    end
  end

  rlm_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (take_count != '0 || in_count != '0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_entry[i] <= queue_next[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      in_free     <= '0;
    end else begin
      queue_count <= queue_count_next;
      in_free     <= FREE_W'(QUEUE_DEPTH) - queue_count_next;
    end
  end

  // ==========================================================================
  // Window
  // ==========================================================================

  logic [LANES-1:0]               window_marker;
  logic [LANES-1:0][COLUMN_W-1:0] window_first;
  logic [LANES-1:0][COLUMN_W-1:0] window_last;
  logic [LANES-1:0]               window_first_zero;
  logic [LANES-1:0]               take;
  logic [LANES-1:0]               end_at;
  logic                           row_end;
  logic                           stall;
  logic                           chain;

  for (genvar j = 0; j < LANES; j++) begin : g_window
    assign window_marker[j]     = queue_entry[j][CAND_MARKER];
    assign window_first[j]      = queue_entry[j][RUN_FIRST_LSB +: COLUMN_W];
    assign window_last[j]       = queue_entry[j][RUN_LAST_LSB +: COLUMN_W];
    assign window_first_zero[j] = window_first[j] == '0;
  end

  assign stall = !out_space || !head_valid;

  // One row per cycle. In erosion a row end can give two words, so a marker
  // in the last position waits for the next cycle to keep four words at most.
  always_comb begin
    chain = !stall;
    for (int j = 0; j < LANES; j++) begin
      take[j] = chain && FREE_W'(j) < queue_count && !(head.erode && j == LANES - 1 && window_marker[j]);
      chain   = take[j] && !window_marker[j];
    end
  end

  assign end_at   = take & window_marker;
  assign row_end  = |end_at;
  assign desc_pop = row_end;

  always_comb begin
    take_count = '0;
    for (int j = 0; j < LANES; j++) begin
      take_count = take_count + LANE_COUNT_W'(take[j]);
    end
  end

  // ==========================================================================
  // Join
  // ==========================================================================

  // Open run and the last column of the closed run before it
  logic                cur_valid;
  logic [COLUMN_W-1:0] cur_first;
  logic [COLUMN_W-1:0] cur_last;
  logic [COLUMN_W-1:0] prev_last;

  // Element 0 is the open run, element x the candidate at position x - 1
  logic [ELEMENTS-1:0][COLUMN_W-1:0] element;
  logic [ELEMENTS-1:0][ELEMENTS-1:0] beats;
  logic [ELEMENTS-1:0]               at_end;

  assign element[0] = cur_last;

  for (genvar x = 1; x < ELEMENTS; x++) begin : g_element
    assign element[x] = window_last[x - 1];
  end

  // Largest last column, later element on a tie
  for (genvar x = 0; x < ELEMENTS; x++) begin : g_beats
    for (genvar y = 0; y < ELEMENTS; y++) begin : g_pair
      if (x > y) begin : g_after
        assign beats[x][y] = element[x] >= element[y];
      end else if (x < y) begin : g_before
        assign beats[x][y] = element[y] < element[x];
      end else begin : g_same
        assign beats[x][y] = 1'b1;
      end
    end
    assign at_end[x] = element[x] >= head.last_column;
  end

  // Position j sees the open run and the candidates before it
  logic [POSITIONS-1:0][ELEMENTS-1:0] max_select;
  logic [POSITIONS-1:0][COLUMN_W-1:0] run_last;
  logic [POSITIONS-1:0]               run_reach;
  logic [POSITIONS-1:0]               open_before;

  always_comb begin
    for (int j = 0; j < POSITIONS; j++) begin
      for (int x = 0; x < ELEMENTS; x++) begin
        max_select[j][x] = (x == 0) ? cur_valid : (x <= j);
        for (int y = 0; y < ELEMENTS; y++) begin
          if (y == 0 && x != 0) begin
            max_select[j][x] = max_select[j][x] && (!cur_valid || beats[x][y]);
          end else if (y != 0 && y != x && y <= j) begin
            max_select[j][x] = max_select[j][x] && beats[x][y];
          end
        end
      end
      run_last[j]  = '0;
      run_reach[j] = 1'b0;
      for (int x = 0; x < ELEMENTS; x++) begin
        run_last[j]  = run_last[j] | ({COLUMN_W{max_select[j][x]}} & element[x]);
        run_reach[j] = run_reach[j] | (max_select[j][x] && at_end[x]);
      end
      open_before[j] = cur_valid || j > 0;
    end
  end

  // A candidate closes the open run when it starts beyond last + 1
  logic [LANES-1:0][ELEMENTS-1:0] beyond;
  logic [LANES-1:0]               closes;
  logic [LANES-1:0]               opens;

  for (genvar j = 0; j < LANES; j++) begin : g_close
    for (genvar x = 0; x < ELEMENTS; x++) begin : g_element
      if (x <= j) begin : g_seen
        assign beyond[j][x] = {1'b0, window_first[j]} > {1'b0, element[x]} + 1'b1;
      end else begin : g_unseen
        assign beyond[j][x] = 1'b0;
      end
    end
    assign closes[j] = !window_marker[j] && open_before[j] && |(max_select[j] & beyond[j]);
    assign opens[j]  = !window_marker[j] && (closes[j] || !open_before[j]);
  end

  // First column of the open run and last column of the run before it, picked
  // one-hot from the latest opening and closing candidates
  logic [POSITIONS-1:0][LANES-1:0]    latest_open;
  logic [POSITIONS-1:0][LANES-1:0]    latest_close;
  logic [POSITIONS-1:0][COLUMN_W-1:0] run_first;
  logic [POSITIONS-1:0]               run_first_zero;
  logic [POSITIONS-1:0][COLUMN_W-1:0] prior_last;
  logic [POSITIONS-1:0]               prior_none;

  always_comb begin
    for (int j = 0; j < POSITIONS; j++) begin
      for (int i = 0; i < LANES; i++) begin
        latest_open[j][i]  = i < j && opens[i];
        latest_close[j][i] = i < j && closes[i];
        for (int k = 0; k < LANES; k++) begin
          if (k > i && k < j) begin
            latest_open[j][i]  = latest_open[j][i] && !opens[k];
            latest_close[j][i] = latest_close[j][i] && !closes[k];
          end
        end
      end
      run_first[j]      = {COLUMN_W{latest_open[j] == '0}} & cur_first;
      run_first_zero[j] = latest_open[j] == '0 && cur_first == '0;
      prior_last[j]     = {COLUMN_W{latest_close[j] == '0}} & prev_last;
      prior_none[j]     = latest_close[j] == '0 && prev_last == NO_COLUMN;
      for (int i = 0; i < LANES; i++) begin
        run_first[j]      = run_first[j] | ({COLUMN_W{latest_open[j][i]}} & window_first[i]);
        run_first_zero[j] = run_first_zero[j] | (latest_open[j][i] && window_first_zero[i]);
        prior_last[j]     = prior_last[j] | ({COLUMN_W{latest_close[j][i]}} & run_last[i]);
      end
    end
  end

  // ==========================================================================
  // Words
  // ==========================================================================

  // Sources 0 to 3 are the words of the positions, source 4 the extra row-end
  // word: the gap after the last run, or an empty row
  slot_t [LANES-1:0]   position_source;
  logic  [LANES-1:0]   position_emit;
  slot_t               end_source;
  logic                end_emit;
  logic                end_open;
  logic                end_reach;
  logic                end_position_emit;
  logic [COLUMN_W-1:0] end_last;
  logic                trailing_gap;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      position_emit[j] = take[j] && (closes[j] || (window_marker[j] && open_before[j]));
      if (head.erode && prior_none[j] && run_first_zero[j]) begin
        position_emit[j] = 1'b0;
      end
      position_source[j].row_end    = window_marker[j] && (!head.erode || run_reach[j]);
      position_source[j].valid      = 1'b1;
      position_source[j].frame_end  = position_source[j].row_end && head.frame_end;
      position_source[j].dense      = position_source[j].row_end && head.dense;
      position_source[j].complement = head.erode;
      position_source[j].low        = head.erode ? prior_last[j] : run_first[j];
      position_source[j].high       = head.erode ? run_first[j] : run_last[j];
    end
  end

  always_comb begin
    end_open          = 1'b0;
    end_reach         = 1'b0;
    end_position_emit = 1'b0;
    end_last          = '0;
    for (int j = 0; j < LANES; j++) begin
      end_open          = end_open | (end_at[j] && open_before[j]);
      end_reach         = end_reach | (end_at[j] && run_reach[j]);
      end_position_emit = end_position_emit | (end_at[j] && position_emit[j]);
      end_last          = end_last | ({COLUMN_W{end_at[j]}} & run_last[j]);
    end
  end

  assign trailing_gap = head.erode && (!end_open || !end_reach);

  always_comb begin
    if (head.erode) begin
      end_emit = row_end && (!end_open || !end_reach || !end_position_emit);
    end else begin
      end_emit = row_end && !end_open;
    end
    end_source.row_end    = 1'b1;
    end_source.valid      = trailing_gap;
    end_source.frame_end  = head.frame_end;
    end_source.dense      = head.dense;
    end_source.complement = trailing_gap;
    end_source.low        = '0;
    end_source.high       = '0;
    if (trailing_gap) begin
      end_source.low  = end_open ? end_last : NO_COLUMN;
      end_source.high = head.last_column + 1'b1;
    end
  end

  slot_t [SOURCES-1:0] source;
  logic  [SOURCES-1:0] emit;

  assign source = {end_source, position_source};
  assign emit   = {end_emit, position_emit};

  // Pack the emitted words into lanes 0 upwards
  slot_t [LANES-1:0]       slot_next;
  logic [LANE_COUNT_W-1:0] slot_count_next;

  always_comb begin
    slot_next = '0;
    for (int s = 0; s < SOURCES; s++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (emit[s] && $countones(emit & SOURCES'((1 << s) - 1)) == lane) begin
          slot_next[lane] = slot_next[lane] | source[s];
        end
      end
    end
    slot_count_next = LANE_COUNT_W'($countones(emit));
  end

  // ==========================================================================
  // Run state update
  // ==========================================================================

  // One-hot of the state after the last position taken
  logic [POSITIONS-1:0] after_last;
  logic [COLUMN_W-1:0]  next_first;
  logic [COLUMN_W-1:0]  next_last;
  logic [COLUMN_W-1:0]  next_prior;
  logic                 state_clk;

  always_comb begin
    after_last[0] = !take[0];
    for (int j = 1; j < LANES; j++) begin
      after_last[j] = take[j - 1] && !take[j];
    end
    after_last[LANES] = take[LANES - 1];
    next_first = '0;
    next_last  = '0;
    next_prior = '0;
    for (int j = 0; j < POSITIONS; j++) begin
      next_first = next_first | ({COLUMN_W{after_last[j]}} & run_first[j]);
      next_last  = next_last | ({COLUMN_W{after_last[j]}} & run_last[j]);
      next_prior = next_prior | ({COLUMN_W{after_last[j]}} & prior_last[j]);
    end
  end

  rlm_clock_gate u_state_gate (
    .clk         (clk),
    .enable      ((|take && !row_end) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      prev_last <= NO_COLUMN;
    end else if (row_end) begin
      cur_valid <= 1'b0;
      prev_last <= NO_COLUMN;
    end else if (|take) begin
      cur_valid <= 1'b1;
      prev_last <= next_prior;
    end
  end

  always_ff @(posedge state_clk) begin
    cur_first <= next_first;
    cur_last  <= next_last;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  slot_t [LANES-1:0] slot;
  logic              slot_clk;

  rlm_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (|take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot <= slot_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count  <= '0;
      frame_done <= 1'b0;
    end else begin
      out_count  <= slot_count_next;
      frame_done <= row_end && head.frame_end;
    end
  end

  // ==========================================================================
  // Complement and pack
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pack
    logic [COLUMN_W-1:0] first;
    logic [COLUMN_W-1:0] last;

    assign first = slot[lane].complement ? slot[lane].low + 1'b1 : slot[lane].low;
    assign last  = slot[lane].complement ? slot[lane].high - 1'b1 : slot[lane].high;

    assign out_word[lane][ROUT_ROW_END]              = slot[lane].row_end;
    assign out_word[lane][ROUT_VALID]                = slot[lane].valid;
    assign out_word[lane][ROUT_FRAME_END]            = slot[lane].frame_end;
    assign out_word[lane][ROUT_DENSE]                = slot[lane].dense;
    assign out_word[lane][RUN_FIRST_LSB +: COLUMN_W] = first;
    assign out_word[lane][RUN_LAST_LSB +: COLUMN_W]  = last;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_root_within_free: assert property (@(posedge clk) disable iff (!rst_n)
    in_count <= LANE_COUNT_W'(LANES) && FREE_W'(in_count) <= in_free);

  a_desc_within_space: assert property (@(posedge clk) disable iff (!rst_n)
    !desc_push || desc_space);

  a_words_fit_lanes: assert property (@(posedge clk) disable iff (!rst_n)
    slot_count_next <= LANE_COUNT_W'(LANES));

  a_words_only_with_space: assert property (@(posedge clk) disable iff (!rst_n)
    $past(out_space) || out_count == '0);

  for (genvar j = 1; j < LANES; j++) begin : g_sorted
    a_window_sorted: assert property (@(posedge clk) disable iff (!rst_n)
      !take[j] || window_marker[j] || window_first[j] >= window_first[j - 1]);
  end

endmodule
