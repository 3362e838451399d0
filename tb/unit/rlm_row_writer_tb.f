// ============================================================================
// rlm_row_writer_tb.f
// Sources of the row writer unit testbench
// ============================================================================

rtl/common/rlm_pkg.sv
tb/unit/rlm_sram_512x32_1p.sv
rtl/common/rlm_row_banks.sv
rtl/common/rlm_row_writer.sv
tb/unit/rlm_row_writer_tb.sv
