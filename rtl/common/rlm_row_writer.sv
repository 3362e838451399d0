// ============================================================================
// rlm_row_writer.sv
// Run input, order and range checks, row write
// ============================================================================

module rlm_row_writer
  import rlm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   rin_valid,
  output logic                   rin_ready,
  input  logic [31:0]            rin_data,

  input  logic                   enable,
  input  logic                   discard,
  output logic                   discard_done,
  input  logic [COLUMN_W-1:0]    cfg_last_column,
  input  logic                   frame_start_ok,
  output logic                   frame_start,
  input  logic                   bank_free,
  input  logic [BANK_W-1:0]      bank_id,
  output logic                   row_written,
  output logic [RUN_COUNT_W-1:0] row_count,
  output logic                   row_dense,
  output logic                   row_frame_end,
  output logic                   err_run,
  output logic                   err_dense,

  output logic                   wr_en,
  output logic [BANK_W-1:0]      wr_bank,
  output logic [RUN_ADDR_W-1:0]  wr_addr,
  output logic [31:0]            wr_data
);

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------

  logic                   beat_valid;
  logic [31:0]            beat_data;
  logic                   beat_row_end;
  logic                   beat_frame_end;
  logic                   beat_has_run;
  logic [COLUMN_W-1:0]    beat_first;
  logic [COLUMN_W-1:0]    beat_last;

  logic                   frame_first;
  logic [COLUMN_W-1:0]    frame_last_column;
  logic                   row_open;
  logic [BANK_W-1:0]      row_bank;
  logic [RUN_COUNT_W-1:0] run_count;
  logic                   row_has_run;
  logic [COLUMN_W-1:0]    previous_last;
  logic                   dense;

  logic                   needs_bank;
  logic                   stall;
  logic                   step;
  logic                   accept;

  assign beat_frame_end = beat_data[RIN_FRAME_END];
  assign beat_row_end   = beat_data[RIN_ROW_END] || beat_frame_end;
  assign beat_has_run   = !beat_data[RIN_EMPTY];
  assign beat_first     = beat_data[RUN_FIRST_LSB +: COLUMN_W];
  assign beat_last      = beat_data[RUN_LAST_LSB +: COLUMN_W];

  // A row takes its bank at the first beat that writes or ends it
  assign needs_bank = !row_open && (beat_has_run || beat_row_end);
  assign stall      = beat_valid && needs_bank && !bank_free;
  assign step       = beat_valid && !stall;

  // --------------------------------------------------------------------------
  // Input handshake
  // --------------------------------------------------------------------------

  // A first beat waits while the previous frame's last beat is in the beat
  // register, so that frame_start never meets that frame's row_written.
  assign rin_ready    = enable && !stall && (discard || !frame_first || (frame_start_ok && !beat_valid));
  assign accept       = rin_valid && rin_ready;
  assign frame_start  = accept && !discard && frame_first;
  assign discard_done = accept && discard && rin_data[RIN_FRAME_END];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (accept && !discard) begin
      beat_valid <= 1'b1;
    end else if (!stall) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !discard) begin
      beat_data <= rin_data;
    end
  end

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_first <= 1'b1;
    end else if (accept) begin
      frame_first <= rin_data[RIN_FRAME_END] || (frame_first && discard);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_last_column <= cfg_last_column;
    end
  end

  // --------------------------------------------------------------------------
  // Run checks
  // --------------------------------------------------------------------------

  logic out_of_order;
  logic malformed;
  logic well_formed;
  logic row_full;
  logic store;
  logic cut;

  assign out_of_order = row_has_run && (beat_first <= previous_last);
  assign malformed    = (beat_first > beat_last) || (beat_last > frame_last_column) || out_of_order;
  assign well_formed  = beat_has_run && !malformed;
  assign row_full     = (run_count == RUN_COUNT_W'(MAX_RUNS));
  assign store        = well_formed && !row_full;
  assign cut          = well_formed && row_full;

  // --------------------------------------------------------------------------
  // Row state
  // --------------------------------------------------------------------------

  // Runs cut from a dense row still set the order reference, because they are
  // well formed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_open    <= 1'b0;
      run_count   <= '0;
      row_has_run <= 1'b0;
      dense       <= 1'b0;
    end else if (discard_done || (step && beat_row_end)) begin
      row_open    <= 1'b0;
      run_count   <= '0;
      row_has_run <= 1'b0;
      dense       <= 1'b0;
    end else if (step) begin
      if (needs_bank) begin
        row_open <= 1'b1;
      end
      if (store) begin
        run_count <= run_count + 1'b1;
      end
      if (well_formed) begin
        row_has_run <= 1'b1;
      end
      if (cut) begin
        dense <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && needs_bank) begin
      row_bank <= bank_id;
    end
    if (step && well_formed) begin
      previous_last <= beat_last;
    end
  end

  // --------------------------------------------------------------------------
  // Bank write and row report
  // --------------------------------------------------------------------------

  // Every run is written at the next free address, malformed ones included,
  // which keeps the comparators off the write path. The address only advances
  // for a stored run, so the next run overwrites a dropped one.
  assign wr_en   = step && beat_has_run && !row_full;
  assign wr_bank = row_open ? row_bank : bank_id;
  assign wr_addr = run_count[RUN_ADDR_W-1:0];
  assign wr_data = {{(32 - 2 * COLUMN_W){1'b0}}, beat_first, beat_last};

  assign err_run       = step && beat_has_run && malformed;
  assign err_dense     = step && cut && !dense;
  assign row_written   = step && beat_row_end;
  assign row_count     = run_count + RUN_COUNT_W'(store);
  assign row_dense     = dense || cut;
  assign row_frame_end = row_written && beat_frame_end;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Written as plain expressions, which every reader of the RTL accepts
  assert property (@(posedge clk) disable iff (!rst_n) enable || !rin_ready);
  assert property (@(posedge clk) disable iff (!rst_n) !(frame_start && row_written));
  assert property (@(posedge clk) disable iff (!rst_n) !wr_en || (run_count < RUN_COUNT_W'(MAX_RUNS)));
  assert property (@(posedge clk) disable iff (!rst_n) !frame_start || frame_start_ok);

endmodule
