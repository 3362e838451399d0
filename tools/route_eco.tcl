# ==============================================================================
# route_eco.tcl
# laypnr repair on the extracted routed layout
# ==============================================================================

# Sourced by the flow after detailed routing (POST_DETAIL_ROUTE_TCL). The
# database before the repair is kept beside the stage's result.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# Extraction with the kit's rules for the slow corner, and the kit's cut
# resistances in ohms, which the technology LEF lacks
set eco_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
if {![file readable $eco_rules]} {
  error "cannot read $eco_rules"
}
dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Setup and hold in rounds that are routed, extracted and kept only where
# they gain. Slew and capacitance are left to the repairs before routing:
# every round that buffered for them here lost 0.8 ns of setup (run p6e).
repair_routed_timing -rounds $::env(ROUTE_ECO_ROUNDS) \
  -extract_args [list -ext_model_file $eco_rules] \
  -setup_margin 0 -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) \
  -skip_design -route_args $::all_args

report_failing_paths -format tsv -max_count 200 -file $::env(REPORTS_DIR)/5_route_eco_failing.tsv

# SRAM input nets that sign-off's antenna check reads more strictly
source [file join [file dirname [info script]] .. flow sram_pin_reroute.tcl]
