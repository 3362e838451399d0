// ============================================================================
// rlm_leaf.sv
// Leaf stream: fetch, complement, widen and clip one segment's row
// ============================================================================

module rlm_leaf
  import rlm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             load_valid,
  input  logic                             load_enable,
  input  logic [OFFSET_W-1:0]              load_offset,
  input  logic [COLUMN_W-1:0]              load_left,
  input  logic [COLUMN_W-1:0]              load_right,
  input  logic                             load_erode,
  input  logic [COLUMN_W-1:0]              load_last_column,

  input  logic                             row_start,
  input  logic                             row_new_frame,
  input  logic [BANK_W-1:0]                row_base_bank,
  input  logic [MAX_HEIGHT-1:0]            row_present,
  input  logic [BANKS-1:0][RUN_COUNT_W-1:0] bank_count,
  output logic                             leaf_ready,

  output logic                             rd_req,
  output logic [BANK_W-1:0]                rd_bank,
  output logic [RUN_ADDR_W-1:0]            rd_addr,
  input  logic                             rd_grant,
  input  logic                             rd_valid,
  input  logic [31:0]                      rd_data,

  output logic [RUN_COUNT_W-1:0]           weight,
  output logic                             out_valid,
  output logic [CAND_W-1:0]                out_data,
  input  logic [FREE_W-1:0]                out_free
);

  // Cycles from rd_grant to rd_valid, fixed by the read crossbar
  localparam int READ_LATENCY = 4;
  localparam int PENDING_W    = FREE_W + 1;

  localparam logic [CAND_W-1:0] MARKER = {1'b1, {(CAND_W - 1){1'b0}}};

  // --------------------------------------------------------------------------
  // Segment registers
  // --------------------------------------------------------------------------

  logic                next_clk;
  logic                next_enable;
  logic [OFFSET_W-1:0] next_offset;
  logic [COLUMN_W-1:0] next_left;
  logic [COLUMN_W-1:0] next_right;
  logic                next_erode;
  logic [COLUMN_W-1:0] next_last_column;

  logic                frame_switch;
  logic                current_clk;
  logic                current_enable;
  logic [OFFSET_W-1:0] current_offset;
  logic [COLUMN_W-1:0] current_left;
  logic                current_erode;
  logic [COLUMN_W-1:0] current_last_column;
  logic [COLUMN_W-1:0] current_reach;
  logic [COLUMN_W-1:0] current_limit;
  logic                current_clip_all;
  logic                current_clip_none;

  logic [COLUMN_W-1:0] next_reach;
  logic [COLUMN_W+1:0] next_limit;

  logic                next_loaded;

  rlm_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (load_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_enable      <= load_enable;
    next_offset      <= load_offset;
    next_left        <= load_left;
    next_right       <= load_right;
    next_erode       <= load_erode;
    next_last_column <= load_last_column;
  end

  assign frame_switch = row_start && row_new_frame;

  rlm_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (frame_switch || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  // The end of a widened interval is end + reach, clipped to the last column
  // when end > limit. Both terms are formed here, once a frame, because the
  // read data has only the cycle of the level-1 queue write.
  assign next_reach = next_right - COLUMN_W'(next_erode);
  assign next_limit = {2'b0, next_last_column} - {2'b0, next_right} + (COLUMN_W+2)'(next_erode);

  always_ff @(posedge current_clk) begin
    current_enable      <= next_enable;
    current_offset      <= next_offset;
    current_left        <= next_left;
    current_erode       <= next_erode;
    current_last_column <= next_last_column;
    current_reach       <= next_reach;
    current_limit       <= next_limit[COLUMN_W-1:0];
    current_clip_all    <= next_limit[COLUMN_W+1];
    current_clip_none   <= next_limit[COLUMN_W];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_loaded <= 1'b0;
    end else if (load_valid) begin
      next_loaded <= 1'b1;
    end else if (frame_switch) begin
      next_loaded <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Row command
  // --------------------------------------------------------------------------

  // The row's bank is (row_base_bank - offset) mod 9. It is decoded as a
  // match of the base bank against each bank plus the offset, from the current
  // and from the next set, so that row_new_frame only selects at the end.
  logic [BANKS-1:0]       current_hit;
  logic [BANKS-1:0]       next_hit;
  logic [BANKS-1:0]       row_hit;
  logic [BANKS-1:0]       bank_filled;
  logic                   current_exists;
  logic                   next_exists;
  logic                   row_exists;
  logic                   row_reads;
  logic                   quick_reads;
  logic [BANK_W-1:0]      row_bank;
  logic [RUN_COUNT_W-1:0] row_runs;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      current_hit[bank] = (row_base_bank == BANK_W'((bank + int'(current_offset)) % BANKS));
      next_hit[bank]    = (row_base_bank == BANK_W'((bank + int'(next_offset)) % BANKS));
      bank_filled[bank] = (bank_count[bank] != '0);
    end
  end

  assign current_exists = current_enable && row_present[current_offset];
  assign next_exists    = next_enable && row_present[next_offset];
  assign row_hit        = row_new_frame ? next_hit : current_hit;
  assign row_exists     = row_new_frame ? next_exists : current_exists;
  assign row_reads      = row_exists && |(row_hit & bank_filled);

  // Without the frame select, for a request in the row_start cycle
  assign quick_reads = current_exists && |(current_hit & bank_filled);

  always_comb begin
    row_bank = '0;
    row_runs = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      row_bank = row_bank | ({BANK_W{row_hit[bank]}} & BANK_W'(bank));
      row_runs = row_runs | ({RUN_COUNT_W{row_hit[bank]}} & bank_count[bank]);
    end
  end

  // --------------------------------------------------------------------------
  // Fetch state
  // --------------------------------------------------------------------------

  logic                    command_active;
  logic                    command_reads;
  logic                    command_exists;
  logic [RUN_COUNT_W-1:0]  reads_left;

  logic                    granted;
  logic                    grant_last;
  logic                    commit;
  logic [2:0]              final_cost;
  logic [2:0]              grant_cost;
  logic [2:0]              commit_cost;

  logic [READ_LATENCY-1:0] tag_valid;
  logic [READ_LATENCY-1:0] tag_last;
  logic                    in_flight;
  logic                    arriving_last;

  logic                    hold_gap;
  logic                    hold_marker;
  logic                    hold_empty;

  logic [PENDING_W-1:0]    pending;

  assign granted     = rd_req && rd_grant;
  assign grant_last  = (reads_left == RUN_COUNT_W'(1));
  assign final_cost  = current_erode ? 3'd3 : 3'd2;
  assign grant_cost  = !granted ? 3'd0 : grant_last ? final_cost : 3'd1;
  assign commit_cost = (current_erode && command_exists) ? 3'd2 : 3'd1;

  assign in_flight     = |tag_valid;
  assign arriving_last = tag_last[READ_LATENCY-1];
  assign hold_empty    = !hold_gap && !hold_marker;

  // A row without reads ends once everything before it has left the leaf
  assign commit = command_active && !command_reads && !in_flight && hold_empty
                  && ((pending + PENDING_W'(commit_cost)) <= PENDING_W'(out_free));

  // The next row command is taken once every read of this one is granted.
  // The last read reaches its bank at the end of the cycle in which
  // leaf_ready rises, so a bank released by leaf_ready must be written one
  // cycle later at the earliest, as the registered bank table does. A pending
  // next segment set makes the leaf wait until it is empty, because the frame
  // switch replaces the set that widens the data still in flight. A load can
  // therefore drop leaf_ready without a row_start, and a row_start of the old
  // frame that follows is still taken.
  assign leaf_ready = !command_active && (!next_loaded || (!in_flight && hold_empty));

  // Next fetch state
  logic                   active_next;
  logic                   reads_next;
  logic [RUN_ADDR_W-1:0]  address_next;
  logic [RUN_COUNT_W-1:0] reads_left_next;

  always_comb begin
    active_next     = command_active;
    reads_next      = command_reads;
    address_next    = rd_addr;
    reads_left_next = reads_left;
    if (row_start) begin
      active_next     = 1'b1;
      reads_next      = row_reads;
      address_next    = '0;
      reads_left_next = row_runs;
    end else begin
      if (granted) begin
        address_next    = rd_addr + 1'b1;
        reads_left_next = reads_left - 1'b1;
      end
      if ((granted && grant_last) || commit) begin
        active_next = 1'b0;
      end
    end
  end

  // Candidates that the row gives, for the merge tree's tie order: one a run,
  // and in erosion one more for the gap after the last run. They are taken
  // in the cycle after row_start from the registered run count, which the
  // first grant can lower only at the end of that cycle, so that the bank
  // select stays off this path.
  logic row_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_started <= 1'b0;
      weight      <= '0;
    end else begin
      row_started <= row_start;
      if (row_started) begin
        weight <= command_exists ? reads_left + RUN_COUNT_W'(current_erode) : '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read request
  // --------------------------------------------------------------------------

  // Credit rule: a read is requested only while the level-1 queue has room for
  // every item the leaf still owes, this read and what its row end adds. The
  // sums are formed from registers for each outcome of the grant, which then
  // only selects one.
  logic                 penultimate;
  logic [2:0]           this_cost;
  logic [2:0]           following_cost;
  logic [PENDING_W-1:0] owed_start;
  logic [PENDING_W-1:0] owed_waiting;
  logic [PENDING_W-1:0] owed_granted;
  logic                 start_request;
  logic                 next_request;
  logic                 request_next;

  assign penultimate    = (reads_left == RUN_COUNT_W'(2));
  assign this_cost      = grant_last ? final_cost : 3'd1;
  assign following_cost = penultimate ? final_cost : 3'd1;
  assign owed_start     = pending + PENDING_W'(final_cost);
  assign owed_waiting   = pending + PENDING_W'(this_cost);
  assign owed_granted   = pending + PENDING_W'(this_cost) + PENDING_W'(following_cost);

  // The first read is requested in the row_start cycle and costed as the last
  // one, which keeps the run count off this path. The first row of a frame
  // waits one cycle, and so does a row that starts right after the previous
  // row's last grant, so that its first data arrives after the previous
  // trailing gap and marker have left.
  assign start_request = row_start && !row_new_frame && !tag_last[0] && quick_reads
                         && (owed_start <= PENDING_W'(out_free));

  always_comb begin
    next_request = 1'b0;
    if (!row_start && command_active && command_reads) begin
      if (granted) begin
        next_request = !grant_last && (owed_granted <= PENDING_W'(out_free));
      end else begin
        next_request = (owed_waiting <= PENDING_W'(out_free));
      end
    end
  end

  assign request_next = (rd_req && !rd_grant) || start_request || next_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_active <= 1'b0;
      command_reads  <= 1'b0;
      command_exists <= 1'b0;
      rd_req         <= 1'b0;
      rd_bank        <= '0;
      rd_addr        <= '0;
      reads_left     <= '0;
    end else begin
      command_active <= active_next;
      command_reads  <= reads_next;
      rd_req         <= request_next;
      rd_addr        <= address_next;
      reads_left     <= reads_left_next;
      if (row_start) begin
        command_exists <= row_exists;
        rd_bank        <= row_bank;
      end
    end
  end

  // Reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_last  <= '0;
    end else begin
      tag_valid <= {tag_valid[READ_LATENCY-2:0], granted};
      tag_last  <= {tag_last[READ_LATENCY-2:0], granted && grant_last};
    end
  end

  // --------------------------------------------------------------------------
  // Complement, widen and clip
  // --------------------------------------------------------------------------

  logic [COLUMN_W-1:0] run_first;
  logic [COLUMN_W-1:0] run_last;
  logic                row_begin;
  logic [COLUMN_W:0]   gap_start;
  logic [COLUMN_W-1:0] gap_widened;
  logic [COLUMN_W+1:0] next_gap_difference;
  logic                gap_open;
  logic                tail_open;
  logic [COLUMN_W-1:0] span_end;
  logic                clip;
  logic [COLUMN_W-1:0] run_widened;
  logic [COLUMN_W-1:0] widened_first;
  logic [COLUMN_W-1:0] widened_last;
  logic                run_item;
  logic [CAND_W-1:0]   candidate;

  assign run_first = rd_data[RUN_FIRST_LSB +: COLUMN_W];
  assign run_last  = rd_data[RUN_LAST_LSB +: COLUMN_W];

  // In erosion the interval is the gap before the run, which ends one column
  // before it. Its start and widened start are registered with the previous
  // run, and are zero at the start of a row. The trailing gap of a row goes
  // through the same widening one cycle after the row's last run, when no
  // read data can arrive.
  assign gap_open  = {1'b0, run_first} > gap_start;
  assign tail_open = run_last < current_last_column;
  assign span_end  = current_erode ? run_first : run_last;

  // Widen and clip at column 0
  assign run_widened   = (run_first < current_left) ? '0 : run_first - current_left;
  assign widened_first = (current_erode || hold_gap) ? gap_widened : run_widened;

  // Widen and clip at the last column
  assign clip         = current_clip_all || (!current_clip_none && span_end > current_limit);
  assign widened_last = (hold_gap || clip) ? current_last_column : span_end + current_reach;

  assign run_item  = rd_valid && (!current_erode || gap_open);
  assign candidate = {1'b0, widened_first, widened_last};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_begin <= 1'b1;
    end else if (rd_valid) begin
      row_begin <= arriving_last;
    end
  end

  // Next gap from the run's end. The cycle after a row's last run is the
  // trailing gap's, so the start is cleared only after it.
  assign next_gap_difference = {2'b0, run_last} + 1'b1 - {2'b0, current_left};

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      gap_start   <= {1'b0, run_last} + 1'b1;
      gap_widened <= next_gap_difference[COLUMN_W+1] ? '0 : next_gap_difference[COLUMN_W-1:0];
    end else if (row_begin) begin
      gap_start   <= '0;
      gap_widened <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Row end: trailing gap and marker
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_gap    <= 1'b0;
      hold_marker <= 1'b0;
    end else if (rd_valid && arriving_last) begin
      hold_gap    <= current_erode && tail_open;
      hold_marker <= 1'b1;
    end else if (commit) begin
      hold_gap    <= current_erode && command_exists;
      hold_marker <= 1'b1;
    end else if (hold_gap) begin
      hold_gap    <= 1'b0;
    end else begin
      hold_marker <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Queue write
  // --------------------------------------------------------------------------

  // The credit rule guarantees room, so out_free is not checked here
  assign out_valid = hold_gap || hold_marker || run_item;

  assign out_data = (hold_marker && !hold_gap) ? MARKER : candidate;

  // Items owed to the queue. The net change selects one of the sums formed
  // from the register, so no adder follows the grant, the queue's free count
  // or the read data.
  localparam int MOST_ADDED   = 5;
  localparam int MOST_REMOVED = 3;

  logic [1:0]           unused;
  logic [2:0]           added;
  logic [1:0]           removed;
  logic                 change_hit;
  logic [PENDING_W-1:0] pending_next;

  always_comb begin
    unused = '0;
    if (rd_valid && current_erode) begin
      unused = 2'(!gap_open) + 2'(arriving_last && !tail_open);
    end
  end

  assign added   = grant_cost + (commit ? commit_cost : 3'd0);
  assign removed = 2'(out_valid) + unused;

  always_comb begin
    pending_next = '0;
    for (int change = -MOST_REMOVED; change <= MOST_ADDED; change++) begin
      change_hit = 1'b0;
      for (int fewer = 0; fewer <= MOST_REMOVED; fewer++) begin
        if (change + fewer >= 0 && change + fewer <= MOST_ADDED) begin
          change_hit |= (added == 3'(change + fewer)) && (removed == 2'(fewer));
        end
      end
      pending_next |= {PENDING_W{change_hit}} & (pending + PENDING_W'(change));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Written as plain expressions, which every reader of the RTL accepts
  assert property (@(posedge clk) disable iff (!rst_n) rd_valid == tag_valid[READ_LATENCY-1]);
  assert property (@(posedge clk) disable iff (!rst_n) !rd_valid || hold_empty);
  assert property (@(posedge clk) disable iff (!rst_n) pending <= PENDING_W'(out_free));
  assert property (@(posedge clk) disable iff (!rst_n) !out_valid || (out_free != '0));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(rd_req && !rd_grant) || (rd_req && rd_bank == $past(rd_bank) && rd_addr == $past(rd_addr)));
  assert property (@(posedge clk) disable iff (!rst_n) !row_start || row_new_frame || (quick_reads == row_reads));
  assert property (@(posedge clk) disable iff (!rst_n) !row_start || !command_active);
  assert property (@(posedge clk) disable iff (!rst_n) !frame_switch || (!in_flight && hold_empty));
  assert property (@(posedge clk) disable iff (!rst_n) !(load_valid && frame_switch));

endmodule
