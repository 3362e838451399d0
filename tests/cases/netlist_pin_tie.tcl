# ============================================================================
# netlist_pin_tie.tcl
# Netlist copy with one cell pin tied off
# ============================================================================

# Run as: tclsh tests/cases/netlist_pin_tie.tcl NETLIST COPY INSTANCE PIN VALUE
# INSTANCE is the start of an instance name, such as
# u_output_buffer/rout_valid, and must match exactly one cell. VALUE is 0 or 1.

lassign $argv netlist copy instance pin value

if {$value ni {0 1}} {
  puts stderr "pin_tie: value '$value' is neither 0 nor 1"
  exit 1
}

set file [open $netlist]
set text [read $file]
close $file

regsub -all {[][\\$^.*+?(){}|]} $instance {\\&} quoted
set pattern [format {^\s*\S+\s+\\?%s[^\s(]*\s*\(} $quoted]
set found [regexp -all -inline -indices -line $pattern $text]
if {[llength $found] != 1} {
  puts stderr "pin_tie: [llength $found] instances start with $instance, not one"
  exit 1
}

set start [lindex $found 0 0]
set end   [string first ";" $text $start]
if {![regexp -indices -start $start [format {\.%s\(([^)]*)\)} $pin] $text all net] \
    || [lindex $net 0] > $end} {
  puts stderr "pin_tie: $instance has no pin $pin"
  exit 1
}

set old [string trim [string range $text {*}$net]]
set text [string replace $text {*}$net "1'b$value"]

set file [open $copy w]
puts -nonewline $file $text
close $file
puts "pin_tie: $pin of $instance taken from $old and tied to 1'b$value"
