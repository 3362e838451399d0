// ============================================================================
// rlm_row_sequencer.sv
// Bank table and output row sequencer
// ============================================================================

module rlm_row_sequencer
  import rlm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              frame_start,
  output logic                              frame_start_ok,
  output logic                              frame_retire,
  input  logic                              loading,
  input  logic                              load_active,
  input  logic                              frame_erode,
  input  logic [COLUMN_W-1:0]               frame_last_column,
  input  logic [OFFSET_W-1:0]               frame_height_m1,
  input  logic [OFFSET_W-1:0]               frame_origin,
  input  logic [MAX_HEIGHT-1:0]             frame_used,

  output logic                              bank_free,
  output logic [BANK_W-1:0]                 bank_id,
  input  logic                              row_written,
  input  logic [RUN_COUNT_W-1:0]            row_count,
  input  logic                              row_dense,
  input  logic                              row_frame_end,
  input  logic                              discard_done,

  output logic                              row_start,
  output logic                              row_new_frame,
  output logic [BANK_W-1:0]                 row_base_bank,
  output logic [MAX_HEIGHT-1:0]             row_present,
  output logic [BANKS-1:0][RUN_COUNT_W-1:0] bank_count,
  input  logic [LEAVES-1:0]                 leaf_ready,

  output logic                              desc_push,
  output logic                              desc_erode,
  output logic [COLUMN_W-1:0]               desc_last_column,
  output logic                              desc_frame_end,
  output logic                              desc_dense,
  input  logic                              desc_space
);

  // Rows written minus the next output row's top input row, -7 to 9
  localparam int LAG_W = 6;

  localparam int PENDING_ROWS_W = 4;

  typedef logic [BANKS-1:0] bank_set_t;

  // Bank b moves to bank b + steps, modulo the bank count
  function automatic bank_set_t rotate_banks(input bank_set_t banks, input int steps);
    bank_set_t rotated;
    for (int bank = 0; bank < BANKS; bank++) begin
      rotated[(bank + steps) % BANKS] = banks[bank];
    end
    return rotated;
  endfunction

  function automatic logic [BANK_W-1:0] bank_number(input bank_set_t banks);
    logic [BANK_W-1:0] number;
    number = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (banks[bank]) begin
        number = number | BANK_W'(bank);
      end
    end
    return number;
  endfunction

  logic                       all_ready;
  bank_set_t                  bank_full;
  bank_set_t                  bank_dense;
  bank_set_t                  write_bank;
  bank_set_t                  release_banks;
  logic                       release_now;

  logic                       input_open;
  logic                       row_taken;
  logic                       input_end;
  logic                       row_to_new;
  logic                       row_to_pending;
  logic                       end_to_pending;
  logic                       row_to_output;
  logic                       end_to_output;

  logic                       pending_valid;
  logic                       pending_ended;
  logic [PENDING_ROWS_W-1:0]  pending_rows;
  bank_set_t                  pending_base;

  logic                       out_valid;
  logic                       out_ended;
  bank_set_t                  out_top_bank;
  logic [OFFSET_W-1:0]        out_top_row;
  logic signed [LAG_W-1:0]    out_lag;
  logic                       out_erode;
  logic [COLUMN_W-1:0]        out_last_column;
  logic [OFFSET_W-1:0]        out_height_m1;
  logic [OFFSET_W-1:0]        out_origin;
  logic [MAX_HEIGHT-1:0]      out_used;
  logic                       out_settings_clk;

  logic                       promote;
  logic                       empty_frame;
  bank_set_t                  promoted_top_bank;
  bank_set_t                  current_top_bank;
  logic [OFFSET_W-1:0]        current_top_row;
  logic signed [LAG_W-1:0]    current_lag;
  logic                       current_ended;
  logic                       current_erode;
  logic [COLUMN_W-1:0]        current_last_column;
  logic [OFFSET_W-1:0]        current_height_m1;
  logic [OFFSET_W-1:0]        current_origin;
  logic [MAX_HEIGHT-1:0]      current_used;
  logic                       current_row_in;
  logic                       current_end_in;
  logic                       row_complete;
  logic signed [LAG_W-1:0]    last_check;
  logic                       last_row;
  logic                       issue;
  logic [MAX_HEIGHT-1:0]      present;
  bank_set_t                  offset_bank [MAX_HEIGHT];
  bank_set_t                  read_banks;
  bank_set_t                  done_banks;
  logic                       dense;
  logic                       row_clk;

  assign all_ready = &leaf_ready;

  // --------------------------------------------------------------------------
  // Bank table
  // --------------------------------------------------------------------------

  // Released banks are those that the previous row read for the last time.
  // They are freed in the first cycle in which every leaf is ready again, so
  // the writer never gets a bank that a leaf can still read.
  assign release_now = all_ready && !row_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full  <= '0;
      bank_dense <= '0;
      bank_count <= '0;
      write_bank <= bank_set_t'(1);
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (row_taken && write_bank[bank]) begin
          bank_full[bank]  <= 1'b1;
          bank_dense[bank] <= row_dense;
          bank_count[bank] <= row_count;
        end else if (release_now && release_banks[bank]) begin
          bank_full[bank] <= 1'b0;
        end
      end

      if (row_taken) begin
        write_bank <= rotate_banks(write_bank, 1);
      end
    end
  end

  assign bank_free = |(write_bank & ~bank_full);
  assign bank_id   = bank_number(write_bank);

  // --------------------------------------------------------------------------
  // Input frame
  // --------------------------------------------------------------------------

  // A resync that cuts an open frame ends it after its last complete row. A
  // row reported after that belongs to no frame and is dropped, and the next
  // row takes its bank again. A row in the cycle of a first beat belongs to
  // the new frame only when the previous frame has already ended.
  assign row_taken      = row_written && (input_open || frame_start);
  assign input_end      = (row_taken && row_frame_end) || (discard_done && input_open);
  assign row_to_new     = row_taken && frame_start && !input_open;
  assign row_to_pending = row_taken && pending_valid;
  assign end_to_pending = input_end && pending_valid;
  assign row_to_output  = row_taken && !pending_valid && !row_to_new;
  assign end_to_output  = input_end && !pending_valid && !row_to_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_open <= 1'b0;
    end else if (frame_start) begin
      input_open <= !(row_to_new && row_frame_end);
    end else if (input_end) begin
      input_open <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Pending frame
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_ended <= 1'b0;
      pending_rows  <= '0;
      pending_base  <= bank_set_t'(1);
    end else begin
      if (frame_start) begin
        pending_valid <= 1'b1;
        pending_ended <= row_to_new && row_frame_end;
        pending_rows  <= PENDING_ROWS_W'(row_to_new);
        pending_base  <= (row_taken && input_open) ? rotate_banks(write_bank, 1) : write_bank;
      end else begin
        if ((issue && promote) || empty_frame) begin
          pending_valid <= 1'b0;
        end
        if (end_to_pending) begin
          pending_ended <= 1'b1;
        end
        if (row_to_pending) begin
          pending_rows <= pending_rows + 1'b1;
        end
      end
    end
  end

  assign frame_start_ok = !pending_valid;

  // --------------------------------------------------------------------------
  // Next output row
  // --------------------------------------------------------------------------

  // The pending frame becomes the output frame with its first row
  assign promote     = !out_valid && pending_valid && !loading;
  assign empty_frame = promote && pending_ended && (pending_rows == '0);

  always_comb begin
    promoted_top_bank = pending_base;
    for (int shift = 0; shift < MAX_HEIGHT; shift++) begin
      if (frame_origin == OFFSET_W'(shift)) begin
        promoted_top_bank = rotate_banks(pending_base, shift);
      end
    end
  end

  assign current_top_bank    = promote ? promoted_top_bank : out_top_bank;
  assign current_top_row     = promote ? frame_origin : out_top_row;
  assign current_lag         = promote ? LAG_W'(pending_rows) - LAG_W'(frame_origin) : out_lag;
  assign current_ended       = promote ? pending_ended : out_ended;
  assign current_erode       = promote ? frame_erode : out_erode;
  assign current_last_column = promote ? frame_last_column : out_last_column;
  assign current_height_m1   = promote ? frame_height_m1 : out_height_m1;
  assign current_origin      = promote ? frame_origin : out_origin;
  assign current_used        = promote ? frame_used : out_used;
  assign current_row_in      = promote ? row_to_pending : row_to_output;
  assign current_end_in      = promote ? end_to_pending : end_to_output;

  // The row may start once its top input row is written or the frame has
  // ended. The last row is y = H - 1, or the next row when a resync cut the
  // frame after that row had already started, so the frame still ends.
  assign row_complete = current_ended || (current_lag > 0);
  assign last_check   = current_lag + $signed(LAG_W'(current_origin));
  assign last_row     = current_ended && (last_check <= 1);

  // A leaf may drop ready after a load while its data is still in flight,
  // so no row is started in a cycle that loads a leaf. Otherwise the leaves
  // stay ready from this decision to the row start one cycle later.
  assign issue = (out_valid || promote) && !empty_frame && row_complete
              && all_ready && desc_space && !row_start && !load_active;

  assign frame_retire = empty_frame;

  // The input row at offset k is the top row minus k. The top row number is
  // kept only up to 7, which is enough to tell the offsets that reach before
  // row 0.
  always_comb begin
    read_banks = '0;
    done_banks = '0;
    dense      = 1'b0;
    for (int offset = 0; offset < MAX_HEIGHT; offset++) begin
      offset_bank[offset] = rotate_banks(current_top_bank, BANKS - offset);
      present[offset]     = (current_top_row >= OFFSET_W'(offset))
                         && (current_lag + LAG_W'(offset) > 0);
      if (present[offset] && current_used[offset]) begin
        read_banks = read_banks | offset_bank[offset];
        dense      = dense | |(offset_bank[offset] & bank_dense);
      end
      if (present[offset] && (last_row ? OFFSET_W'(offset) <= current_height_m1
                                       : OFFSET_W'(offset) == current_height_m1)) begin
        done_banks = done_banks | offset_bank[offset];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output frame
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_ended     <= 1'b0;
      out_top_bank  <= bank_set_t'(1);
      out_top_row   <= '0;
      out_lag       <= '0;
      row_start     <= 1'b0;
      desc_push     <= 1'b0;
      release_banks <= '0;
    end else begin
      row_start <= issue;
      desc_push <= issue;

      if (issue) begin
        out_valid     <= !last_row;
        out_ended     <= current_ended || current_end_in;
        out_top_bank  <= rotate_banks(current_top_bank, 1);
        out_top_row   <= (current_top_row == '1) ? current_top_row : current_top_row + 1'b1;
        out_lag       <= current_lag - 1 + LAG_W'(current_row_in);
        release_banks <= done_banks;
      end else begin
        if (end_to_output) begin
          out_ended <= 1'b1;
        end
        if (row_to_output) begin
          out_lag <= out_lag + 1;
        end
        if (release_now) begin
          release_banks <= '0;
        end
      end
    end
  end

  rlm_clock_gate u_out_settings_gate (
    .clk         (clk),
    .enable      ((issue && promote) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_settings_clk)
  );

  always_ff @(posedge out_settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_erode       <= 1'b0;
      out_last_column <= '0;
      out_height_m1   <= '0;
      out_origin      <= '0;
      out_used        <= '0;
    end else begin
      out_erode       <= frame_erode;
      out_last_column <= frame_last_column;
      out_height_m1   <= frame_height_m1;
      out_origin      <= frame_origin;
      out_used        <= frame_used;
    end
  end

  // --------------------------------------------------------------------------
  // Row command and descriptor
  // --------------------------------------------------------------------------

  rlm_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (issue || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_new_frame    <= promote;
    row_base_bank    <= bank_number(current_top_bank);
    row_present      <= present;
    desc_erode       <= current_erode;
    desc_last_column <= current_last_column;
    desc_frame_end   <= last_row;
    desc_dense       <= dense;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Plain boolean properties, because the synthesis front end rejects
  // implication operators
  no_row_into_full_bank: assert property (
    @(posedge clk) disable iff (!rst_n)
    !row_written || bank_free
  );

  no_row_start_while_busy: assert property (
    @(posedge clk) disable iff (!rst_n)
    !row_start || all_ready
  );

  no_descriptor_overrun: assert property (
    @(posedge clk) disable iff (!rst_n)
    !desc_push || desc_space
  );

  rows_read_from_held_banks: assert property (
    @(posedge clk) disable iff (!rst_n)
    !issue || (read_banks & ~bank_full) == '0
  );

  release_only_unread_banks: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(release_now && release_banks != '0)
    || (all_ready && (release_banks & ~bank_full) == '0 && (!issue || (release_banks & read_banks) == '0))
  );

  frame_start_only_when_allowed: assert property (
    @(posedge clk) disable iff (!rst_n)
    !frame_start || frame_start_ok
  );

endmodule
