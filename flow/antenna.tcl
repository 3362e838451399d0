# ==============================================================================
# antenna.tcl
# Far cells, port buffers and antenna repair after global routing
# ==============================================================================

# The repair after global routing legalizes what it resized
global_route -start_incremental
source [file join [file dirname [info script]] far_cells.tcl]
global_route -end_incremental

source [file join [file dirname [info script]] port_buffers.tcl]

# The detailed router lengthens some wires beyond their global routes, so the
# repair works against ratios 30 % below the rule's to leave room for that.
repair_antennas -iterations 5 -ratio_margin 30
check_placement
