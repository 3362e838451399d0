# ==============================================================================
# correlate_rc.tcl
# Wire parasitics of the estimates fitted to extraction
# ==============================================================================

foreach name {RC_DB RC_LIBERTY RC_SDC RC_CORNERS RC_OUTPUT RC_RUN RC_WORK} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}
foreach path [concat $::env(RC_DB) $::env(RC_LIBERTY) $::env(RC_SDC) [dict values $::env(RC_CORNERS)]] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

foreach lib $::env(RC_LIBERTY) {
  read_liberty $lib
}
read_db $::env(RC_DB)
read_sdc $::env(RC_SDC)
set block [ord::get_db_block]

# Cut resistances in ohms from the kit's documentation. The technology LEF
# carries none, and the platform's estimate gives via3 and via4 a tenth.
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------

# Every eighth routed net with two or more pins
set routing_layers {met1 met2 met3 met4}
set sample {}
set count 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ne "SIGNAL" && $type ne "CLOCK"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getWire] eq "NULL"} {
    continue
  }
  incr count
  if {$count % 8 == 0} {
    lappend sample $net
  }
}
if {[llength $sample] < 1000} {
  error "only [llength $sample] routed nets sampled"
}

proc net_caps {nets} {
  set caps {}
  foreach net $nets {
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      error "net [$net getName] is not in the timing graph"
    }
    lappend caps [get_property $sta_net capacitance]
  }
  return $caps
}

# Pin load alone, then the Steiner length of each net from a unit wire
set_wire_rc -signal -resistance 0 -capacitance 0
set_wire_rc -clock -resistance 0 -capacitance 0
estimate_parasitics -placement
set pin_caps [net_caps $sample]

set unit 1e-3
set_wire_rc -signal -resistance 0 -capacitance $unit
set_wire_rc -clock -resistance 0 -capacitance $unit
estimate_parasitics -placement
set unit_caps [net_caps $sample]


# Routed length by layer from the wire shapes
proc layer_lengths {net} {
  set lengths [dict create met1 0.0 met2 0.0 met3 0.0 met4 0.0]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {![dict exists $lengths $layer]} {
      continue
    }
    set length [expr {max([$shape getDX], [$shape getDY]) - [[$shape getTechLayer] getWidth]}]
    if {$length > 0} {
      dict set lengths $layer [expr {[dict get $lengths $layer] + $length / 1000.0}]
    }
  }
  return $lengths
}

# ------------------------------------------------------------------------------
# Fit
# ------------------------------------------------------------------------------

# Resistance in kohm per um of each routing layer, sheet resistance over the
# kit's minimum width
set layer_res [dict create met1 8.929e-04 met2 8.929e-04 met3 1.567e-04 met4 1.567e-04]

# Solves the normal equations by Gaussian elimination with partial pivoting
proc solve {size normal_name rhs_name} {
  upvar 1 $normal_name normal $rhs_name rhs
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set i $column} {$i < $size} {incr i} {
      if {abs($normal($i,$column)) > abs($normal($pivot,$column))} {
        set pivot $i
      }
    }
    if {abs($normal($pivot,$column)) < 1e-9} {
      error "no routed length in column $column"
    }
    for {set j 0} {$j < $size} {incr j} {
      set swap $normal($column,$j)
      set normal($column,$j) $normal($pivot,$j)
      set normal($pivot,$j) $swap
    }
    set swap $rhs($column)
    set rhs($column) $rhs($pivot)
    set rhs($pivot) $swap
    for {set i [expr {$column + 1}]} {$i < $size} {incr i} {
      set factor [expr {$normal($i,$column) / $normal($column,$column)}]
      for {set j $column} {$j < $size} {incr j} {
        set normal($i,$j) [expr {$normal($i,$j) - $factor * $normal($column,$j)}]
      }
      set rhs($i) [expr {$rhs($i) - $factor * $rhs($column)}]
    }
  }
  set solution [lrepeat $size 0.0]
  for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
    set sum $rhs($i)
    for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
      set sum [expr {$sum - $normal($i,$j) * [lindex $solution $j]}]
    }
    lset solution $i [expr {$sum / $normal($i,$i)}]
  }
  return $solution
}

set lengths {}
foreach net $sample {
  lappend lengths [layer_lengths $net]
}

# For each corner, the wire capacitance of every sampled net by the kit's
# extraction, fitted by layer over the signal nets, and per Steiner um
# for signal and clock nets
set size [llength $routing_layers]
dict for {corner rules} $::env(RC_CORNERS) {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules
  file mkdir $::env(RC_WORK)
  set spef [file join $::env(RC_WORK) $corner.spef]
  write_spef $spef
  read_spef $spef
  set extracted_caps [net_caps $sample]

  foreach type {SIGNAL CLOCK} {
    set steiner($type) 0.0
    set wire($type) 0.0
    set nets($type) 0
    foreach layer $routing_layers {
      set routed($type,$layer) 0.0
    }
  }
  for {set i 0} {$i < $size} {incr i} {
    set rhs($i) 0.0
    for {set j 0} {$j < $size} {incr j} {
      set normal($i,$j) 0.0
    }
  }

  foreach net $sample pin $pin_caps unit_cap $unit_caps extracted $extracted_caps net_lengths $lengths {
    set type [$net getSigType]
    set wire_cap [expr {$extracted - $pin}]
    incr nets($type)
    set steiner($type) [expr {$steiner($type) + ($unit_cap - $pin) / $unit}]
    set wire($type) [expr {$wire($type) + $wire_cap}]
    set row {}
    foreach layer $routing_layers {
      set length [dict get $net_lengths $layer]
      set routed($type,$layer) [expr {$routed($type,$layer) + $length}]
      lappend row $length
    }
    if {$type ne "SIGNAL"} {
      continue
    }
    for {set i 0} {$i < $size} {incr i} {
      set rhs($i) [expr {$rhs($i) + [lindex $row $i] * $wire_cap}]
      for {set j 0} {$j < $size} {incr j} {
        set normal($i,$j) [expr {$normal($i,$j) + [lindex $row $i] * [lindex $row $j]}]
      }
    }
  }

  foreach layer $routing_layers value [solve $size normal rhs] {
    if {$value <= 0} {
      error "fitted capacitance of $layer at $corner is $value"
    }
    set layer_cap($corner,$layer) $value
    puts [format "%-6s %-6s C %.4f fF/um" $corner $layer [expr {$value * 1000}]]
  }

  foreach type {SIGNAL CLOCK} {
    if {$nets($type) == 0 || $steiner($type) <= 0} {
      error "no $type net in the sample"
    }
    set total 0.0
    set resistance 0.0
    foreach layer $routing_layers {
      set total [expr {$total + $routed($type,$layer)}]
      set resistance [expr {$resistance + $routed($type,$layer) * [dict get $layer_res $layer]}]
    }
    set steiner_cap($corner,$type) [expr {$wire($type) / $steiner($type)}]
    set steiner_res($corner,$type) [expr {$resistance / $steiner($type)}]
    puts [format "%-6s %-6s %6d nets  Steiner %9.0f um  routed %9.0f um  C %.4f fF/um  R %.4f ohm/um" \
      $corner $type $nets($type) $steiner($type) $total [expr {$steiner_cap($corner,$type) * 1000}] \
      [expr {$steiner_res($corner,$type) * 1000}]]
  }
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

set output [open $::env(RC_OUTPUT) w]
puts $output "# [string repeat = 78]"
puts $output "# [file tail $::env(RC_OUTPUT)]"
puts $output "# Wire parasitics of the estimates, fitted to extraction"
puts $output "# [string repeat = 78]"
puts $output ""
puts $output "# Generated by scripts/correlate_rc.tcl from the routed layout of run"
puts $output "# $::env(RC_RUN), over [llength $sample] nets extracted with the kit's rules"
puts $output "# ([join [lmap rules [dict values $::env(RC_CORNERS)] {file tail $rules}] {, }]). Do not edit."
dict for {corner rules} $::env(RC_CORNERS) {
  puts $output ""
  puts $output "# [string repeat - 78]"
  puts $output "# Corner $corner"
  puts $output "# [string repeat - 78]"
  puts $output ""
  puts $output "# Capacitance in pF/um fitted by layer, resistance in kohm/um"
  puts $output "set_layer_rc -corner $corner -layer li1  -capacitance 1.4990e-04 -resistance 7.1760e-02"
  foreach layer $routing_layers {
    puts $output [format "set_layer_rc -corner %s -layer %-4s -capacitance %.4e -resistance %.4e" \
      $corner $layer $layer_cap($corner,$layer) [dict get $layer_res $layer]]
  }
  puts $output "set_layer_rc -corner $corner -layer met5 -capacitance 1.5409e-04 -resistance 1.7810e-05"
  puts $output ""
  puts $output "# Cut resistance in kohm"
  dict for {layer ohms} $cut_ohms {
    puts $output [format "set_layer_rc -corner %s -via %-4s -resistance %.4e" $corner $layer [expr {$ohms / 1000.0}]]
  }
  puts $output ""
  puts $output "# Before global routing, per um of Steiner length"
  puts $output [format "set_wire_rc -corner %s -signal -capacitance %.4e -resistance %.4e" \
    $corner $steiner_cap($corner,SIGNAL) $steiner_res($corner,SIGNAL)]
  puts $output [format "set_wire_rc -corner %s -clock  -capacitance %.4e -resistance %.4e" \
    $corner $steiner_cap($corner,CLOCK) $steiner_res($corner,CLOCK)]
}
close $output
puts "wrote $::env(RC_OUTPUT)"
