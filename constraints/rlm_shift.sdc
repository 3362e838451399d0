# ============================================================================
# rlm_shift.sdc
# Scan shift mode constraints of the RLM engine
# ============================================================================

# ----------------------------------------------------------------------------
# Test clock
# ----------------------------------------------------------------------------

# The single test clock enters on clk at 25 MHz. Its falling edge is placed at
# the latest point of the same 47.5 to 52.5 % duty cycle as in operation,
# because the row banks still launch read data on it.
create_clock -name clk -period 40.0 -waveform {0.0 21.0} [get_ports clk]
set_clock_uncertainty -setup 0.3  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: the clock mux passes clk to the fabric registers and the core
# reset bypasses its synchronizer.
set_case_analysis 1 [get_ports test_mode]

# Scan shift: every scan flop takes its scan input and every clock gate is
# held open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports, resets and derates
# ----------------------------------------------------------------------------

set fabric_clock clk
source [file join [file dirname [info script]] rlm_common.sdc]
