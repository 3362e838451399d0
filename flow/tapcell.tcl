# ==============================================================================
# tapcell.tcl
# Row cutting around macros and well taps
# ==============================================================================

# The side halo equals the narrow channel width, so the channels lose their
# rows and stay free for routing, and no short row is left without a tap.
lassign $::env(MACRO_ROW_HALO) halo_x halo_y

tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y
