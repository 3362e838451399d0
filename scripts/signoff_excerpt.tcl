#!/usr/bin/env tclsh
# ==============================================================================
# signoff_excerpt.tcl
# Short excerpt of a sign-off report
# ==============================================================================
# Usage: signoff_excerpt.tcl REPORT_JSON RUN_NAME

package require json

lassign $argv report_file run_name
if {$run_name eq ""} {
  puts stderr "Usage: signoff_excerpt.tcl REPORT_JSON RUN_NAME"
  exit 1
}
set input [open $report_file r]
set report [json::json2dict [read $input]]
close $input
foreach key {verdict checks figures} {
  if {![dict exists $report $key]} {
    puts stderr "FAIL no $key in $report_file"
    exit 1
  }
}

puts "Excerpt of the sign-off report of run $run_name, made by scripts/signoff_excerpt.tcl"
puts "from report.json of signoff [dict get $report version]."
puts ""
puts "verdict: [dict get $report verdict]"
puts ""

# Main figures
set figures [dict get $report figures]
foreach name {synth_cells die_area_um2 core_area_um2 cell_area_um2 wire_length_um power_mw
              setup_slack_ns hold_slack_ns ir_drop_pct bench_candidates_per_kcycle
              bench_first_run_latency_cycles} {
  if {[dict exists $figures $name]} {
    puts [format "%-32s %s" $name [dict get $figures $name]]
  }
}
puts ""

# Checks, with the items that did not pass
dict for {check body} [dict get $report checks] {
  set items  [dict get $body items]
  set passed 0
  foreach item $items {
    if {[dict get $item status] eq "pass"} {
      incr passed
    }
  }
  puts [format "%-6s %-12s %d of %d items passed" [string toupper [dict get $body status]] \
    $check $passed [llength $items]]
  foreach item $items {
    if {[dict get $item status] ni {pass na}} {
      regsub -all {/\S*/signoff/} [dict get $item text] {build/signoff/} text
      if {[string length $text] > 240} {
        set text "[string range $text 0 236]..."
      }
      puts "       [dict get $item status] [dict get $item name]: $text"
    }
  }
}
