# ==============================================================================
# handoff.tcl
# Abstract, timing view and netlist of the routed block
# ==============================================================================

# One corner a session. With several corners loaded, a fast view takes the
# slow corner's clock-to-output and hides hold misses at the top level.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# The model carries the tree's insertion delay, so the source latency is left out
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rlm_top_$::env(HANDOFF_CORNER) -cell_name rlm_top \
  $::env(HANDOFF_LIBERTY)

# Views that do not depend on the corner
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  write_verilog $::env(HANDOFF_NETLIST)
}
