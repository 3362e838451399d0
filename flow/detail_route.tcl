# ==============================================================================
# detail_route.tcl
# Settings ahead of detailed routing
# ==============================================================================

# The antenna repair after routing and the repair rounds on the routed
# layout place cells too, and a tie cell abutting some cells breaks the
# implant rule npc.2. The rounds check the padding and are undone where a
# diode stands against a tie cell (run p7e).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
