# ============================================================================
# netlist_scan_swap.tcl
# Netlist copy with two scan inputs swapped
# ============================================================================

# Run as: tclsh tests/cases/netlist_scan_swap.tcl NETLIST COPY FLOP FLOP
# Each FLOP is a whole instance name as the chain report gives it, without
# the escape of the netlist, and must name exactly one scan flop.

lassign $argv netlist copy first second

set file [open $netlist]
set text [read $file]
close $file

# Index range of the net on the SCD pin of the named flop
proc scan_pin {text name} {
  regsub -all {[][\\$^.*+?(){}|]} $name {\\&} quoted
  set pattern [format {^\s*(\S+)\s+\\?%s\s*\(} $quoted]
  set found [regexp -all -inline -indices -line $pattern $text]
  if {[llength $found] != 2} {
    puts stderr "scan_swap: [expr {[llength $found] / 2}] instances are named $name, not one"
    exit 1
  }
  lassign $found header cell
  set start [lindex $header 1]
  set end   [string first ";" $text $start]
  if {![regexp -indices -start $start {\.SCD\(([^)]*)\)} $text all net] || [lindex $net 0] > $end} {
    puts stderr "scan_swap: $name ([string range $text {*}$cell]) has no SCD pin"
    exit 1
  }
  return $net
}

set first_net   [scan_pin $text $first]
set second_net  [scan_pin $text $second]
set first_name  [string range $text {*}$first_net]
set second_name [string range $text {*}$second_net]
if {[string trim $first_name] eq [string trim $second_name]} {
  puts stderr "scan_swap: both flops take [string trim $first_name]"
  exit 1
}

# The later range goes first, so the earlier indices still hold
foreach {range name} [lsort -integer -decreasing -stride 2 -index {0 0} \
    [list $first_net $second_name $second_net $first_name]] {
  set text [string replace $text {*}$range $name]
}

set file [open $copy w]
puts -nonewline $file $text
close $file
puts "scan_swap: $first takes [string trim $second_name], $second takes [string trim $first_name]"
