// ============================================================================
// rlm_merge_node.sv
// Two-way sorted merge node with child queues
// ============================================================================

module rlm_merge_node
  import rlm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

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

  function automatic logic [QUEUE_DEPTH-1:0] rotate_up(logic [QUEUE_DEPTH-1:0] value, int amount);
    rotate_up = (value << amount) | (value >> (QUEUE_DEPTH - amount));
  endfunction

  // --------------------------------------------------------------------------
  // Child queues
  // --------------------------------------------------------------------------

  logic [SIDES-1:0][LANE_COUNT_W-1:0]      write_count;
  logic [SIDES-1:0][LANES-1:0][CAND_W-1:0] write_data;
  logic [SIDES-1:0][FREE_W-1:0]            free;
  logic [SIDES-1:0][LANES-1:0][CAND_W-1:0] window;
  logic [SIDES-1:0][LANES-1:0]             present;
  logic [SIDES-1:0][LANES-1:0]             pop;

  assign write_count[LEFT]  = left_count;
  assign write_count[RIGHT] = right_count;
  assign write_data[LEFT]   = left_data;
  assign write_data[RIGHT]  = right_data;
  assign left_free          = free[LEFT];
  assign right_free         = free[RIGHT];

  for (genvar side = 0; side < SIDES; side++) begin : g_queue

    // Head and tail are one-hot slot pointers
    logic [QUEUE_DEPTH-1:0]             head;
    logic [QUEUE_DEPTH-1:0]             tail;
    logic [FREE_W-1:0]                  free_entries;
    logic [CAND_W-1:0]                  slot_value [QUEUE_DEPTH];
    logic [LANES-1:0]                   write_lane;
    logic [QUEUE_DEPTH-1:0]             write_enable;
    logic [QUEUE_DEPTH-1:0][CAND_W-1:0] write_value;
    logic [QUEUE_DEPTH-1:0]             slot_clk;
    logic [LANES-1:0][CAND_W-1:0]       head_window;
    logic [LANES-1:0]                   head_present;
    logic [LANES:0]                     pop_padded;
    logic [LANE_COUNT_W-1:0]            pop_count;
    logic [QUEUE_DEPTH-1:0]             head_next;
    logic [QUEUE_DEPTH-1:0]             tail_next;

    // Slots written this cycle, lane l lands at tail + l
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        write_lane[lane] = write_count[side] > LANE_COUNT_W'(lane);
      end
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        write_enable[slot] = 1'b0;
        write_value[slot]  = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          write_enable[slot] |= tail[(slot - lane + QUEUE_DEPTH) % QUEUE_DEPTH] && write_lane[lane];
          write_value[slot]  |= {CAND_W{tail[(slot - lane + QUEUE_DEPTH) % QUEUE_DEPTH]}} & write_data[side][lane];
        end
      end
    end

    // Slot storage, one clock gate per slot
    for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot

      logic [CAND_W-1:0] value;

      rlm_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (write_enable[slot]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk[slot])
      );

      always_ff @(posedge slot_clk[slot]) begin
        value <= write_value[slot];
      end

      assign slot_value[slot] = value;

    end

    // Window: the first four entries from the head
    always_comb begin
      for (int position = 0; position < LANES; position++) begin
        head_window[position] = '0;
        for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
          head_window[position] |= {CAND_W{head[(slot - position + QUEUE_DEPTH) % QUEUE_DEPTH]}} & slot_value[slot];
        end
        head_present[position] = free_entries < FREE_W'(QUEUE_DEPTH - position);
      end
    end

    assign window[side]  = head_window;
    assign present[side] = head_present;
    assign free[side]    = free_entries;

    // Pointer and free count update
    assign pop_padded = {1'b0, pop[side]};
    assign pop_count  = thermometer_count(pop[side]);

    always_comb begin
      head_next = '0;
      tail_next = '0;
      for (int amount = 0; amount <= LANES; amount++) begin
        head_next |= {QUEUE_DEPTH{(amount == 0 || pop_padded[amount-1]) && !pop_padded[amount]}}
                   & rotate_up(head, amount);
        tail_next |= {QUEUE_DEPTH{write_count[side] == LANE_COUNT_W'(amount)}}
                   & rotate_up(tail, amount);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head         <= QUEUE_DEPTH'(1);
        tail         <= QUEUE_DEPTH'(1);
        free_entries <= FREE_W'(QUEUE_DEPTH);
      end else begin
        head         <= head_next;
        tail         <= tail_next;
        free_entries <= free_entries - FREE_W'(write_count[side]) + FREE_W'(pop_count);
      end
    end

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

  // right_lower[i][j]: right entry j starts before left entry i
  logic [LANES-1:0][LANES-1:0] right_lower;

  always_comb begin
    for (int left = 0; left < LANES; left++) begin
      for (int right = 0; right < LANES; right++) begin
        right_lower[left][right] = window[RIGHT][right][FIRST_MSB:FIRST_LSB]
                                 < window[LEFT][left][FIRST_MSB:FIRST_LSB];
      end
    end
  end

  // Candidates of the other side that go first. Equal starts go left first,
  // and a marker goes after every candidate of its row.
  logic [LANES-1:0][LANES-1:0] right_ahead;
  logic [LANES-1:0][LANES-1:0] left_ahead;

  always_comb begin
    for (int left = 0; left < LANES; left++) begin
      for (int right = 0; right < LANES; right++) begin
        right_ahead[left][right] = current[RIGHT][right]
                                && !marker[RIGHT][right]
                                && (marker[LEFT][left] || right_lower[left][right]);
        left_ahead[right][left]  = current[LEFT][left]
                                && !marker[LEFT][left]
                                && !right_lower[left][right];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rank picks
  // --------------------------------------------------------------------------

  // Entry k with c entries of the other side ahead of it has rank k + c. It
  // is safe to pass only when the other window shows an entry of the same row
  // that does not go before it, so the picked entries form a prefix of the
  // merge order. A right marker never passes itself: it leaves with the left
  // one, which ranks after every candidate of the row.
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
            && current[RIGHT][ahead];
        right_pick[position][position+ahead] =
            current[RIGHT][position]
            && !marker[RIGHT][position]
            && (ahead == 0 || left_ahead[position][(ahead+LANES-1)%LANES])
            && !left_ahead[position][ahead]
            && current[LEFT][ahead];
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
