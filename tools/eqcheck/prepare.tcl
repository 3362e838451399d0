# ============================================================================
# prepare.tcl
# Job file and boxed netlist for an eqcheck run
# ============================================================================

# Run as: tclsh tools/eqcheck/prepare.tcl WORK NETLIST STAGES BUDGET THREADS LIBERTY..
# WORK/in must already hold ref.v, ref.v.boxes and ref.found from gatesyn ref.

lassign $argv work netlist stages budget threads
set libraries [lrange $argv 5 end]
set inputs [file join $work in]

# ----------------------------------------------------------------------------
# Boxed netlist
# ----------------------------------------------------------------------------

# The wrappers are black boxes on both sides, so their bodies are taken out
# of the candidate and the port list of the reference stands in for them.
set boxes {}
set file [open [file join $inputs ref.v.boxes]]
foreach {all name} [regexp -all -inline -line {^module\s+(\w+)} [read $file]] {
  lappend boxes $name
}
close $file
if {![llength $boxes]} {
  puts stderr "prepare: no black boxes in the reference"
  exit 1
}

set file [open $netlist]
set text [read $file]
close $file

set kept {}
set dropped {}
foreach block [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
  if {![regexp {module\s+([^\s(]+)} $block all name]} {
    continue
  }
  if {$name in $boxes} {
    lappend dropped $name
  } else {
    lappend kept "[string trim $block]\nendmodule"
  }
}
if {![llength $kept]} {
  puts stderr "prepare: no module read from $netlist"
  exit 1
}
set file [open [file join $inputs net.v] w]
puts $file [join $kept "\n\n"]
close $file
puts "prepare: [llength $kept] modules kept, boxes taken out: [lsort $dropped]"

# ----------------------------------------------------------------------------
# Hints
# ----------------------------------------------------------------------------

file delete -force [file join $inputs stages]
file copy $stages [file join $inputs stages]

# ----------------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------------

# Where the reference holds x, undriven nets or full and parallel cases, any
# value the netlist gives there is accepted, as the reference's notes ask.
set golden_x free
set file [open [file join $inputs ref.found]]
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $file
puts "prepare: golden_x $golden_x"

set quoted [lmap library $libraries { format '%s' $library }]
set job [open [file join $work job.yaml] w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'rlm_top'"
puts $job "verilog_design2_top: 'rlm_top'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'fclk'\]"

# With two clocks the rule on pulses and crossings cannot hold, so it is off
# and the crossings are left to the sign-off crossing check.
puts $job "control_rule: off"

# Shift is not compared: the scan enable is held low.
puts $job "constants: {scan_en: 0}"

puts $job "hints: \['in/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: $budget"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
