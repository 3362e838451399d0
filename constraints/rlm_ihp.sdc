# ============================================================================
# rlm_ihp.sdc
# Functional constraints for the IHP reference synthesis
# ============================================================================

# The reference is synthesized only. It takes the functional constraints with
# the IHP kit's port driver in place of the sky130 one.
set port_driver sg13g2_buf_4
source [file join [file dirname [info script]] rlm_func.sdc]
