# ============================================================================
# synth.tcl
# gatesyn script for rlm_top on either kit
# ============================================================================

# Run as: gatesyn tools/synth.tcl, with the SYNTH_* variables of tools/synth.mk
# in the environment.

set out_dir $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first, since the first library sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use -quiet $::env(SYNTH_DONT_USE)

# Without the technology LEF the wires would come from the wire load model.
read_lef $::env(SYNTH_LEFS)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set sources {}
set list [open $::env(SYNTH_FILES)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "//*" $line]} {
    lappend sources $line
  }
}
close $list
read_rtl -top rlm_top {*}$sources

# ----------------------------------------------------------------------------
# Registers and hierarchy
# ----------------------------------------------------------------------------

# Every register of the RTL keeps its name and polarity, so that the
# sign-off register comparison and the equivalence check can pair them.
# Macros stay even where nothing reads them yet, so that every floorplan
# holds all of them.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Units stay modules for the cell count by unit, with logic optimised across
# their borders. The memory, clock-gate and clock-mux wrappers keep their
# ports exactly, because the equivalence check takes them as black boxes.
# That also keeps every instantiated clock gate, even an always enabled one.
set_keep_hierarchy -all -across
set_keep_hierarchy -ports rlm_sram_* rlm_clock_*

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Wire load per um of the layout's signal nets, where the kit has a fit, and
# the effort of the search. High effort also builds at medium and keeps the
# better result.
if {[string trim $::env(SYNTH_WIRE_RC)] ne ""} {
  lassign $::env(SYNTH_WIRE_RC) wire_capacitance wire_resistance
  set_layout_estimate -wire_capacitance $wire_capacitance -wire_resistance $wire_resistance
}
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/rlm_top.v
write_register_record $out_dir/registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                   > $out_dir/results.txt
report_estimate -path_count 4    > $out_dir/estimate.txt
report_checks -path_count 20     > $out_dir/checks.txt
report_cell_usage                > $out_dir/cell_usage.txt
report_cell_usage -flat          > $out_dir/cell_usage_flat.txt
report_check_types -violators    > $out_dir/check_types.txt

# Cells by unit: every instance path of the kept modules, with indexes folded
# so that repeated units (leaves, merge nodes, banks) add up.
foreach cell [get_cells *] {
  set path [join [lrange [split [get_full_name $cell] /] 0 end-1] /]
  regsub -all {\[[0-9]+\]} $path {[*]} unit
  if {$unit eq ""} {
    set unit (top)
  }
  if {![info exists cells($unit)]} {
    array set cells   [list $unit 0]
    array set buffers [list $unit 0]
    array set macros  [list $unit 0]
    array set area    [list $unit 0.0]
  }
  set places($unit,$path) 1
  incr cells($unit)
  if {[get_property $cell is_buffer]} {
    incr buffers($unit)
  }
  if {[get_property $cell is_macro]} {
    incr macros($unit)
  } else {
    set area($unit) [expr {$area($unit) + [get_property $cell area]}]
  }
}

set report [open $out_dir/units.txt w]
set line "%-44s %9s %9s %9s %7s %12s"
puts $report [format $line unit instances cells buffers macros "area um2"]
set total_cells   0
set total_buffers 0
set total_macros  0
set total_area    0.0
foreach unit [lsort [array names cells]] {
  set instances [llength [array names places [string map {[ \\[ ] \\] * \\*} $unit],*]]
  puts $report [format $line $unit $instances $cells($unit) $buffers($unit) $macros($unit) [format %.1f $area($unit)]]
  incr total_cells   $cells($unit)
  incr total_buffers $buffers($unit)
  incr total_macros  $macros($unit)
  set total_area [expr {$total_area + $area($unit)}]
}
puts $report [format $line total "" $total_cells $total_buffers $total_macros [format %.1f $total_area]]
puts $report ""
puts $report "cells without buffers     [expr {$total_cells - $total_buffers}]"
puts $report "standard-cell area        [format %.1f $total_area] um2"
puts $report "worst setup slack         [format %.3f [worst_slack -max]] ns, ideal clocks"
close $report
