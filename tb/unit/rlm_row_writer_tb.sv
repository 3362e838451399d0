// ============================================================================
// rlm_row_writer_tb.sv
// Row writer and row banks unit testbench
// ============================================================================

`timescale 1ns / 1ps

module rlm_row_writer_tb;

  import rlm_pkg::*;

  // --------------------------------------------------------------------------
  // Clock, reset and device under test
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  logic                             rin_valid;
  logic                             rin_ready;
  logic [31:0]                      rin_data;
  logic                             enable;
  logic                             discard;
  logic                             discard_done;
  logic [COLUMN_W-1:0]              cfg_last_column;
  logic                             frame_start_ok;
  logic                             frame_start;
  logic                             bank_free;
  logic [BANK_W-1:0]                bank_id;
  logic                             row_written;
  logic [RUN_COUNT_W-1:0]           row_count;
  logic                             row_dense;
  logic                             row_frame_end;
  logic                             err_run;
  logic                             err_dense;
  logic                             wr_en;
  logic [BANK_W-1:0]                wr_bank;
  logic [RUN_ADDR_W-1:0]            wr_addr;
  logic [31:0]                      wr_data;
  logic [BANKS-1:0]                 rd_en;
  logic [BANKS-1:0][RUN_ADDR_W-1:0] rd_addr;
  logic [BANKS-1:0][31:0]           rd_data;

  rlm_row_writer u_row_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .rin_valid       (rin_valid),
    .rin_ready       (rin_ready),
    .rin_data        (rin_data),
    .enable          (enable),
    .discard         (discard),
    .discard_done    (discard_done),
    .cfg_last_column (cfg_last_column),
    .frame_start_ok  (frame_start_ok),
    .frame_start     (frame_start),
    .bank_free       (bank_free),
    .bank_id         (bank_id),
    .row_written     (row_written),
    .row_count       (row_count),
    .row_dense       (row_dense),
    .row_frame_end   (row_frame_end),
    .err_run         (err_run),
    .err_dense       (err_dense),
    .wr_en           (wr_en),
    .wr_bank         (wr_bank),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data)
  );

  rlm_row_banks u_row_banks (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (wr_en),
    .wr_bank (wr_bank),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  localparam logic [31:0] ROW_END   = 32'h8000_0000;
  localparam logic [31:0] EMPTY     = 32'h4000_0000;
  localparam logic [31:0] FRAME_END = 32'h2000_0000;

  int          errors = 0;
  int          frames;
  logic [31:0] beats[$];
  int          beat_last_column[$];

  function automatic logic [31:0] run_word(int first, int last);
    return {4'd0, COLUMN_W'(first), COLUMN_W'(last)};
  endfunction

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // One row: runs with random gaps, some malformed, optional dense length
  task automatic add_row(int last_column, bit dense_row, bit frame_end);
    int column;
    int runs;
    int previous;
    int first;
    int last;
    logic [31:0] word;
    bit end_on_empty;
    int pushed;

    column       = ($urandom_range(3) == 0) ? 0 : pick(0, 40);
    runs         = dense_row ? pick(513, 600) : (($urandom_range(5) == 0) ? 0 : pick(1, 30));
    previous     = -1;
    end_on_empty = ($urandom_range(3) == 0) || (runs == 0);
    pushed       = 0;

    for (int run = 0; run < runs; run++) begin
      if ($urandom_range(19) == 0) begin
        beats.push_back(EMPTY);
        beat_last_column.push_back(last_column);
        pushed++;
      end
      first = column;
      last  = first + (dense_row ? pick(0, 4) : pick(0, 60));
      if (last > last_column) begin
        last = last_column;
      end
      if (first > last_column) begin
        break;
      end
      word = run_word(first, last);
      if (!dense_row && $urandom_range(12) == 0) begin
        case ($urandom_range(2))
          0: word = run_word(last + 1 + pick(0, 5), last);
          1: word = run_word(first, last_column + 1 + pick(0, 20));
          default: word = run_word((previous < 0) ? first : previous - pick(0, 3), last + 2);
        endcase
      end else begin
        previous = last;
        column   = last + 1 + (($urandom_range(4) == 0) ? 0 : pick(1, dense_row ? 3 : 200));
      end
      beats.push_back(word);
      beat_last_column.push_back(last_column);
      pushed++;
    end

    if (end_on_empty || pushed == 0) begin
      beats.push_back(EMPTY | ROW_END);
      beat_last_column.push_back(last_column);
    end
    beats[$] = beats[$] | ROW_END;
    if (frame_end) begin
      beats[$] = ($urandom_range(1) == 0) ? (beats[$] | FRAME_END) : ((beats[$] & ~ROW_END) | FRAME_END);
    end
  endtask

  task automatic build_stimulus(int frame_total);
    int last_column;
    int rows;
    bit dense_frame;
    for (int frame = 0; frame < frame_total; frame++) begin
      dense_frame = ($urandom_range(5) == 0);
      case ($urandom_range(3))
        0: last_column = 16383;
        1: last_column = pick(20, 300);
        default: last_column = pick(300, 16383);
      endcase
      if (dense_frame) begin
        last_column = 16383;
      end
      rows = pick(1, 10);
      for (int row = 0; row < rows; row++) begin
        add_row(last_column, dense_frame && ($urandom_range(2) == 0), row == rows - 1);
      end
    end
  endtask

  // Driver: valid holds its word until accepted
  int beat_index;

  always @(posedge clk or negedge rst_n) begin
    int next_index;
    logic [31:0] next_word;
    if (!rst_n) begin
      rin_valid <= 1'b0;
    end else begin
      next_index = beat_index + int'(rin_valid && rin_ready);
      beat_index <= next_index;
      if (!rin_valid || rin_ready) begin
        if (next_index < beats.size() && $urandom_range(3) != 0) begin
          next_word = beats[next_index];
          rin_valid <= 1'b1;
          rin_data  <= next_word;
        end else begin
          rin_valid <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control model: enable, discard, settings and bank table
  // --------------------------------------------------------------------------

  logic [BANKS-1:0] bank_full;
  int               bank_pointer;
  int               enable_hold;
  int               start_hold;
  bit               stress_banks;

  assign bank_id   = BANK_W'(bank_pointer);
  assign bank_free = !bank_full[bank_pointer];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable         <= 1'b0;
      discard        <= 1'b0;
      frame_start_ok <= 1'b1;
      enable_hold    <= 5;
      start_hold     <= 0;
    end else begin
      if (enable_hold > 0) begin
        enable_hold <= enable_hold - 1;
      end else if (!enable) begin
        enable <= 1'b1;
      end else if ($urandom_range(199) == 0) begin
        enable      <= 1'b0;
        enable_hold <= pick(1, 10);
      end
      if (discard_done) begin
        discard <= 1'b0;
      end else if (enable && $urandom_range(1499) == 0) begin
        discard <= 1'b1;
      end
      if (start_hold > 0) begin
        start_hold     <= start_hold - 1;
        frame_start_ok <= 1'b0;
      end else begin
        frame_start_ok <= 1'b1;
        if ($urandom_range(9) == 0) begin
          start_hold <= pick(1, 20);
        end
      end
    end
  end

  // The frame's intended width, with single-cycle changes to test latching
  always @(posedge clk) begin
    if (beat_index < beats.size()) begin
      cfg_last_column <= COLUMN_W'(beat_last_column[beat_index]);
    end
    if ($urandom_range(7) == 0) begin
      cfg_last_column <= COLUMN_W'($urandom);
    end
  end

  // --------------------------------------------------------------------------
  // Reference model, evaluated at every accepted beat
  // --------------------------------------------------------------------------

  class RowRecord;
    int          count;
    bit          dense;
    bit          frame_end;
    int          run_errors;
    int          dense_errors;
    logic [27:0] runs[$];
  endclass

  RowRecord    records[$];
  RowRecord    open_row;
  bit          model_frame_first;
  int          model_last_column;
  int          model_previous;
  int          model_err_run;
  int          model_err_dense;
  int          dut_err_run;
  int          dut_err_dense;
  int          rows_checked;
  int          frames_started;
  int          discards;

  function automatic void model_reset();
    records.delete();
    open_row          = new();
    model_frame_first = 1'b1;
    model_previous    = -1;
    model_err_run     = 0;
    model_err_dense   = 0;
  endfunction

  function automatic void model_beat(logic [31:0] word, bit discarding, int last_column);
    bit row_end;
    int first;
    int last;
    bit malformed;
    if (discarding) begin
      if (word[RIN_FRAME_END]) begin
        if (!discard_done) begin
          $error("discard_done missing at a frame end beat");
          errors++;
        end
        model_frame_first = 1'b1;
        open_row          = new();
        model_previous    = -1;
        discards++;
      end else if (discard_done) begin
        $error("discard_done without a frame end beat");
        errors++;
      end
      if (frame_start) begin
        $error("frame_start on a discarded beat");
        errors++;
      end
      return;
    end
    if (discard_done) begin
      $error("discard_done while not discarding");
      errors++;
    end
    if (frame_start != model_frame_first) begin
      $error("frame_start is %0b, expected %0b", frame_start, model_frame_first);
      errors++;
    end
    if (model_frame_first) begin
      model_last_column = last_column;
      model_frame_first = 1'b0;
      frames_started++;
    end
    row_end = word[RIN_ROW_END] || word[RIN_FRAME_END];
    if (!word[RIN_EMPTY]) begin
      first     = int'(word[27:14]);
      last      = int'(word[13:0]);
      malformed = (first > last) || (last > model_last_column) || (model_previous >= 0 && first <= model_previous);
      if (malformed) begin
        model_err_run++;
      end else begin
        if (open_row.runs.size() < MAX_RUNS) begin
          open_row.runs.push_back(word[27:0]);
        end else begin
          if (!open_row.dense) begin
            model_err_dense++;
          end
          open_row.dense = 1'b1;
        end
        model_previous = last;
      end
    end
    if (row_end) begin
      open_row.count     = open_row.runs.size();
      open_row.frame_end = word[RIN_FRAME_END];
      open_row.run_errors   = model_err_run;
      open_row.dense_errors = model_err_dense;
      records.push_back(open_row);
      open_row       = new();
      model_previous = -1;
    end
    if (word[RIN_FRAME_END]) begin
      model_frame_first = 1'b1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Checks at the outputs and bank read-back
  // --------------------------------------------------------------------------

  logic [27:0] bank_image [BANKS][MAX_RUNS];
  int          bank_rows  [BANKS];
  int          read_next  [BANKS];
  int          read_wait  [BANKS];
  logic [BANKS-1:0]                 pipe_valid [2];
  logic [BANKS-1:0][RUN_ADDR_W-1:0] pipe_addr  [2];
  int          words_checked;
  int          stall_cycles;

  always @(posedge clk) begin
    if (!rst_n) begin
      model_reset();
    end else begin
      if (rin_valid && rin_ready) begin
        model_beat(rin_data, discard, int'(cfg_last_column));
      end else begin
        if (frame_start || discard_done) begin
          $error("frame_start or discard_done without an accepted beat");
          errors++;
        end
      end
      if (frame_start && !frame_start_ok) begin
        $error("frame started while frame_start_ok is low");
        errors++;
      end
      if (!enable && rin_ready) begin
        $error("rin_ready high while the input is disabled");
        errors++;
      end
      if (rin_valid && !rin_ready && enable) begin
        stall_cycles++;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    RowRecord record;
    if (!rst_n) begin
      bank_full    <= '0;
      bank_pointer <= 0;
      dut_err_run  <= 0;
      dut_err_dense <= 0;
      rd_en        <= '0;
      pipe_valid[0] <= '0;
      pipe_valid[1] <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        read_next[bank] <= -1;
        read_wait[bank] <= 0;
      end
    end else begin
      if (wr_en && bank_full[wr_bank]) begin
        $error("write into full bank %0d", wr_bank);
        errors++;
      end
      if (wr_en && rd_en[wr_bank]) begin
        $error("bank %0d read and written in one cycle", wr_bank);
        errors++;
      end

      // Error pulses
      if (err_run) begin
        dut_err_run <= dut_err_run + 1;
      end
      if (err_dense) begin
        dut_err_dense <= dut_err_dense + 1;
      end

      // Row report against the model
      if (row_written) begin
        if (records.size() == 0) begin
          $error("row_written without an expected row");
          errors++;
        end else begin
          record = records.pop_front();
          if (int'(row_count) != record.count || row_dense != record.dense || row_frame_end != record.frame_end) begin
            $error("row %0d: count %0d dense %0b frame_end %0b, expected %0d %0b %0b", rows_checked,
                   row_count, row_dense, row_frame_end, record.count, record.dense, record.frame_end);
            errors++;
          end
          if (dut_err_run + int'(err_run) != record.run_errors || dut_err_dense + int'(err_dense) != record.dense_errors) begin
            $error("row %0d: error pulses run %0d dense %0d, expected %0d %0d", rows_checked,
                   dut_err_run + int'(err_run), dut_err_dense + int'(err_dense), record.run_errors, record.dense_errors);
            errors++;
          end
          if (bank_full[bank_pointer]) begin
            $error("row written into full bank %0d", bank_pointer);
            errors++;
          end
          for (int index = 0; index < record.count; index++) begin
            bank_image[bank_pointer][index] = record.runs[index];
          end
          bank_rows[bank_pointer] = record.count;
          rows_checked++;
        end
        bank_full[bank_pointer] <= 1'b1;
        read_next[bank_pointer] <= 0;
        read_wait[bank_pointer] <= pick(0, stress_banks ? 40 : 3);
        bank_pointer            <= (bank_pointer + 1) % BANKS;
      end

      // Read back every written row, then free its bank
      for (int bank = 0; bank < BANKS; bank++) begin
        rd_en[bank] <= 1'b0;
        if (read_next[bank] >= 0) begin
          if (read_wait[bank] > 0) begin
            read_wait[bank] <= read_wait[bank] - 1;
          end else if (read_next[bank] < bank_rows[bank]) begin
            rd_en[bank]     <= 1'b1;
            rd_addr[bank]   <= RUN_ADDR_W'(read_next[bank]);
            read_next[bank] <= read_next[bank] + 1;
          end else if (!pipe_valid[0][bank] && !pipe_valid[1][bank] && !rd_en[bank]) begin
            read_next[bank] <= -1;
            bank_full[bank] <= 1'b0;
          end
        end
      end
      pipe_valid[0] <= rd_en;
      pipe_addr[0]  <= rd_addr;
      pipe_valid[1] <= pipe_valid[0];
      pipe_addr[1]  <= pipe_addr[0];
      for (int bank = 0; bank < BANKS; bank++) begin
        if (pipe_valid[1][bank]) begin
          words_checked++;
          if (rd_data[bank] != {4'd0, bank_image[bank][pipe_addr[1][bank]]}) begin
            $error("bank %0d word %0d is %h, expected %h", bank, pipe_addr[1][bank], rd_data[bank],
                   bank_image[bank][pipe_addr[1][bank]]);
            errors++;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int seed;
    int wait_cycles;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 300;
    end
    stress_banks = 1'b0;
    build_stimulus(frames);

    rst_n      = 1'b0;
    beat_index = 0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Reset in mid-traffic, then start over from the next beat
    wait (beat_index > beats.size() / 3);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n        = 1'b1;
    stress_banks = 1'b1;

    wait_cycles = 0;
    while ((beat_index < beats.size() || rin_valid || records.size() != 0) && wait_cycles < 2_000_000) begin
      @(posedge clk);
      wait_cycles++;
    end
    repeat (50) @(posedge clk);

    if (beat_index < beats.size() || records.size() != 0) begin
      $error("stream did not drain: beat %0d of %0d, %0d rows outstanding", beat_index, beats.size(), records.size());
      errors++;
    end
    if (model_err_run != dut_err_run || model_err_dense != dut_err_dense) begin
      $error("error totals run %0d dense %0d, expected %0d %0d", dut_err_run, dut_err_dense, model_err_run, model_err_dense);
      errors++;
    end
    $display("rows %0d, words read back %0d, frames %0d, discards %0d, malformed %0d, dense %0d, input stall cycles %0d",
             rows_checked, words_checked, frames_started, discards, model_err_run, model_err_dense, stall_cycles);
    if (errors == 0 && rows_checked > 0) begin
      $display("PASS rlm_row_writer_tb");
    end else begin
      $fatal(1, "FAIL rlm_row_writer_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
