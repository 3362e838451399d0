# ==============================================================================
# layout_pin_west.tcl
# Placed layout with one pixel input on the west edge
# ==============================================================================

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The pixel inputs enter on the north edge, so this one is on the wrong side
place_pin -pin_name {pix_in[37]} -layer met3 -location {0 1000.28}
write_def $::env(LAYOUT_BAD_DEF)
