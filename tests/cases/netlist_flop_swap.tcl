# ============================================================================
# netlist_flop_swap.tcl
# Netlist copy with two flop inputs swapped
# ============================================================================

# Run as: tclsh tests/cases/netlist_flop_swap.tcl NETLIST COPY FLOP FLOP
# Each FLOP is the start of an instance name, such as
# u_pixel_pipe/stage1[0], and must match exactly one flop.

lassign $argv netlist copy first second

set file [open $netlist]
set text [read $file]
close $file

# Index range of the net on the D pin of the one flop whose name starts so
proc data_pin {text name} {
  regsub -all {[][\\$^.*+?(){}|]} $name {\\&} quoted
  set pattern [format {^\s*(\S+)\s+\\?%s[^\s(]*\s*\(} $quoted]
  set found [regexp -all -inline -indices -line $pattern $text]
  if {[llength $found] != 2} {
    puts stderr "flop_swap: [expr {[llength $found] / 2}] instances start with $name, not one"
    exit 1
  }
  lassign $found header cell
  set master [string range $text {*}$cell]
  if {![regexp {df} $master]} {
    puts stderr "flop_swap: $name is a $master, not a flop"
    exit 1
  }
  set start [lindex $header 1]
  set end [string first ";" $text $start]
  if {![regexp -indices -start $start {\.D\(([^)]*)\)} $text all net] || [lindex $net 0] > $end} {
    puts stderr "flop_swap: $name has no D pin"
    exit 1
  }
  return $net
}

set first_net  [data_pin $text $first]
set second_net [data_pin $text $second]
# An escaped name keeps the space that ends it
set first_name  [string range $text {*}$first_net]
set second_name [string range $text {*}$second_net]
if {[string trim $first_name] eq [string trim $second_name]} {
  puts stderr "flop_swap: both flops take $first_name"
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
puts "flop_swap: $first takes [string trim $second_name], $second takes [string trim $first_name]"
