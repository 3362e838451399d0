# ============================================================================
# prepare_flow.tcl
# Job file and candidate for the layout netlist check
# ============================================================================

# Run as: tclsh tools/eqcheck/prepare_flow.tcl WORK NETLIST PORTS BUDGET THREADS LIBERTY..
# WORK/in must already hold ref.v and ref.found from gatesyn ref, written
# with --remove-port for each of PORTS.

lassign $argv work netlist ports budget threads
set libraries [lrange $argv 5 end]
set inputs [file join $work in]

# ----------------------------------------------------------------------------
# Candidate without the scan outputs
# ----------------------------------------------------------------------------

# The scan outputs are tied low in the RTL and carry the chains in the
# layout, so they leave the port list of the copy and become plain wires.
set file [open $netlist]
set text [read $file]
close $file

if {![regexp -indices {module\s+rlm_top\s*\(([^)]*)\)\s*;} $text header port_list]} {
  puts stderr "prepare_flow: no module rlm_top in $netlist"
  exit 1
}
set kept {}
foreach port [split [string range $text {*}$port_list] ,] {
  set port [string trim $port]
  if {$port ni $ports} {
    lappend kept $port
  }
}
set text [string replace $text {*}$header "module rlm_top ([join $kept ",\n    "]);"]

foreach port $ports {
  set pattern [format {^(\s*)output(\s+\[\d+:\d+\])?\s+%s\s*;} $port]
  if {[regsub -line $pattern $text "\\1wire\\2 $port;" text] != 1} {
    puts stderr "prepare_flow: output $port is not declared once in $netlist"
    exit 1
  }
}

set file [open [file join $inputs net.v] w]
puts -nonewline $file $text
close $file
puts "prepare_flow: [llength $kept] ports kept, taken off: $ports"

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
puts "prepare_flow: golden_x $golden_x"

set quoted [lmap library $libraries { format '%s' $library }]
set job [open [file join $work job.yaml] w]
puts $job "input_paths:"
puts $job "  - 'in/ref.v'"
puts $job "  - 'in/net.v'"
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

# Only the functional mode is compared. The scan enable and test mode are
# held low, so the chains, the clock mux select and the reset bypass stay out.
puts $job "constants: {scan_en: 0, test_mode: 0}"

puts $job "threads: $threads"
puts $job "budget_wall_s: $budget"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
