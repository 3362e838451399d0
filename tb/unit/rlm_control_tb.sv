// ============================================================================
// rlm_control_tb.sv
// Unit testbench of the registers, loader and row sequencer
// ============================================================================

`timescale 1ns / 1ps

module rlm_control_tb;
  import rlm_pkg::*;

  localparam int MAX_FRAMES   = 400;
  localparam int MAX_ROWS     = 8192;
  localparam int STALL_LIMIT  = 5000;

  // Register offsets
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_ERROR       = 12'h00C;
  localparam logic [11:0] ADDR_MODE        = 12'h010;
  localparam logic [11:0] ADDR_LAST_COLUMN = 12'h014;
  localparam logic [11:0] ADDR_ELEMENT     = 12'h018;
  localparam logic [11:0] ADDR_FRAMES      = 12'h01C;
  localparam logic [11:0] ADDR_SEGMENT     = 12'h400;

  // Field written in the cycle of a first beat
  localparam int SAME_NONE        = 0;
  localparam int SAME_MODE        = 1;
  localparam int SAME_ELEMENT     = 2;
  localparam int SAME_LAST_COLUMN = 3;
  localparam int SAME_SEGMENT     = 4;

  // Writer phases
  localparam int WRITER_FRAME = 0;
  localparam int WRITER_BANK  = 1;
  localparam int WRITER_BEATS = 2;
  localparam int WRITER_CUT   = 3;
  localparam int WRITER_DONE  = 4;
  localparam int WRITER_STALE = 5;

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------

  logic clk   = 1'b0;
  logic rst_n = 1'b1;

  initial begin
    forever #5.0 clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic                              reg_req = 1'b0;
  logic                              reg_write = 1'b0;
  logic [11:2]                       reg_addr = '0;
  logic [31:0]                       reg_wdata = '0;
  logic                              reg_done;
  logic                              reg_error;
  logic [31:0]                       reg_rdata;
  logic                              writer_enable;
  logic                              writer_discard;
  logic                              writer_discard_done;
  logic                              discard_done_model = 1'b0;
  logic                              discard_done_direct = 1'b0;
  logic [COLUMN_W-1:0]               cfg_last_column;
  logic                              frame_start_ok;
  logic                              frame_start = 1'b0;
  logic                              bank_free;
  logic [BANK_W-1:0]                 bank_id;
  logic                              row_written = 1'b0;
  logic [RUN_COUNT_W-1:0]            row_count = '0;
  logic                              row_dense = 1'b0;
  logic                              row_frame_end = 1'b0;
  logic                              err_run = 1'b0;
  logic                              err_dense = 1'b0;
  logic [LEAVES-1:0]                 load_valid;
  logic                              load_enable;
  logic [OFFSET_W-1:0]               load_offset;
  logic [COLUMN_W-1:0]               load_left;
  logic [COLUMN_W-1:0]               load_right;
  logic                              load_erode;
  logic [COLUMN_W-1:0]               load_last_column;
  logic                              row_start;
  logic                              row_new_frame;
  logic [BANK_W-1:0]                 row_base_bank;
  logic [MAX_HEIGHT-1:0]             row_present;
  logic [BANKS-1:0][RUN_COUNT_W-1:0] bank_count;
  logic [LEAVES-1:0]                 leaf_ready = '1;
  logic                              desc_push;
  logic                              desc_erode;
  logic [COLUMN_W-1:0]               desc_last_column;
  logic                              desc_frame_end;
  logic                              desc_dense;
  logic                              desc_space = 1'b1;
  logic                              frame_done = 1'b0;

  rlm_control u_dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_done            (reg_done),
    .reg_error           (reg_error),
    .reg_rdata           (reg_rdata),
    .writer_enable       (writer_enable),
    .writer_discard      (writer_discard),
    .writer_discard_done (writer_discard_done),
    .cfg_last_column     (cfg_last_column),
    .frame_start_ok      (frame_start_ok),
    .frame_start         (frame_start),
    .bank_free           (bank_free),
    .bank_id             (bank_id),
    .row_written         (row_written),
    .row_count           (row_count),
    .row_dense           (row_dense),
    .row_frame_end       (row_frame_end),
    .err_run             (err_run),
    .err_dense           (err_dense),
    .load_valid          (load_valid),
    .load_enable         (load_enable),
    .load_offset         (load_offset),
    .load_left           (load_left),
    .load_right          (load_right),
    .load_erode          (load_erode),
    .load_last_column    (load_last_column),
    .row_start           (row_start),
    .row_new_frame       (row_new_frame),
    .row_base_bank       (row_base_bank),
    .row_present         (row_present),
    .bank_count          (bank_count),
    .leaf_ready          (leaf_ready),
    .desc_push           (desc_push),
    .desc_erode          (desc_erode),
    .desc_last_column    (desc_last_column),
    .desc_frame_end      (desc_frame_end),
    .desc_dense          (desc_dense),
    .desc_space          (desc_space),
    .frame_done          (frame_done)
  );

  assign writer_discard_done = discard_done_model || discard_done_direct;

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%0t ERROR %s", $realtime, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // Frame plan
  int          frame_count = 0;
  int          plan_height    [MAX_FRAMES];
  int          plan_cut       [MAX_FRAMES];
  logic        plan_erode     [MAX_FRAMES];
  int          plan_last      [MAX_FRAMES];
  int          plan_segments  [MAX_FRAMES];
  int          plan_height_m1 [MAX_FRAMES];
  int          plan_origin    [MAX_FRAMES];
  int          plan_slot      [MAX_FRAMES];
  int          plan_same      [MAX_FRAMES];
  logic [31:0] plan_words     [MAX_FRAMES][16];

  // What happened to each frame
  int          frame_first    [MAX_FRAMES];
  logic        frame_closed   [MAX_FRAMES];
  int          frames_started = 0;
  int          settings_ready = -1;

  // Global rows
  int          rows_written = 0;
  int          global_count [MAX_ROWS];
  logic        global_dense [MAX_ROWS];
  int          bank_row     [BANKS];

  // Coverage counters
  int count_rows          = 0;
  int count_present_rows  = 0;
  int count_new_frames    = 0;
  int count_loads         = 0;
  int count_waited_access = 0;
  int count_same_cycle    = 0;
  int count_retired       = 0;
  int count_both_events   = 0;
  int count_first_row_end = 0;
  int count_stale_rows    = 0;
  int count_desc_full     = 0;
  int count_bank_stall    = 0;
  int count_dense_rows    = 0;
  int origins_seen [9][8][2];

  // --------------------------------------------------------------------------
  // Expected element
  // --------------------------------------------------------------------------

  function automatic int final_height(input int frame);
    return (plan_cut[frame] >= 0) ? plan_cut[frame] : plan_height[frame];
  endfunction

  function automatic int clamped_segments(input int frame);
    return (plan_segments[frame] > LEAVES) ? LEAVES : plan_segments[frame];
  endfunction

  function automatic int clamped_origin(input int frame);
    int origin;
    origin = (plan_origin[frame] > plan_height_m1[frame]) ? plan_height_m1[frame] : plan_origin[frame];
    return plan_erode[frame] ? plan_height_m1[frame] - origin : origin;
  endfunction

  function automatic int word_offset(input logic [31:0] word);
    return int'(word[SEG_OFFSET_LSB +: OFFSET_W]);
  endfunction

  function automatic logic segment_enabled(input int frame, input int leaf);
    return leaf < clamped_segments(frame)
        && word_offset(plan_words[frame][leaf]) <= plan_height_m1[frame];
  endfunction

  function automatic int segment_offset(input int frame, input int leaf);
    int offset;
    offset = word_offset(plan_words[frame][leaf]);
    return plan_erode[frame] ? plan_height_m1[frame] - offset : offset;
  endfunction

  function automatic int segment_left(input int frame, input int leaf);
    logic [31:0] word;
    word = plan_words[frame][leaf];
    return plan_erode[frame] ? int'(word[SEG_RIGHT_LSB +: COLUMN_W]) : int'(word[SEG_LEFT_LSB +: COLUMN_W]);
  endfunction

  function automatic int segment_right(input int frame, input int leaf);
    logic [31:0] word;
    word = plan_words[frame][leaf];
    return plan_erode[frame] ? int'(word[SEG_LEFT_LSB +: COLUMN_W]) : int'(word[SEG_RIGHT_LSB +: COLUMN_W]);
  endfunction

  function automatic logic [MAX_HEIGHT-1:0] used_offsets(input int frame);
    logic [MAX_HEIGHT-1:0] used;
    used = '0;
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (segment_enabled(frame, leaf)) begin
        used[segment_offset(frame, leaf)] = 1'b1;
      end
    end
    return used;
  endfunction

  function automatic logic element_faulty(input int frame);
    logic faulty;
    faulty = plan_segments[frame] > LEAVES || plan_origin[frame] > plan_height_m1[frame];
    for (int leaf = 0; leaf < clamped_segments(frame); leaf++) begin
      if (word_offset(plan_words[frame][leaf]) > plan_height_m1[frame]) begin
        faulty = 1'b1;
      end
    end
    return faulty;
  endfunction

  function automatic logic [31:0] element_value(input int frame);
    return {12'd0, 4'(plan_slot[frame]), 1'b0, 3'(plan_origin[frame]), 1'b0,
            3'(plan_height_m1[frame]), 3'd0, 5'(plan_segments[frame])};
  endfunction

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  logic resync_request = 1'b0;
  logic same_cycle_fire = 1'b0;

  // Called 1 ns after a rising edge; holds address and data until done
  task automatic reg_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output int cycles);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr[11:2];
    reg_wdata = wdata;
    cycles    = 0;
    @(posedge clk);
    #1;
    reg_req = 1'b0;
    while (!reg_done) begin
      cycles++;
      if (cycles > 200) begin
        $fatal(1, "register access to %h never completed", addr);
      end
      @(posedge clk);
      #1;
    end
    rdata     = reg_rdata;
    error     = reg_error;
    reg_write = 1'($urandom);
    reg_addr  = 10'($urandom);
    reg_wdata = $urandom;
    @(posedge clk);
    #1;
  endtask

  task automatic reg_write_word(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    int          cycles;
    reg_access(1'b1, addr, wdata, rdata, error, cycles);
    if (error) begin
      fail($sformatf("write to %h ended with an error", addr));
    end
    if (addr >= ADDR_SEGMENT && cycles > 2) begin
      count_waited_access++;
    end
  endtask

  task automatic reg_read_word(input logic [11:0] addr, output logic [31:0] rdata);
    logic error;
    int   cycles;
    reg_access(1'b0, addr, 32'd0, rdata, error, cycles);
    if (error) begin
      fail($sformatf("read of %h ended with an error", addr));
    end
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] rdata;
    reg_read_word(addr, rdata);
    if ((rdata & mask) != (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h", addr, rdata & mask, expected & mask));
    end
  endtask

  task automatic reg_expect_error(input logic write, input logic [11:0] addr);
    logic [31:0] rdata;
    logic        error;
    int          cycles;
    reg_access(write, addr, $urandom, rdata, error, cycles);
    if (!error) begin
      fail($sformatf("access to unmapped %h gave no error", addr));
    end
  endtask

  // A resync asked for by the writer is served between other accesses
  task automatic serve_resync();
    if (resync_request) begin
      resync_request = 1'b0;
      reg_write_word(ADDR_CTRL, 32'h3);
    end
  endtask

  // --------------------------------------------------------------------------
  // Writer model
  // --------------------------------------------------------------------------

  logic late_row_written;
  int   writer_phase = WRITER_FRAME;
  int   writer_frame = 0;
  int   writer_row   = 0;
  int   beats_left   = 0;
  int   writing_bank = -1;
  int   delayed_row  = -1;
  int   delayed_frame = 0;
  logic delayed_last = 1'b0;
  int   row_bank     = 0;
  logic stale_row    = 1'b0;

  function automatic logic writer_can_start();
    return writer_phase == WRITER_FRAME && writer_frame < frame_count
        && settings_ready >= writer_frame && writer_enable && frame_start_ok
        && (late_row_written || (bank_free && delayed_row < 0));
  endfunction

  task automatic finish_row();
    int  global;
    logic last;
    global = frame_first[writer_frame] + writer_row;
    last   = (writer_row + 1 == plan_height[writer_frame]);
    global_count[global] = ($urandom_range(3) == 0) ? 0 : $urandom_range(MAX_RUNS);
    global_dense[global] = ($urandom_range(15) == 0);
    if (global_dense[global]) begin
      count_dense_rows++;
    end
    if (late_row_written) begin
      delayed_row   = global;
      delayed_frame = writer_frame;
      delayed_last  = last;
    end else begin
      if (frame_start) begin
        count_first_row_end++;
      end
      row_written   = 1'b1;
      row_count     = RUN_COUNT_W'(global_count[global]);
      row_dense     = global_dense[global];
      row_frame_end = last;
      bank_row[row_bank] = global;
      frame_closed[writer_frame] = last;
    end
    writer_row++;
    writing_bank = -1;
    if (last) begin
      writer_frame++;
      writer_phase = (writer_frame == frame_count) ? WRITER_DONE : WRITER_FRAME;
    end else if (writer_row == plan_cut[writer_frame]) begin
      writer_phase   = WRITER_CUT;
      resync_request = 1'b1;
    end else begin
      writer_phase = WRITER_BANK;
    end
  endtask

  task automatic start_row();
    int global;
    global = frame_first[writer_frame] + writer_row;
    if (int'(bank_id) != global % BANKS) begin
      fail($sformatf("row %0d offered bank %0d", global, bank_id));
    end
    row_bank = int'(bank_id);
    bank_row[row_bank] = -1;
    writing_bank = row_bank;
    beats_left = ($urandom_range(3) == 0) ? 1 : 1 + $urandom_range(5);
    writer_phase = WRITER_BEATS;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      #2;
      frame_start         = 1'b0;
      row_written         = 1'b0;
      row_frame_end       = 1'b0;
      discard_done_model  = 1'b0;

      // A row that ended last cycle is reported now in the late style
      if (delayed_row >= 0) begin
        row_written   = 1'b1;
        row_count     = RUN_COUNT_W'(global_count[delayed_row]);
        row_dense     = global_dense[delayed_row];
        row_frame_end = delayed_last;
        bank_row[row_bank] = delayed_row;
        frame_closed[delayed_frame] = delayed_last;
        delayed_row = -1;
      end

      case (writer_phase)
        WRITER_FRAME: begin
          if (writer_can_start() && (plan_same[writer_frame] == SAME_NONE || same_cycle_fire)) begin
            if (row_written) begin
              count_both_events++;
            end
            frame_start = 1'b1;
            frame_first[writer_frame]  = rows_written + (row_written ? 1 : 0);
            frame_closed[writer_frame] = 1'b0;
            frames_started++;
            writer_row = 0;
            if (plan_cut[writer_frame] == 0) begin
              writer_phase   = WRITER_CUT;
              resync_request = 1'b1;
            end else if (late_row_written) begin
              writer_phase = WRITER_BANK;
            end else begin
              start_row();
            end
          end
        end

        WRITER_BANK: begin
          if (!row_written && bank_free) begin
            start_row();
          end else if (!row_written) begin
            count_bank_stall++;
          end
        end

        WRITER_CUT: begin
          if (writer_discard && $urandom_range(3) == 0) begin
            discard_done_model = 1'b1;
            frame_closed[writer_frame] = 1'b1;
            writer_frame++;
            if ($urandom_range(1) == 0) begin
              writer_phase = WRITER_STALE;
            end else begin
              writer_phase = (writer_frame == frame_count) ? WRITER_DONE : WRITER_FRAME;
            end
          end
        end

        // A row that was still in the writer when the resync cut its frame
        // is reported after the cut and must be dropped
        WRITER_STALE: begin
          if (!row_written && bank_free) begin
            count_stale_rows++;
            stale_row     = 1'b1;
            row_written   = 1'b1;
            row_count     = RUN_COUNT_W'($urandom_range(MAX_RUNS));
            row_dense     = 1'($urandom);
            row_frame_end = 1'($urandom);
            bank_row[int'(bank_id)] = -1;
            writer_phase  = (writer_frame == frame_count) ? WRITER_DONE : WRITER_FRAME;
          end
        end

        default: begin
        end
      endcase

      if (writer_phase == WRITER_BEATS) begin
        beats_left--;
        if (beats_left == 0) begin
          finish_row();
        end
      end

      if (row_written && !stale_row) begin
        rows_written++;
      end
      stale_row = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Leaf model
  // --------------------------------------------------------------------------

  logic                leaf_next_enable  [LEAVES];
  int                  leaf_next_offset  [LEAVES];
  int                  leaf_next_left    [LEAVES];
  int                  leaf_next_right   [LEAVES];
  logic                leaf_next_erode   [LEAVES];
  int                  leaf_next_last    [LEAVES];
  logic                leaf_enable       [LEAVES];
  int                  leaf_offset       [LEAVES];
  int                  leaf_busy         [LEAVES];
  int                  leaf_tail         [LEAVES];
  logic                leaf_linger       [LEAVES];
  logic                leaf_next_loaded  [LEAVES];
  int                  leaf_bank         [LEAVES];
  int                  output_frame = -1;
  int                  output_row   = 0;
  logic                output_ended = 1'b1;
  int                  count_overshoot = 0;
  int                  rows_issued  = 0;
  int                  stall_cycles = 0;

  // Next output frame that has rows, skipping frames cut to none
  function automatic int following_frame(input int frame);
    int next;
    next = frame + 1;
    while (next < frames_started && final_height(next) == 0) begin
      next++;
    end
    return next;
  endfunction

  task automatic check_row();
    int                    frame;
    int                    origin;
    int                    height;
    int                    top;
    logic [MAX_HEIGHT-1:0] used;
    logic                  dense;

    if (row_new_frame) begin
      if (!output_ended) begin
        fail($sformatf("frame %0d left without a frame end", output_frame));
      end
      output_ended = 1'b0;
      output_frame = following_frame(output_frame);
      output_row   = 0;
      count_new_frames++;
      if (output_frame >= frames_started) begin
        fail("new frame before its first beat");
        return;
      end
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        if (leaf_next_enable[leaf] != segment_enabled(output_frame, leaf)) begin
          fail($sformatf("frame %0d leaf %0d enable %0d", output_frame, leaf, leaf_next_enable[leaf]));
        end else if (leaf_next_enable[leaf]
                     && (leaf_next_offset[leaf] != segment_offset(output_frame, leaf)
                         || leaf_next_left[leaf] != segment_left(output_frame, leaf)
                         || leaf_next_right[leaf] != segment_right(output_frame, leaf))) begin
          fail($sformatf("frame %0d leaf %0d loaded %0d %0d %0d", output_frame, leaf,
                         leaf_next_offset[leaf], leaf_next_left[leaf], leaf_next_right[leaf]));
        end
        if (leaf_next_erode[leaf] != plan_erode[output_frame]
            || leaf_next_last[leaf] != plan_last[output_frame]) begin
          fail($sformatf("frame %0d leaf %0d mode or width", output_frame, leaf));
        end
        leaf_enable[leaf] = leaf_next_enable[leaf];
        leaf_offset[leaf] = leaf_next_offset[leaf];
      end
    end else begin
      output_row++;
      if (output_ended) begin
        fail($sformatf("frame %0d continues after its frame end", output_frame));
      end
    end

    frame  = output_frame;
    if (frame < 0) begin
      fail("row before any frame");
      return;
    end
    origin = clamped_origin(frame);
    height = final_height(frame);
    top    = output_row + origin;
    used   = used_offsets(frame);
    dense  = 1'b0;
    count_rows++;
    origins_seen[plan_height_m1[frame] + 1][origin][plan_erode[frame]]++;

    if (!frame_closed[frame] && top >= rows_written - frame_first[frame]) begin
      fail($sformatf("frame %0d row %0d started before input row %0d", frame, output_row, top));
    end
    // A resync may cut a frame after its last row has started, and the frame
    // then ends with one more row
    if (plan_cut[frame] >= 0 && output_row == height) begin
      count_overshoot++;
    end else if (output_row >= height) begin
      fail($sformatf("frame %0d has no row %0d", frame, output_row));
    end
    if (int'(row_base_bank) != (frame_first[frame] + top) % BANKS) begin
      fail($sformatf("frame %0d row %0d base bank %0d", frame, output_row, row_base_bank));
    end
    for (int offset = 0; offset < MAX_HEIGHT; offset++) begin
      int   row;
      logic expected;
      row      = top - offset;
      expected = row >= 0 && row < height;
      if (row_present[offset] != expected) begin
        fail($sformatf("frame %0d row %0d present[%0d] = %0d", frame, output_row, offset, row_present[offset]));
      end
      if (expected && used[offset]) begin
        int global;
        int bank;
        global = frame_first[frame] + row;
        bank   = global % BANKS;
        count_present_rows++;
        if (bank_row[bank] != global) begin
          fail($sformatf("bank %0d holds row %0d, row %0d expected", bank, bank_row[bank], global));
        end
        if (int'(bank_count[bank]) != global_count[global]) begin
          fail($sformatf("bank %0d count %0d, expected %0d", bank, bank_count[bank], global_count[global]));
        end
        dense = dense | global_dense[global];
      end
    end
    output_ended = desc_frame_end;
    if (!desc_push || desc_erode != plan_erode[frame] || int'(desc_last_column) != plan_last[frame]
        || (desc_frame_end != (output_row >= height - 1) && !(plan_cut[frame] >= 0 && output_row == height - 1))
        || desc_dense != dense) begin
      fail($sformatf("frame %0d row %0d descriptor %0d %0d %0d %0d %0d", frame, output_row,
                     desc_push, desc_erode, desc_last_column, desc_frame_end, desc_dense));
    end
  endtask

  initial begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      leaf_busy[leaf]        = 0;
      leaf_tail[leaf]        = 0;
      leaf_linger[leaf]      = 1'b0;
      leaf_next_loaded[leaf] = 1'b0;
      leaf_bank[leaf]        = -1;
      leaf_next_enable[leaf] = 1'b0;
      leaf_enable[leaf]      = 1'b0;
    end
    forever begin
      @(posedge clk);
      #2;
      // Ready rises in the cycle of the last read, which the bank still
      // takes at the end of that cycle. Data in flight behind a loaded next
      // segment set holds ready low.
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        if (leaf_busy[leaf] > 0) begin
          leaf_ready[leaf]  = 1'b0;
          leaf_linger[leaf] = 1'b1;
          leaf_busy[leaf]--;
        end else begin
          if (leaf_linger[leaf]) begin
            leaf_linger[leaf] = 1'b0;
          end else begin
            leaf_bank[leaf] = -1;
          end
          if (leaf_tail[leaf] > 0) begin
            leaf_ready[leaf] = !leaf_next_loaded[leaf];
            leaf_tail[leaf]--;
          end else begin
            leaf_ready[leaf] = 1'b1;
          end
        end
      end

      if (row_start) begin
        if (!(&leaf_ready)) begin
          fail("row start while a leaf is busy");
        end
        rows_issued++;
        check_row();
        for (int leaf = 0; leaf < LEAVES; leaf++) begin
          if (row_new_frame) begin
            leaf_next_loaded[leaf] = 1'b0;
          end
          if (leaf_enable[leaf] && row_present[leaf_offset[leaf]]) begin
            leaf_busy[leaf] = ($urandom_range(15) == 0) ? 20 + $urandom_range(20) : 1 + $urandom_range(8);
            leaf_tail[leaf] = $urandom_range(6);
            leaf_bank[leaf] = (int'(row_base_bank) - leaf_offset[leaf] + BANKS) % BANKS;
          end else begin
            leaf_busy[leaf] = $urandom_range(1);
          end
        end
      end

      // The leaf keeps a load that arrives after the copy to current
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        if (load_valid[leaf]) begin
          count_loads++;
          leaf_next_loaded[leaf] = 1'b1;
          leaf_next_enable[leaf] = load_enable;
          leaf_next_offset[leaf] = int'(load_offset);
          leaf_next_left[leaf]   = int'(load_left);
          leaf_next_right[leaf]  = int'(load_right);
          leaf_next_erode[leaf]  = load_erode;
          leaf_next_last[leaf]   = int'(load_last_column);
        end
      end
    end
  end

  // Never a write into a bank that a leaf still reads
  initial begin
    forever begin
      @(posedge clk);
      #3;
      if (writing_bank >= 0) begin
        for (int leaf = 0; leaf < LEAVES; leaf++) begin
          if (leaf_bank[leaf] == writing_bank) begin
            fail($sformatf("bank %0d written while leaf %0d reads it", writing_bank, leaf));
          end
        end
      end
      if (row_start || writer_phase == WRITER_DONE && rows_issued == rows_written) begin
        stall_cycles = 0;
      end else begin
        stall_cycles++;
        if (stall_cycles > STALL_LIMIT) begin
          $fatal(1, "no row started for %0d cycles (frame %0d, writer frame %0d)",
                 STALL_LIMIT, output_frame, writer_frame);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Coalescer model
  // --------------------------------------------------------------------------

  logic desc_queue [$];
  logic push_last  = 1'b0;
  logic frame_last = 1'b0;
  logic pop_last   = 1'b0;
  int   done_delay [$];
  int   frames_done = 0;
  int   pop_odds    = 2;

  initial begin
    forever begin
      @(posedge clk);
      #2;
      if (pop_last) begin
        if (desc_queue.pop_front()) begin
          done_delay.push_back(1 + $urandom_range(12));
        end
      end
      if (push_last) begin
        desc_queue.push_back(frame_last);
      end
      desc_space = desc_queue.size() < 8;
      if (!desc_space) begin
        count_desc_full++;
      end
      if (desc_push && !desc_space) begin
        fail("descriptor pushed into a full queue");
      end
      push_last  = desc_push;
      frame_last = desc_frame_end;
      pop_last   = desc_queue.size() > 0 && $urandom_range(pop_odds) == 0;
      if ($urandom_range(1999) == 0) begin
        pop_odds = $urandom_range(8);
      end

      frame_done = 1'b0;
      foreach (done_delay[index]) begin
        done_delay[index]--;
      end
      if (done_delay.size() > 0 && done_delay[0] <= 0) begin
        void'(done_delay.pop_front());
        frame_done = 1'b1;
        frames_done++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame plan
  // --------------------------------------------------------------------------

  task automatic plan_frame(input int height_m1, input int origin, input logic erode, input int height);
    int frame;
    frame = frame_count;
    frame_count++;
    plan_height_m1[frame] = height_m1;
    plan_origin[frame]    = origin;
    plan_erode[frame]     = erode;
    plan_height[frame]    = height;
    plan_cut[frame]       = -1;
    plan_last[frame]      = ($urandom_range(3) == 0) ? 16383 : $urandom_range(16383);
    plan_segments[frame]  = ($urandom_range(7) == 0) ? $urandom_range(16) : 4 + $urandom_range(12);
    plan_slot[frame]      = $urandom_range(15);
    plan_same[frame]      = SAME_NONE;
    for (int word = 0; word < 16; word++) begin
      logic [31:0] value;
      value = $urandom;
      value[SEG_OFFSET_LSB +: OFFSET_W] = 3'($urandom_range(height_m1));
      plan_words[frame][word] = value;
    end
    // Cover every offset at least once when the segments allow it
    for (int offset = 0; offset <= height_m1 && offset < plan_segments[frame]; offset++) begin
      plan_words[frame][offset][SEG_OFFSET_LSB +: OFFSET_W] = 3'(offset);
    end
  endtask

  task automatic make_plan();
    int order [$];
    int covered;

    // Every height, origin and mode
    for (int height_m1 = 0; height_m1 < MAX_HEIGHT; height_m1++) begin
      for (int origin = 0; origin <= height_m1; origin++) begin
        order.push_back(height_m1 * 16 + origin * 2);
        order.push_back(height_m1 * 16 + origin * 2 + 1);
      end
    end
    order.shuffle();
    foreach (order[index]) begin
      int height;
      case ($urandom_range(5))
        0:       height = 1;
        1:       height = 2;
        2:       height = 3 + $urandom_range(6);
        default: height = 1 + $urandom_range(30);
      endcase
      plan_frame(order[index] / 16, (order[index] / 2) % 8, order[index][0], height);
    end
    covered = frame_count;

    // Short frames back to back
    repeat (40) begin
      plan_frame($urandom_range(7), 0, 1'($urandom), 1 + $urandom_range(1));
      plan_origin[frame_count - 1] = $urandom_range(plan_height_m1[frame_count - 1]);
    end

    // Clamps, empty elements and long frames
    repeat (40) begin
      plan_frame($urandom_range(7), 0, 1'($urandom), 1 + $urandom_range(12));
      plan_origin[frame_count - 1] = $urandom_range(7);
      case ($urandom_range(3))
        0: plan_segments[frame_count - 1] = 17 + $urandom_range(14);
        1: plan_segments[frame_count - 1] = 0;
        2: begin
          for (int word = 0; word < 16; word++) begin
            plan_words[frame_count - 1][word][SEG_OFFSET_LSB +: OFFSET_W] = 3'($urandom_range(7));
          end
        end
        default: plan_height[frame_count - 1] = 60 + $urandom_range(60);
      endcase
    end

    // Frames cut by a resync, some before their first row ends
    for (int frame = covered; frame < frame_count; frame++) begin
      if ($urandom_range(10) == 0) begin
        plan_cut[frame] = $urandom_range(plan_height[frame] - 1);
      end
    end

    // Settings written in the cycle of the first beat, taken from the frame
    // after, so the frame itself must keep its own
    for (int frame = covered; frame + 1 < frame_count; frame++) begin
      if ($urandom_range(5) == 0 && plan_same[frame - 1] == SAME_NONE) begin
        plan_same[frame] = 1 + $urandom_range(3);
        case (plan_same[frame])
          SAME_MODE:        plan_erode[frame + 1] = !plan_erode[frame];
          SAME_LAST_COLUMN: plan_last[frame + 1] = plan_last[frame] ^ 1;
          SAME_ELEMENT:     plan_segments[frame + 1] = plan_segments[frame] ^ 1;
          default: begin
            plan_slot[frame + 1] = plan_slot[frame];
            if (plan_segments[frame] == 0) begin
              plan_segments[frame] = 1;
            end
            plan_words[frame + 1][0] = plan_words[frame][0] ^ 32'h0000_4001;
          end
        endcase
      end
    end
  endtask

  // The value of one field of a frame's settings
  task automatic write_same_cycle_field(input int frame, input int field);
    case (field)
      SAME_MODE:        reg_write_word(ADDR_MODE, {31'd0, plan_erode[frame]});
      SAME_LAST_COLUMN: reg_write_word(ADDR_LAST_COLUMN, 32'(plan_last[frame]));
      SAME_ELEMENT:     reg_write_word(ADDR_ELEMENT, element_value(frame));
      default:          reg_write_word(ADDR_SEGMENT + 12'(plan_slot[frame] * 64), plan_words[frame][0]);
    endcase
  endtask

  task automatic write_settings(input int frame);
    reg_write_word(ADDR_MODE, {31'd0, plan_erode[frame]});
    serve_resync();
    reg_write_word(ADDR_LAST_COLUMN, 32'(plan_last[frame]));
    reg_write_word(ADDR_ELEMENT, element_value(frame));
    for (int word = 0; word < 16; word++) begin
      reg_write_word(ADDR_SEGMENT + 12'((plan_slot[frame] * 16 + word) * 4), plan_words[frame][word]);
      serve_resync();
    end
  endtask

  // --------------------------------------------------------------------------
  // Directed register checks
  // --------------------------------------------------------------------------

  task automatic register_checks();
    logic [31:0] rdata;
    logic [31:0] store [256];
    logic        error;
    int          cycles;

    // Reset values
    reg_expect(ADDR_ID,          '1, 32'h524C_4D10);
    reg_expect(ADDR_CTRL,        '1, 32'h0);
    reg_expect(ADDR_STATUS,      '1, 32'h0);
    reg_expect(ADDR_ERROR,       '1, 32'h0);
    reg_expect(ADDR_MODE,        '1, 32'h0);
    reg_expect(ADDR_LAST_COLUMN, '1, 32'h3FFF);
    reg_expect(ADDR_ELEMENT,     '1, 32'h0);
    reg_expect(ADDR_FRAMES,      '1, 32'h0);

    // Unmapped offsets
    reg_expect_error(1'b0, 12'h020);
    reg_expect_error(1'b1, 12'h024);
    reg_expect_error(1'b0, 12'h100);
    reg_expect_error(1'b1, 12'h3FC);
    reg_expect_error(1'b0, 12'h800);
    reg_expect_error(1'b1, 12'hA00);
    reg_expect_error(1'b0, 12'hC00);
    reg_expect_error(1'b1, 12'hFFC);

    // Read-only registers ignore writes
    reg_write_word(ADDR_ID, 32'h0);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_FRAMES, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID,     '1, 32'h524C_4D10);
    reg_expect(ADDR_STATUS, '1, 32'h0);
    reg_expect(ADDR_FRAMES, '1, 32'h0);

    // Settings read back with unused bits clear
    reg_write_word(ADDR_MODE, 32'hFFFF_FFFF);
    reg_expect(ADDR_MODE, '1, 32'h1);
    reg_write_word(ADDR_LAST_COLUMN, 32'hFFFF_1234);
    reg_expect(ADDR_LAST_COLUMN, '1, 32'h1234);
    if (cfg_last_column != 14'h1234) begin
      fail("writer width not taken from LAST_COLUMN");
    end
    reg_write_word(ADDR_ELEMENT, 32'hFFFF_FFFF);
    reg_expect(ADDR_ELEMENT, '1, 32'h000F_771F);

    // RESYNC needs ENABLE
    reg_write_word(ADDR_CTRL, 32'h2);
    reg_expect(ADDR_CTRL, '1, 32'h0);
    reg_write_word(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_CTRL, '1, 32'h1);
    if (!writer_enable || writer_discard) begin
      fail("writer enable or discard wrong after CTRL = 1");
    end
    reg_write_word(ADDR_CTRL, 32'h3);
    reg_expect(ADDR_CTRL, '1, 32'h3);
    reg_expect(ADDR_STATUS, '1, 32'h3);
    if (!writer_discard) begin
      fail("writer not discarding after RESYNC");
    end
    discard_done_direct = 1'b1;
    @(posedge clk);
    #1;
    discard_done_direct = 1'b0;
    reg_expect(ADDR_CTRL, '1, 32'h1);
    reg_write_word(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_STATUS, '1, 32'h0);

    // Sticky errors, cleared by writing ones, set wins over clear
    err_run = 1'b1;
    @(posedge clk);
    #1;
    err_run   = 1'b0;
    err_dense = 1'b1;
    @(posedge clk);
    #1;
    err_dense = 1'b0;
    reg_expect(ADDR_ERROR, '1, 32'h3);
    reg_write_word(ADDR_ERROR, 32'h1);
    reg_expect(ADDR_ERROR, '1, 32'h2);
    err_dense = 1'b1;
    fork
      begin
        @(posedge clk);
        #0.5;
        err_dense = 1'b0;
      end
    join_none
    reg_access(1'b1, ADDR_ERROR, 32'h2, rdata, error, cycles);
    reg_expect(ADDR_ERROR, '1, 32'h2);
    reg_write_word(ADDR_ERROR, 32'h7);
    reg_expect(ADDR_ERROR, '1, 32'h0);

    // Element store, every word including bit 31
    for (int word = 0; word < 256; word++) begin
      store[word] = $urandom;
      reg_write_word(ADDR_SEGMENT + 12'(word * 4), store[word]);
    end
    for (int word = 0; word < 256; word += 1 + $urandom_range(6)) begin
      reg_expect(ADDR_SEGMENT + 12'(word * 4), '1, store[word]);
    end
    reg_expect(ADDR_SEGMENT + 12'h3FC, '1, store[255]);
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------

  initial begin
    late_row_written = 1'($urandom);
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_row[bank] = -1;
    end
    make_plan();
    if ($test$plusargs("plan")) begin
      for (int frame = 0; frame < frame_count; frame++) begin
        $display("frame %0d: h %0d o %0d erode %0d H %0d cut %0d segments %0d slot %0d same %0d", frame,
                 plan_height_m1[frame] + 1, plan_origin[frame], plan_erode[frame], plan_height[frame],
                 plan_cut[frame], plan_segments[frame], plan_slot[frame], plan_same[frame]);
      end
    end
    $display("frames %0d, row end reported %s", frame_count, late_row_written ? "a cycle late" : "with the last beat");

    // The reset falls after time zero so that every register sees the edge
    #0.5;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    register_checks();
    reg_write_word(ADDR_CTRL, 32'h1);

    for (int frame = 0; frame < frame_count; frame++) begin
      logic [31:0] rdata;

      // Settings of this frame, once the previous one has started
      while (frames_started < frame) begin
        serve_resync();
        @(posedge clk);
        #1;
      end
      write_settings(frame);

      // Element faults of the previous frame, once its load has ended
      if (frame > 0) begin
        do begin
          reg_read_word(ADDR_STATUS, rdata);
        end while (rdata[3]);
        reg_read_word(ADDR_ERROR, rdata);
        if (rdata[2] != element_faulty(frame - 1)) begin
          fail($sformatf("frame %0d ERROR.ELEMENT = %0d", frame - 1, rdata[2]));
        end
        reg_write_word(ADDR_ERROR, 32'h4);
      end

      // Busy by now unless everything has drained
      if (frame > 0 && frames_done < frames_started - count_retired) begin
        reg_expect(ADDR_STATUS, 32'h4, 32'h4);
      end

      settings_ready = frame;

      if (plan_same[frame] != SAME_NONE) begin
        while (!writer_can_start()) begin
          serve_resync();
          @(posedge clk);
          #1;
        end
        count_same_cycle++;
        same_cycle_fire = 1'b1;
        fork
          begin
            #1.5;
            same_cycle_fire = 1'b0;
          end
        join_none
        write_same_cycle_field(frame + 1, plan_same[frame]);
      end
    end

    // Drain
    while (writer_phase != WRITER_DONE || frames_done + count_retired < frames_started) begin
      serve_resync();
      @(posedge clk);
      #1;
    end
    repeat (50) @(posedge clk);
    #1;

    reg_expect(ADDR_FRAMES, '1, {16'(frames_started), 16'(frames_started)});
    reg_expect(ADDR_STATUS, 32'hC, 32'h0);

    $display("rows %0d, present rows read %0d, new frames %0d, retired %0d, loads %0d",
             count_rows, count_present_rows, count_new_frames, count_retired, count_loads);
    $display("waited element store writes %0d, same-cycle writes %0d", count_waited_access, count_same_cycle);
    $display("frame start with the previous frame's last row end %0d, with its own first row end %0d",
             count_both_events, count_first_row_end);
    $display("cut frames ending one row late %0d, rows reported after a cut %0d", count_overshoot, count_stale_rows);
    $display("descriptor queue full %0d cycles, writer bank stalls %0d cycles, dense rows %0d",
             count_desc_full, count_bank_stall, count_dense_rows);
    for (int height = 1; height <= MAX_HEIGHT; height++) begin
      string line;
      line = $sformatf("h = %0d rows:", height);
      for (int origin = 0; origin < height; origin++) begin
        line = {line, $sformatf(" o%0d %0d/%0d", origin, origins_seen[height][origin][0],
                                origins_seen[height][origin][1])};
        if (origins_seen[height][origin][0] == 0 || origins_seen[height][origin][1] == 0) begin
          fail($sformatf("h = %0d, reflected origin %0d not covered in both modes", height, origin));
        end
      end
      $display("%s", line);
    end
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  // Frames cut to no rows never reach the output
  always @(posedge clk) begin
    if (u_dut.frame_retire) begin
      count_retired++;
    end
  end

endmodule

// ============================================================================
// Behavioral models of the sky130 element store macro and clock gate
// ============================================================================

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [256];
  logic        read_pending = 1'b0;
  logic [7:0]  read_addr;

  // Data is invalid from the rising edge until after the falling edge
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      read_pending <= !csb0 && web0;
      read_addr    <= addr0;
      if (!csb0 && web0) begin
        dout0 <= 32'hDEAD_BEEF;
      end
      if (!csb0 && !web0 && wmask0 == 4'hF) begin
        memory[addr0] <= din0;
      end
    end else if (read_pending) begin
      dout0 <= memory[read_addr];
    end
  end

  assign dout1 = '0;

endmodule

module sky130_fd_sc_hd__sdlclkp_2 (
  output logic GCLK,
  input  logic SCE,
  input  logic GATE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latch;

endmodule
