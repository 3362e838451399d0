# ==============================================================================
# outline.tcl
# Die and core size, and registers held through cleanup
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Areas from the netlist
# ------------------------------------------------------------------------------

set macro_area  0.0
set cell_area   0.0
set scan_growth 0.0
set bank_width  0.0
set bank_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    set bank_width  [expr {max($bank_width, $width)}]
    set bank_height [expr {max($bank_height, $height)}]
    continue
  }
  set cell_area [expr {$cell_area + $width * $height}]

  # Flops become their scan twins after the floorplan
  if {[regsub {__(e?df)} [$master getName] {__s\1} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      set growth [expr {([$twin getWidth] - [$master getWidth]) * [$master getHeight]}]
      set scan_growth [expr {$scan_growth + $growth / double($dbu * $dbu)}]
    }
  }
}

# Placement adds port buffers, repair buffers and upsized cells on top of the
# netlist, by the growth that the trial placement measured.
set growth $::env(FLOORPLAN_PLACED_GROWTH)
if {$::env(FLOORPLAN_CELL_AREA) ne ""} {
  set placed_area $::env(FLOORPLAN_CELL_AREA)
  set area_source "given by FLOORPLAN_CELL_AREA"
} else {
  set placed_area [expr {($cell_area + $scan_growth) * $growth}]
  set area_source "netlist and scan flops times $growth"
}

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect      $::env(FLOORPLAN_ASPECT)
set core_target [expr {$macro_area + $placed_area / $utilization}]

# Four banks, the pixel gap and two side channels make a macro row, and the
# rest of the width is the row end at the west, which must hold tapped rows.
set row_length  [expr {4 * $bank_width + $::env(PIXEL_GAP) + 2 * $::env(SIDE_CHANNEL)}]
set least_width [expr {$row_length + $::env(WIDE_CHANNEL)}]
set least_core  [expr {$least_width * $least_width / $aspect}]
set least_area  [expr {($least_core - $macro_area) * $utilization}]

# Below that area the outline is held at the least that fits, so that the
# flow still runs, and the utilization check fails until the arrangement is
# revisited.
if {$core_target < $least_core} {
  utl::warn FLW 901 [format "The macro rows need a core %.1f um wide, for A of %.0f um2\
    or more, so the outline is held at that size and the arrangement must be revisited." \
    $least_width $least_area]
  set core_target [expr {$least_core * 1.002}]
}
set height_target [expr {sqrt($core_target / $aspect)}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# An SRAM routes when its top edge sits just above a line of this grid. The
# macro rows may stand off the core edge by less than a row, which leaves no
# row beside them, so each edge needs a shift to the grid shorter than a row.
set top_pitch  $::env(SRAM_TOP_PITCH)
set top_offset $::env(SRAM_TOP_OFFSET)
proc shift_up {y pitch offset} {
  set residue [expr {$y - $pitch * floor($y / $pitch)}]
  return [expr {fmod($offset - $residue + $pitch, $pitch)}]
}
proc shift_down {y pitch offset} {
  set residue [expr {$y - $pitch * floor($y / $pitch)}]
  return [expr {fmod($residue - $offset + $pitch, $pitch)}]
}

# Bottom margin in whole rows, since the core starts on a row
set margin_y [expr {$row_height * ceil($::env(CORE_MARGIN_MIN) / $row_height)}]
while {[shift_up [expr {$margin_y + $bank_height}] $top_pitch $top_offset] >= $row_height} {
  set margin_y [expr {$margin_y + $row_height}]
}

# Row count nearest the target that lets the north row meet the grid
set rows [expr {round($height_target / $row_height)}]
for {set step 0} {$step < 10} {incr step} {
  set found ""
  foreach candidate [list [expr {$rows - $step}] [expr {$rows + $step}]] {
    set top [expr {$margin_y + $candidate * $row_height}]
    if {[shift_down $top $top_pitch $top_offset] < $row_height} {
      set found $candidate
      break
    }
  }
  if {$found ne ""} {
    set rows $found
    break
  }
}

# Width from the area, so the aspect moves slightly instead of the utilization
set core_height [expr {$rows * $row_height}]
set sites       [expr {max(round($core_target / $core_height / $site_width), \
  int(ceil($least_width / $site_width)))}]
set core_width  [expr {$sites * $site_width}]
set margin_x    [expr {$site_width * ceil($::env(CORE_MARGIN_MIN) / $site_width)}]

set row_end [expr {$core_width - $row_length}]

# ------------------------------------------------------------------------------
# Derivation
# ------------------------------------------------------------------------------

set core_area [expr {$core_width * $core_height}]
puts "Outline derivation"
puts [format "  macro area            %12.0f um2" $macro_area]
puts [format "  netlist cell area     %12.0f um2" $cell_area]
puts [format "  scan flop growth      %12.0f um2" $scan_growth]
puts [format "  placed cell area A    %12.0f um2 (%s)" $placed_area $area_source]
puts [format "  core target M + A/%.2f %11.0f um2" $utilization $core_target]
puts [format "  core                  %7.2f x %7.2f um, %d rows, %d sites" \
  $core_width $core_height $rows $sites]
puts [format "  core area             %12.0f um2, aspect %.3f" $core_area \
  [expr {$core_width / $core_height}]]
puts [format "  utilization at A      %12.1f %%" \
  [expr {100.0 * $placed_area / ($core_area - $macro_area)}]]
puts [format "  margins x, y          %7.2f, %7.2f um" $margin_x $margin_y]
puts [format "  row end               %12.2f um" $row_end]

if {$row_end < $::env(WIDE_CHANNEL)} {
  utl::error FLW 902 [format "The row end of %.1f um is too narrow for tapped rows." $row_end]
}

set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y $core_x1 $core_y1]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]]

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Synthesis keeps every register of the RTL by name, including those that
# nothing reads yet, and sign-off pairs them with the RTL. The flow's dead
# logic removal must leave them, so they are untouchable until the scan swap.
set_dont_touch [all_registers]
