# ==============================================================================
# congestion.tcl
# Global route estimate of the placed layout
# ==============================================================================

read_db $::env(LAYOUT_ODB)
source [file join [file dirname [info script]] global_route.tcl]

global_route -allow_congestion -verbose -congestion_report_file $::env(LAYOUT_CONGESTION)
