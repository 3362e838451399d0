# ============================================================================
# rlm_func.sdc
# Functional mode constraints of the RLM engine
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

# The falling edge is placed at 5.25 ns, the latest that the 47.5 to 52.5 %
# duty cycle allows. The row banks launch read data on that edge, so the read
# registers get only the rest of the period.
create_clock -name clk -period 10.0 -waveform {0.0 5.25} [get_ports clk]
set_clock_uncertainty -setup 0.3  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Fabric clock
# ----------------------------------------------------------------------------

create_clock -name fclk -period 20.0 [get_ports fclk]
set_clock_uncertainty -setup 0.6  [get_clocks fclk]
set_clock_uncertainty -hold  0.05 [get_clocks fclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional operation: the clock mux passes fclk to the fabric registers and
# the core reset goes through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# The layout flow reads a copy that sets scan_enable_free, so that its repair
# also sees the shift paths and fixes their hold.
if {![info exists scan_enable_free]} {
  # Functional operation: the scan enable is held low.
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Ports, resets and derates
# ----------------------------------------------------------------------------

set fabric_clock fclk
source [file join [file dirname [info script]] rlm_common.sdc]

# ----------------------------------------------------------------------------
# AHB bridge crossings
# ----------------------------------------------------------------------------

# Request and acknowledge cross through two-stage synchronizers, and the
# words they qualify are held until the far side has taken them. Every path
# between the two clocks must arrive within one core period, less than the
# least synchronizer latency, so a held word has settled before it is read.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks clk]

# Same bound for the acknowledge, read data and response towards the fabric.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fclk]

# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks fclk] -to [get_clocks clk]

# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fclk]
