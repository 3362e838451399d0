# ==============================================================================
# sram_lef.tcl
# Run-time SRAM LEF copy with gate areas on inputs
# ==============================================================================

# The SRAM abstracts give their input pins no gate area, so the antenna check
# and repair see no gate on a net into a macro, while the GDS has one. The
# copy gives every input pin the area that the repair then works against.
lassign $argv source target
set gate_area 0.06

set input  [open $source r]
set output [open $target w]
set pins 0
while {[gets $input line] >= 0} {
  puts $output $line
  if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
    puts $output "      ANTENNAGATEAREA $gate_area ;"
    incr pins
  }
}
close $input
close $output

if {$pins == 0} {
  puts stderr "No input pin found in $source"
  exit 1
}
puts "$target: gate area on $pins input pins"
