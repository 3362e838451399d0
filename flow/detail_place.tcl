# ==============================================================================
# detail_place.tcl
# Settings ahead of legalization
# ==============================================================================

# The partial blockages have steered global placement by now. The legalizer
# would take them for hard ones and find the taps under them misplaced.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Removed $removed partial blockages"

# A tie cell abutting some cells breaks the implant rule npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
