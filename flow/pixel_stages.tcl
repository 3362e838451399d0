# ==============================================================================
# pixel_stages.tcl
# Pixel stages beside their north and south pins
# ==============================================================================

# Global placement pulls each stage towards the middle of its bit's path, and
# many bits then cross the band three times instead of once. Stage 1 is put
# under its north pin and stage 2 over its south pin, three flops to a row in
# the pixel gap. The legalizer takes them from there.
proc place_pixel_stages {block status} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]

  # Pixel gap from the pins, which are centred on it
  set pin_x0 1e9
  set pin_x1 -1e9
  foreach bterm [$block getBTerms] {
    if {[string match "pix_in*" [$bterm getName]]} {
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set pin_x0 [expr {min($pin_x0, $x)}]
      set pin_x1 [expr {max($pin_x1, $x)}]
    }
  }
  set centre [expr {($pin_x0 + $pin_x1) / 2.0}]

  # Columns 20 um apart, clear of the 10 um halos of the macros beside the gap
  set columns 3
  set column_step 20.0
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_pixel_pipe/stage([12])\\?\[([0-9]+)\\?\]} [$inst getName] -> stage bit]} {
      continue
    }
    set row    [expr {$bit / $columns}]
    set column [expr {$bit % $columns}]
    set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set x [expr {$centre + ($column - ($columns - 1) / 2.0) * $column_step - $width / 2.0}]
    if {$stage == 1} {
      set y [expr {$core_y1 - ($row + 1) * $row_height}]
    } else {
      set y [expr {$core_y0 + $row * $row_height}]
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus $status
    incr moved
  }
  if {$moved != 320} {
    utl::error FLW 930 "Found $moved pixel stage flops, expected 320."
  }
  return $moved
}
