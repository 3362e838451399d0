# ==============================================================================
# fifo_zones.tcl
# Areas with rows beside the output FIFO banks
# ==============================================================================

# The four FIFO banks leave three areas with rows east of the field: the
# north strip, the middle channel and the south strip. They are joined to
# each other only through the 20 um channel between the bank columns, and to
# the field at their west ends.
proc fifo_zones {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_output_buffer/* [$inst getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  if {[llength $boxes] != 4} {
    utl::error FLW 941 "Expected 4 FIFO banks, found [llength $boxes]."
  }
  set x0       [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set bottom   [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set top      [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set y_middle [expr {($bottom + $top) / 2}]
  set lower_top    $bottom
  set upper_bottom $top
  foreach box $boxes {
    if {[$box yMax] < $y_middle} {
      set lower_top [expr {max($lower_top, [$box yMax])}]
    } else {
      set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
    }
  }
  return [list $x0 $bottom $lower_top $upper_bottom $top]
}

proc zone_at {zones x y} {
  lassign $zones x0 bottom lower_top upper_bottom top
  if {$x < $x0} {
    return field
  } elseif {$y >= $top} {
    return north
  } elseif {$y <= $bottom} {
    return south
  } elseif {$y >= $lower_top && $y <= $upper_bottom} {
    return middle
  }
  return field
}

# Where a net from the field enters a zone: the middle of the zone's height,
# just west of the banks
proc zone_mouth {zones zone dbu} {
  lassign $zones x0 bottom lower_top upper_bottom top
  set x [expr {$x0 - round(40 * $dbu)}]
  switch $zone {
    north   { set y [expr {$top + round(50 * $dbu)}] }
    south   { set y [expr {$bottom - round(50 * $dbu)}] }
    default { set y [expr {($lower_top + $upper_bottom) / 2}] }
  }
  return [list $x $y]
}
