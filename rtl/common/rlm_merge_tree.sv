// ============================================================================
// rlm_merge_tree.sv
// Sorted interval-union tree over the leaf streams
// ============================================================================

module rlm_merge_tree
  import rlm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [LEAVES-1:0][RUN_COUNT_W-1:0] leaf_weight,
  input  logic [LEAVES-1:0]             leaf_valid,
  input  logic [LEAVES-1:0][CAND_W-1:0] leaf_data,
  output logic [LEAVES-1:0][FREE_W-1:0] leaf_free,

  output logic [LANE_COUNT_W-1:0]       root_count,
  output logic [LANES-1:0][CAND_W-1:0]  root_data,
  input  logic [FREE_W-1:0]             root_free
);

  // Leaves sit on the slots of a full binary tree, leaf 0 leftmost. A subtree
  // without leaves is left out, and a node with one child passes its stream
  // through, so LEAVES-1 merge nodes remain.
  localparam int LEVELS = (LEAVES > 1) ? $clog2(LEAVES) : 0;
  localparam int SLOTS  = 1 << LEVELS;

  // Stream at each tree position, level 0 at the leaves, with the weight of
  // the leaves below it
  logic [LANE_COUNT_W-1:0]      stream_count [LEVELS+1][SLOTS];
  logic [LANES-1:0][CAND_W-1:0] stream_data  [LEVELS+1][SLOTS];
  logic [FREE_W-1:0]            stream_free  [LEVELS+1][SLOTS];
  logic [WEIGHT_W-1:0]          stream_weight [LEVELS+1][SLOTS];

  // --------------------------------------------------------------------------
  // Leaves
  // --------------------------------------------------------------------------

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_leaf
    if (slot < LEAVES) begin : g_used
      assign stream_weight[0][slot] = WEIGHT_W'(leaf_weight[slot]);
      assign stream_count[0][slot] = LANE_COUNT_W'(leaf_valid[slot]);
      assign stream_data[0][slot]  = {{((LANES-1)*CAND_W){1'b0}}, leaf_data[slot]};
      assign leaf_free[slot]       = stream_free[0][slot];
    end else begin : g_unused
      assign stream_weight[0][slot] = '0;
      assign stream_count[0][slot] = '0;
      assign stream_data[0][slot]  = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Nodes
  // --------------------------------------------------------------------------

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar node = 0; node < SLOTS; node++) begin : g_node

      localparam int  LEFT_CHILD   = 2 * node;
      localparam int  RIGHT_CHILD  = 2 * node + 1;
      localparam bit  IN_TREE      = node < (SLOTS >> level);
      localparam bit  HAS_LEFT     = IN_TREE && ((LEFT_CHILD << (level - 1)) < LEAVES);
      localparam bit  HAS_RIGHT    = IN_TREE && ((RIGHT_CHILD << (level - 1)) < LEAVES);

      if (HAS_LEFT && HAS_RIGHT) begin : g_merge

        // A weight below this level fits in the leaf's width and one bit a
        // level, and the node's registers take no more
        localparam int CHILD_WEIGHT_W = RUN_COUNT_W + level - 1;

        // A child with a single leaf below it gives one lane
        localparam int SPAN         = 1 << (level - 1);
        localparam int LEFT_BELOW   = (LEAVES - (LEFT_CHILD << (level - 1)) < SPAN) ? LEAVES - (LEFT_CHILD << (level - 1)) : SPAN;
        localparam int RIGHT_BELOW  = (LEAVES - (RIGHT_CHILD << (level - 1)) < SPAN) ? LEAVES - (RIGHT_CHILD << (level - 1)) : SPAN;

        if (CHILD_WEIGHT_W + 1 < WEIGHT_W) begin : g_weight_top
          assign stream_weight[level][node][WEIGHT_W-1:CHILD_WEIGHT_W+1] = '0;
        end

        rlm_merge_node #(
          .CHILD_WEIGHT_W (CHILD_WEIGHT_W),
          .LEFT_LANES     ((LEFT_BELOW == 1) ? 1 : LANES),
          .RIGHT_LANES    ((RIGHT_BELOW == 1) ? 1 : LANES)
        ) u_node (
          .clk         (clk),
          .rst_n       (rst_n),
          .scan_en     (scan_en),
          .left_weight  (stream_weight[level-1][LEFT_CHILD][CHILD_WEIGHT_W-1:0]),
          .right_weight (stream_weight[level-1][RIGHT_CHILD][CHILD_WEIGHT_W-1:0]),
          .out_weight   (stream_weight[level][node][CHILD_WEIGHT_W:0]),
          .left_count  (stream_count[level-1][LEFT_CHILD]),
          .left_data   (stream_data[level-1][LEFT_CHILD]),
          .left_free   (stream_free[level-1][LEFT_CHILD]),
          .right_count (stream_count[level-1][RIGHT_CHILD]),
          .right_data  (stream_data[level-1][RIGHT_CHILD]),
          .right_free  (stream_free[level-1][RIGHT_CHILD]),
          .out_count   (stream_count[level][node]),
          .out_data    (stream_data[level][node]),
          .out_free    (stream_free[level][node])
        );

      end else if (HAS_LEFT) begin : g_pass

        assign stream_weight[level][node]        = stream_weight[level-1][LEFT_CHILD];
        assign stream_count[level][node]         = stream_count[level-1][LEFT_CHILD];
        assign stream_data[level][node]          = stream_data[level-1][LEFT_CHILD];
        assign stream_free[level-1][LEFT_CHILD]  = stream_free[level][node];
        assign stream_free[level-1][RIGHT_CHILD] = '0;

      end else if (IN_TREE) begin : g_empty

        assign stream_weight[level][node]        = '0;
        assign stream_count[level][node]         = '0;
        assign stream_data[level][node]          = '0;
        assign stream_free[level-1][LEFT_CHILD]  = '0;
        assign stream_free[level-1][RIGHT_CHILD] = '0;

      end else begin : g_outside

        assign stream_weight[level][node] = '0;
        assign stream_count[level][node] = '0;
        assign stream_data[level][node]  = '0;
        assign stream_free[level][node]  = '0;

      end

    end
  end

  // --------------------------------------------------------------------------
  // Root
  // --------------------------------------------------------------------------

  assign root_count             = stream_count[LEVELS][0];
  assign root_data              = stream_data[LEVELS][0];
  assign stream_free[LEVELS][0] = root_free;

endmodule
