# ============================================================================
# rlm_common.sdc
# Port budgets, resets and derates of both modes
# ============================================================================

# The mode file sets fabric_clock and creates the clocks before this file.

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

if {![info exists port_driver]} {
  set port_driver sky130_fd_sc_hd__buf_4
}
set_driving_cell -lib_cell $port_driver -pin X [all_inputs]

set_load 0.010 [all_outputs]
set_load 0.020 [get_ports pix_out*]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_arrival   [at_mean_arrival clk]
set fabric_arrival [at_mean_arrival $fabric_clock]

# Run input
set_input_delay  {*}$core_arrival -max 4.0 [get_ports {rin_valid rin_data*}]
set_input_delay  {*}$core_arrival -min 0.0 [get_ports {rin_valid rin_data*}]
set_output_delay {*}$core_arrival -max 4.0 [get_ports rin_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports rin_ready]

# Run output
set_input_delay  {*}$core_arrival -max 4.5 [get_ports rout_ready]
set_input_delay  {*}$core_arrival -min 0.0 [get_ports rout_ready]
set_output_delay {*}$core_arrival -max 4.5 [get_ports {rout_valid rout_data*}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {rout_valid rout_data*}]

# Pixel bus
set_input_delay  {*}$core_arrival -max 5.0 [get_ports pix_in*]
set_input_delay  {*}$core_arrival -min 0.0 [get_ports pix_in*]
set_output_delay {*}$core_arrival -max 5.0 [get_ports pix_out*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports pix_out*]

# AHB-Lite
set ahb_inputs  [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_mastlock ahb_wdata* ahb_ready}]
set ahb_outputs [get_ports {ahb_readyout ahb_rdata* ahb_resp}]
set_input_delay  {*}$fabric_arrival -max 9.0 $ahb_inputs
set_input_delay  {*}$fabric_arrival -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_arrival -max 9.0 $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0.0 $ahb_outputs

# Scan chains. The tester side gets a quarter of the clock period at each
# end, which leaves the first and last stage of every chain more than half
# of it. In operation the scan enable blocks the scan inputs and the scan
# outputs carry no defined value.
set scan_budget [expr {[get_property [get_clocks clk] period] / 4.0}]
set_input_delay  {*}$core_arrival -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$core_arrival -min 0.0          [get_ports scan_in*]
set_output_delay {*}$core_arrival -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0.0          [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The fabric reset is the bus reset of the AHB fabric. It is released on a
# fabric clock edge, so it gets the bus budget and its recovery and removal
# are timed like any other fabric input.
set_input_delay {*}$fabric_arrival -max 9.0 [get_ports frst_n]
set_input_delay {*}$fabric_arrival -min 0.0 [get_ports frst_n]

# The core reset is asynchronous at both edges and is released through the
# reset synchronizer, so its paths are only bounded in length.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]

# The core reset has no clock, so there is no hold to check from it.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

# The SRAM macros have a typical view only, so their delays are scaled to the
# corner. The late factor at the slow corner, 1.70, is the median ratio of
# ss_100C_1v60 to tt_025C_1v80 delays of eleven common cells (inv_1, buf_1,
# nand2_1, nor2_1, and2_1, a21oi_1, o21ai_1, mux2_1, xor2_1, dfxtp_1,
# dfrtp_1), read from their delay tables at 0.1 ns input slew and 5 fF load.
# The early factor at the fast corner, 0.68, is the same median of
# ff_n40C_1v95 to tt_025C_1v80. The other sides keep a 10 % margin.
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_role $::env(SIGNOFF_ROLE)
}
set sram_early 0.90
set sram_late  1.10
if {$corner_role eq "slow"} {
  set sram_late 1.70
}
if {$corner_role eq "fast"} {
  set sram_early 0.68
}
set sram_cells [get_lib_cells -quiet */sky130_sram_*]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay $sram_early $sram_cells
  set_timing_derate -late  -cell_delay $sram_late  $sram_cells
}

# The macros limit the slew on their address and mask pins to 0.04 ns, the
# end of their characterized range, which no cell of the kit can drive. The
# flow reads a copy of their Liberty without that limit, and the whole design
# is held to 0.5 ns instead, the limit that the macros set on their other
# inputs. Their setup and hold tables are flat over the characterized range.
set_max_transition 0.5 [current_design]
