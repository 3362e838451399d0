// ============================================================================
// rlm_merge_tree_tb.f
// Sources of the merge tree unit testbench
// ============================================================================

rtl/common/rlm_pkg.sv
tb/unit/rlm_clock_gate.sv
rtl/common/rlm_merge_node.sv
rtl/common/rlm_merge_tree.sv
tb/unit/rlm_merge_tree_tb.sv
