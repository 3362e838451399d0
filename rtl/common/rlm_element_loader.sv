// ============================================================================
// rlm_element_loader.sv
// Frame settings and segment load into the leaves
// ============================================================================

module rlm_element_loader
  import rlm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      frame_start,
  input  logic                      cfg_erode,
  input  logic [COLUMN_W-1:0]       cfg_last_column,
  input  logic [4:0]                cfg_segments,
  input  logic [OFFSET_W-1:0]       cfg_height_m1,
  input  logic [OFFSET_W-1:0]       cfg_origin,
  input  logic [3:0]                cfg_slot,

  output logic                      store_read,
  output logic [7:0]                store_addr,
  input  logic [31:0]               store_data,

  output logic                      loading,
  output logic                      load_active,
  output logic                      err_element,

  output logic [LEAVES-1:0]         load_valid,
  output logic                      load_enable,
  output logic [OFFSET_W-1:0]       load_offset,
  output logic [COLUMN_W-1:0]       load_left,
  output logic [COLUMN_W-1:0]       load_right,
  output logic                      load_erode,
  output logic [COLUMN_W-1:0]       load_last_column,

  output logic                      frame_erode,
  output logic [COLUMN_W-1:0]       frame_last_column,
  output logic [OFFSET_W-1:0]       frame_height_m1,
  output logic [OFFSET_W-1:0]       frame_origin,
  output logic [MAX_HEIGHT-1:0]     frame_used
);

  // A store slot holds 16 segments
  localparam int SEGMENTS_MAX = (LEAVES < 16) ? LEAVES : 16;
  localparam int LEAF_W       = $clog2(LEAVES);
  localparam int COUNT_W      = $clog2(SEGMENTS_MAX + 1);

  logic                too_many;
  logic                origin_outside;
  logic [COUNT_W-1:0]  count_clamped;
  logic [OFFSET_W-1:0] origin_clamped;
  logic                context_clk;
  logic [3:0]          slot;
  logic [COUNT_W-1:0]  count;
  logic                disable_step;
  logic [LEAF_W-1:0]   read_index;
  logic                read_sent;
  logic                data_valid;
  logic [LEAF_W-1:0]   data_index;
  logic [OFFSET_W-1:0] segment_offset;
  logic [COLUMN_W-1:0] segment_left;
  logic [COLUMN_W-1:0] segment_right;
  logic                offset_outside;
  logic                last_data;

  // --------------------------------------------------------------------------
  // Frame context
  // --------------------------------------------------------------------------

  assign too_many       = (cfg_segments > 5'(SEGMENTS_MAX));
  assign origin_outside = (cfg_origin > cfg_height_m1);
  assign count_clamped  = too_many ? COUNT_W'(SEGMENTS_MAX) : COUNT_W'(cfg_segments);
  assign origin_clamped = origin_outside ? cfg_height_m1 : cfg_origin;

  rlm_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (frame_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  // Erosion runs on the reflected element, so the origin is reflected here
  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_erode       <= 1'b0;
      frame_last_column <= '0;
      frame_height_m1   <= '0;
      frame_origin      <= '0;
      slot              <= '0;
      count             <= '0;
    end else begin
      frame_erode       <= cfg_erode;
      frame_last_column <= cfg_last_column;
      frame_height_m1   <= cfg_height_m1;
      frame_origin      <= cfg_erode ? cfg_height_m1 - origin_clamped : origin_clamped;
      slot              <= cfg_slot;
      count             <= count_clamped;
    end
  end

  // --------------------------------------------------------------------------
  // Store reads
  // --------------------------------------------------------------------------

  // One read per segment, data two cycles later from the store's read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading      <= 1'b0;
      disable_step <= 1'b0;
      store_read   <= 1'b0;
      read_index   <= '0;
      read_sent    <= 1'b0;
      data_valid   <= 1'b0;
      data_index   <= '0;
    end else begin
      disable_step <= frame_start;
      read_sent    <= store_read;
      data_valid   <= read_sent;

      if (frame_start) begin
        store_read <= (count_clamped != '0);
        read_index <= '0;
      end else if (store_read) begin
        store_read <= (COUNT_W'(read_index) != count - 1'b1);
        read_index <= read_index + 1'b1;
      end

      if (frame_start) begin
        data_index <= '0;
      end else if (data_valid) begin
        data_index <= data_index + 1'b1;
      end

      if (frame_start) begin
        loading <= 1'b1;
      end else if ((disable_step && count == '0) || last_data) begin
        loading <= 1'b0;
      end
    end
  end

  assign store_addr = {slot, 4'(read_index)};
  assign last_data  = data_valid && (COUNT_W'(data_index) == count - 1'b1);

  // --------------------------------------------------------------------------
  // Leaf load
  // --------------------------------------------------------------------------

  assign segment_offset = store_data[SEG_OFFSET_LSB +: OFFSET_W];
  assign segment_left   = store_data[SEG_LEFT_LSB +: COLUMN_W];
  assign segment_right  = store_data[SEG_RIGHT_LSB +: COLUMN_W];
  assign offset_outside = (segment_offset > frame_height_m1);

  // Leaves above the segment count are disabled together in the first cycle,
  // before any segment word has come back from the store
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_load_valid
    assign load_valid[leaf] = (data_valid && data_index == LEAF_W'(leaf))
                           || (disable_step && 32'(count) <= leaf);
  end

  assign load_active      = disable_step || data_valid;
  assign load_enable      = data_valid && !offset_outside;
  assign load_offset      = frame_erode ? frame_height_m1 - segment_offset : segment_offset;
  assign load_left        = frame_erode ? segment_right : segment_left;
  assign load_right       = frame_erode ? segment_left : segment_right;
  assign load_erode       = frame_erode;
  assign load_last_column = frame_last_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_used <= '0;
    end else if (frame_start) begin
      frame_used <= '0;
    end else if (load_enable) begin
      frame_used[load_offset] <= 1'b1;
    end
  end

  assign err_element = (frame_start && (too_many || origin_outside))
                    || (data_valid && offset_outside);

endmodule
