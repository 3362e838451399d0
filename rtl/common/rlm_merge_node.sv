// ============================================================================
// rlm_merge_node.sv
// Two-way sorted merge node with child queues
// ============================================================================

module rlm_merge_node
  import rlm_pkg::*;
#(
  parameter int CHILD_WEIGHT_W = WEIGHT_W - 1,
  parameter int LEFT_LANES     = LANES,
  parameter int RIGHT_LANES    = LANES
)
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [CHILD_WEIGHT_W-1:0]    left_weight,
  input  logic [CHILD_WEIGHT_W-1:0]    right_weight,
  output logic [CHILD_WEIGHT_W:0]      out_weight,

  input  logic [LANE_COUNT_W-1:0]      left_count,
  input  logic [LANES-1:0][CAND_W-1:0] left_data,
  output logic [FREE_W-1:0]            left_free,

  input  logic [LANE_COUNT_W-1:0]      right_count,
  input  logic [LANES-1:0][CAND_W-1:0] right_data,
  output logic [FREE_W-1:0]            right_free,

  output logic [LANE_COUNT_W-1:0]      out_count,
  output logic [LANES-1:0][CAND_W-1:0] out_data,
  input  logic [FREE_W-1:0]            out_free
);

  localparam int SIDES = 2;
  localparam int LEFT  = 0;
  localparam int RIGHT = 1;

  localparam int FIRST_LSB = RUN_FIRST_LSB;
  localparam int FIRST_MSB = RUN_FIRST_LSB + COLUMN_W - 1;

  // Number of set bits in a thermometer code (bit 0 set first)
  function automatic logic [LANE_COUNT_W-1:0] thermometer_count(logic [LANES-1:0] level);
    logic [LANES:0] padded;
    padded            = {1'b0, level};
    thermometer_count = '0;
    for (int amount = 1; amount <= LANES; amount++) begin
      thermometer_count |= {LANE_COUNT_W{padded[amount-1] && !padded[amount]}} & LANE_COUNT_W'(amount);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Child queues
  // --------------------------------------------------------------------------

  // Entry 0 of a queue is its head, so the window is entries 0 to 3 straight
  // from their registers, with no pointer select ahead of the comparators.
  // The queue shifts by the pops, and the written lanes land behind the
  // entries that stay.
  localparam int CHANGE = 2 * LANES + 1;

  logic [SIDES-1:0][LANE_COUNT_W-1:0]      write_count;
  logic [SIDES-1:0][LANES-1:0][CAND_W-1:0] write_data;
  logic [SIDES-1:0][FREE_W-1:0]            free;
  logic [SIDES-1:0][LANES-1:0][CAND_W-1:0] window;
  logic [SIDES-1:0][LANES-1:0]             present;
  logic [SIDES-1:0][LANES-1:0]             pop;

  // A child that is a single leaf writes one lane at most, so its other
  // lanes are left out of the queue's write logic
  assign write_count[LEFT]  = (LEFT_LANES == 1) ? LANE_COUNT_W'(left_count[0]) : left_count;
  assign write_count[RIGHT] = (RIGHT_LANES == 1) ? LANE_COUNT_W'(right_count[0]) : right_count;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign write_data[LEFT][lane]  = (lane < LEFT_LANES) ? left_data[lane] : '0;
    assign write_data[RIGHT][lane] = (lane < RIGHT_LANES) ? right_data[lane] : '0;
  end
  assign left_free          = free[LEFT];
  assign right_free         = free[RIGHT];

  for (genvar side = 0; side < SIDES; side++) begin : g_queue

    logic [QUEUE_DEPTH-1:0][CAND_W-1:0] entry;
    logic [QUEUE_DEPTH-1:0][CAND_W-1:0] entry_next;
    logic [QUEUE_DEPTH-1:0][CAND_W-1:0] held;
    logic [QUEUE_DEPTH-1:0][LANES-1:0]  lands;
    logic [FREE_W-1:0]                  free_entries;
    logic [QUEUE_DEPTH-1:0]             filled;
    logic [QUEUE_DEPTH:0]               level;
    logic [CHANGE-1:0][FREE_W-1:0]      free_after;
    logic [FREE_W-1:0]                  free_next;
    logic [QUEUE_DEPTH-1:0]             filled_next;
    logic [QUEUE_DEPTH:0]               level_next;
    logic [LANES:0]                     write_is;
    logic [LANES:0]                     pop_is;
    logic [LANES:0]                     pop_padded;
    logic [CHANGE-1:0]                  change_is;
    logic                               moving;
    logic                               queue_clk;

    // Counts as one-hot codes
    always_comb begin
      pop_padded = {1'b0, pop[side]};
      for (int amount = 0; amount <= LANES; amount++) begin
        write_is[amount] = write_count[side] == LANE_COUNT_W'(amount);
        pop_is[amount]   = (amount == 0 || pop_padded[(amount + LANES) % (LANES + 1)]) && !pop_padded[amount];
      end
    end

    // Each entry takes the entry that moves to its place after the pops, or
    // the lane that lands there. The pops select among the held entries
    // directly, and the lane selects are formed from the pops and the fill
    // level, so the child's lanes pass a single AND-OR. The fill level is
    // held as a thermometer (filled) and one-hot (level), so that the free
    // count drives only the port.
    always_comb begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        held[slot] = {CAND_W{filled[slot]}} & entry[slot];
      end
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        entry_next[slot] = '0;
        for (int amount = 0; amount <= LANES; amount++) begin
          if (slot + amount < QUEUE_DEPTH) begin
            entry_next[slot] |= {CAND_W{pop_is[amount]}} & held[(slot + amount) % QUEUE_DEPTH];
          end
        end
        for (int lane = 0; lane < LANES; lane++) begin
          lands[slot][lane] = 1'b0;
          for (int amount = 0; amount <= LANES; amount++) begin
            if (slot + amount - lane >= 0 && slot + amount - lane <= QUEUE_DEPTH) begin
              lands[slot][lane] |= pop_is[amount] && level[(slot + amount - lane) % (QUEUE_DEPTH + 1)];
            end
          end
          entry_next[slot] |= {CAND_W{lands[slot][lane]}} & write_data[side][lane];
        end
      end
    end

    // One clock gate for the queue, open while it pops or is written. The
    // entries have no reset and count only once filled marks them, so the
    // gate stays off the core reset, whose tree reaches the far nodes late.
    assign moving = pop[side][0] || (write_count[side] != '0);

    rlm_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (moving),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      entry <= entry_next;
    end

    // Fill level: the one-hot change (written less popped, offset by LANES)
    // selects among codes formed from the registers, so no adder follows the
    // pops.
    always_comb begin
      change_is = '0;
      for (int written = 0; written <= LANES; written++) begin
        for (int popped = 0; popped <= LANES; popped++) begin
          change_is[written - popped + LANES] |= write_is[written] && pop_is[popped];
        end
      end
      for (int change = 0; change < CHANGE; change++) begin
        free_after[change] = '0;
        for (int used = 0; used <= QUEUE_DEPTH; used++) begin
          if (used + change - LANES >= 0 && used + change - LANES <= QUEUE_DEPTH) begin
            free_after[change] |= {FREE_W{level[used]}} & FREE_W'(QUEUE_DEPTH + LANES - used - change);
          end
        end
      end
      free_next   = '0;
      filled_next = '0;
      level_next  = '0;
      for (int change = 0; change < CHANGE; change++) begin
        free_next |= {FREE_W{change_is[change]}} & free_after[change];
        if (change >= LANES) begin
          filled_next |= {QUEUE_DEPTH{change_is[change]}}
                       & ((filled << (change - LANES)) | QUEUE_DEPTH'((1 << (change - LANES)) - 1));
          level_next  |= {(QUEUE_DEPTH + 1){change_is[change]}} & (level << (change - LANES));
        end else begin
          filled_next |= {QUEUE_DEPTH{change_is[change]}} & (filled >> (LANES - change));
          level_next  |= {(QUEUE_DEPTH + 1){change_is[change]}} & (level >> (LANES - change));
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        free_entries <= FREE_W'(QUEUE_DEPTH);
        filled       <= '0;
        level        <= (QUEUE_DEPTH + 1)'(1);
      end else begin
        free_entries <= free_next;
        filled       <= filled_next;
        level        <= level_next;
      end
    end

    assign window[side]  = entry[LANES-1:0];
    assign present[side] = filled[LANES-1:0];
    assign free[side]    = free_entries;

    a_fill_codes : assert property (@(posedge clk) disable iff (!rst_n)
      filled == QUEUE_DEPTH'((1 << (QUEUE_DEPTH - int'(free_entries))) - 1)
      && level == (QUEUE_DEPTH + 1)'(1 << (QUEUE_DEPTH - int'(free_entries))));

  end

  // --------------------------------------------------------------------------
  // Window compare
  // --------------------------------------------------------------------------

  // Entries behind a marker belong to the next row
  logic [SIDES-1:0][LANES-1:0] marker;
  logic [SIDES-1:0][LANES-1:0] current;

  always_comb begin
    for (int side = 0; side < SIDES; side++) begin
      for (int position = 0; position < LANES; position++) begin
        marker[side][position] = window[side][position][CAND_MARKER];
        if (position == 0) begin
          current[side][position] = present[side][position];
        end else begin
          current[side][position] = present[side][position]
                                 && current[side][position-1]
                                 && !marker[side][position-1];
        end
      end
    end
  end

  // Nothing starts before column 0, so an entry there is safe to pass
  logic [SIDES-1:0][LANES-1:0] zero_start;

  always_comb begin
    for (int side = 0; side < SIDES; side++) begin
      for (int position = 0; position < LANES; position++) begin
        zero_start[side][position] = window[side][position][FIRST_MSB:FIRST_LSB] == '0
                                  && !marker[side][position];
      end
    end
  end

  // Equal starts go right first in right_weight of every left_weight +
  // right_weight cycles in which the node writes its parent, and left first
  // in the others, spread evenly. A weight is the number of candidates that
  // the leaves below a child give in their current rows, so the children of
  // a row whose candidates share a start column drain in proportion and end
  // together, and no child is left with a tail that only its own leaves can
  // deliver. Counting every cycle instead would let the share fall in step
  // with a parent that takes every other cycle. With both weights 0 the
  // right child goes first and the share holds.
  localparam int SHARE_W = CHILD_WEIGHT_W + 1;

  // The weights change at row starts only, so each node registers them and
  // the sum up the tree takes a cycle a level rather than one long path.
  logic [CHILD_WEIGHT_W-1:0] weight_left;
  logic [CHILD_WEIGHT_W-1:0] weight_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_left  <= '0;
      weight_right <= '0;
    end else begin
      weight_left  <= left_weight;
      weight_right <= right_weight;
    end
  end

  assign out_weight = {1'b0, weight_left} + {1'b0, weight_right};

  logic [SHARE_W-1:0] share;
  logic [SHARE_W-1:0] share_raised;
  logic               share_over;
  logic [SHARE_W-1:0] share_after;
  logic               right_first;
  logic               right_first_after;

  // Each cycle that writes the parent, the share loses the left weight when
  // it has reached it, and gains the right weight otherwise, so the right
  // child goes first in right_weight of every left_weight + right_weight
  // such cycles. The next tie bit is formed from registers alone, both ways
  // at once, so the late write count only selects it. The share never
  // wraps when the weights change at a row start.
  assign share_raised      = share + SHARE_W'(weight_right);
  assign share_over        = share >= SHARE_W'(weight_left);
  assign share_after       = share_over ? share - SHARE_W'(weight_left) : share_raised;
  assign right_first_after = share_over ? {1'b0, share} >= {SHARE_W'(weight_left), 1'b0}
                                        : share_raised >= SHARE_W'(weight_left);

  // The tie order has a register of its own, because it enters every start
  // compare at the lowest bit, the far end of the compare's carry chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      share       <= '0;
      right_first <= 1'b0;
    end else if (out_count != '0) begin
      share       <= share_after;
      right_first <= right_first_after;
    end
  end

  // right_before[i][j]: right entry j goes before left entry i
  logic [LANES-1:0][LANES-1:0] right_before;

  always_comb begin
    for (int left = 0; left < LANES; left++) begin
      for (int right = 0; right < LANES; right++) begin
        right_before[left][right] = {window[RIGHT][right][FIRST_MSB:FIRST_LSB], 1'b0}
                                  < {window[LEFT][left][FIRST_MSB:FIRST_LSB], right_first};
      end
    end
  end

  // Candidates of the other side that go first. A marker goes after every
  // candidate of its row.
  logic [LANES-1:0][LANES-1:0] right_ahead;
  logic [LANES-1:0][LANES-1:0] left_ahead;

  always_comb begin
    for (int left = 0; left < LANES; left++) begin
      for (int right = 0; right < LANES; right++) begin
        right_ahead[left][right] = current[RIGHT][right]
                                && !marker[RIGHT][right]
                                && (marker[LEFT][left] || right_before[left][right]);
        left_ahead[right][left]  = current[LEFT][left]
                                && !marker[LEFT][left]
                                && !right_before[left][right];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rank picks
  // --------------------------------------------------------------------------

  // Entry k with c entries of the other side ahead of it has rank k + c. It
  // is safe to pass only when the other window shows an entry of the same row
  // that does not go before it, or that side's marker, because every later
  // entry of that side starts no earlier. An entry at column 0 may also pass
  // when every entry that the other window shows goes before it, since
  // nothing starts earlier, so runs clipped at column 0 never wait for the
  // slower child. A right marker never passes itself: it leaves with the
  // left one, which ranks after every candidate of the row.
  logic [LANES-1:0][LANES-1:0] left_pick;
  logic [LANES-1:0][LANES-1:0] right_pick;

  always_comb begin
    left_pick  = '0;
    right_pick = '0;
    for (int position = 0; position < LANES; position++) begin
      for (int ahead = 0; ahead < LANES - position; ahead++) begin
        left_pick[position][position+ahead] =
            current[LEFT][position]
            && (ahead == 0 || right_ahead[position][(ahead+LANES-1)%LANES])
            && !right_ahead[position][ahead]
            && (current[RIGHT][ahead] || zero_start[LEFT][position]);
        right_pick[position][position+ahead] =
            current[RIGHT][position]
            && !marker[RIGHT][position]
            && (ahead == 0 || left_ahead[position][(ahead+LANES-1)%LANES])
            && !left_ahead[position][ahead]
            && (current[LEFT][ahead] || zero_start[RIGHT][position]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane select and pops
  // --------------------------------------------------------------------------

  logic [LANES-1:0] lane_filled;
  logic [LANES-1:0] lane_open;
  logic             marker_go;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_open[lane]   = out_free > FREE_W'(lane);
      lane_filled[lane] = 1'b0;
      out_data[lane]    = '0;
      for (int position = 0; position < LANES; position++) begin
        lane_filled[lane] |= left_pick[position][lane] || right_pick[position][lane];
        out_data[lane]    |= {CAND_W{left_pick[position][lane]}} & window[LEFT][position];
        out_data[lane]    |= {CAND_W{right_pick[position][lane]}} & window[RIGHT][position];
      end
    end
  end

  assign out_count = thermometer_count(lane_filled & lane_open);

  always_comb begin
    for (int position = 0; position < LANES; position++) begin
      pop[LEFT][position] = |(left_pick[position] & lane_open);
    end
    marker_go = |(pop[LEFT] & marker[LEFT]);
    for (int position = 0; position < LANES; position++) begin
      pop[RIGHT][position] = |(right_pick[position] & lane_open)
                          || (marker_go && current[RIGHT][position] && marker[RIGHT][position]);
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // A marker only in the last lane, candidates by first column
  function automatic logic lanes_in_order(logic [LANE_COUNT_W-1:0] count, logic [LANES-1:0][CAND_W-1:0] data);
    lanes_in_order = 1'b1;
    for (int lane = 1; lane < LANES; lane++) begin
      if (LANE_COUNT_W'(lane) < count) begin
        if (data[lane-1][CAND_MARKER]) begin
          lanes_in_order = 1'b0;
        end
        if (!data[lane][CAND_MARKER] && data[lane][FIRST_MSB:FIRST_LSB] < data[lane-1][FIRST_MSB:FIRST_LSB]) begin
          lanes_in_order = 1'b0;
        end
      end
    end
  endfunction

  a_left_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    left_count <= LANE_COUNT_W'(LANES) && FREE_W'(left_count) <= left_free);

  a_right_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    right_count <= LANE_COUNT_W'(LANES) && FREE_W'(right_count) <= right_free);

  a_out_limit : assert property (@(posedge clk) disable iff (!rst_n)
    FREE_W'(out_count) <= out_free);

  a_lane_order : assert property (@(posedge clk) disable iff (!rst_n)
    lanes_in_order(out_count, out_data));

  a_progress : assert property (@(posedge clk) disable iff (!rst_n)
    !(present[LEFT][0] && present[RIGHT][0] && out_free != '0) || out_count != '0);

endmodule
