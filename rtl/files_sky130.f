// ============================================================================
// files_sky130.f
// Synthesis sources of rlm_top on sky130hd
// ============================================================================

rtl/common/rlm_pkg.sv

rtl/sky130/rlm_sram_512x32_1p.sv
rtl/sky130/rlm_sram_512x32_2p.sv
rtl/sky130/rlm_sram_256x32_1p.sv
rtl/sky130/rlm_clock_gate.sv
rtl/sky130/rlm_clock_mux.sv

rtl/common/rlm_synchronizer.sv
rtl/common/rlm_reset_synchronizer.sv
rtl/common/rlm_pixel_pipe.sv
rtl/common/rlm_ahb_bridge.sv
rtl/common/rlm_register_file.sv
rtl/common/rlm_element_loader.sv
rtl/common/rlm_row_sequencer.sv
rtl/common/rlm_control.sv
rtl/common/rlm_row_writer.sv
rtl/common/rlm_row_banks.sv
rtl/common/rlm_read_crossbar.sv
rtl/common/rlm_leaf.sv
rtl/common/rlm_merge_node.sv
rtl/common/rlm_merge_tree.sv
rtl/common/rlm_coalescer.sv
rtl/common/rlm_output_buffer.sv
rtl/common/rlm_top.sv
