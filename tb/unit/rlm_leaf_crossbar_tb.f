// ============================================================================
// rlm_leaf_crossbar_tb.f
// Sources of the leaf and read crossbar unit testbench
// ============================================================================

rtl/common/rlm_pkg.sv
tb/unit/rlm_sram_512x32_1p.sv
tb/unit/rlm_clock_gate.sv
rtl/common/rlm_row_banks.sv
rtl/common/rlm_read_crossbar.sv
rtl/common/rlm_leaf.sv
tb/unit/rlm_leaf_crossbar_tb.sv
