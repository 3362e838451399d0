# ==============================================================================
# macros.tcl
# Row banks, element store and output FIFO placement
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set gap          $::env(PIXEL_GAP)
set side         $::env(SIDE_CHANNEL)
set fifo_channel $::env(FIFO_CHANNEL)
set top_pitch    $::env(SRAM_TOP_PITCH)
set top_offset   $::env(SRAM_TOP_OFFSET)

# ------------------------------------------------------------------------------
# Macros by master and unit
# ------------------------------------------------------------------------------

proc macros_of {block master_name unit} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![string match "${unit}*" [$inst getName]]} {
      continue
    }
    if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
      set index 0
    }
    lappend found [list $index $inst]
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

set row_banks  [macros_of $block sky130_sram_2kbyte_1rw1r_32x512_8 u_row_banks]
set fifo_banks [macros_of $block sky130_sram_2kbyte_1rw1r_32x512_8 u_output_buffer]
set stores     [macros_of $block sky130_sram_1kbyte_1rw1r_32x256_8 u_control]
if {[llength $row_banks] != 9 || [llength $fifo_banks] != 4 || [llength $stores] != 1} {
  utl::error FLW 910 "Expected 9 row banks, 4 FIFO banks and 1 element store, found\
    [llength $row_banks], [llength $fifo_banks] and [llength $stores]."
}
set store [lindex $stores 0]

set bank_master [[lindex $row_banks 0] getMaster]
set bank_width  [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set store_width  [expr {[[$store getMaster] getWidth] / double($dbu)}]
set store_height [expr {[[$store getMaster] getHeight] / double($dbu)}]

# Shifts that bring a top edge just above a line of the SRAM grid, upwards,
# downwards or the nearer of the two
proc shift_up {y pitch offset} {
  set residue [expr {$y - $pitch * floor($y / $pitch)}]
  return [expr {fmod($offset - $residue + $pitch, $pitch)}]
}
proc shift_down {y pitch offset} {
  set residue [expr {$y - $pitch * floor($y / $pitch)}]
  return [expr {fmod($residue - $offset + $pitch, $pitch)}]
}
proc top_shift {top pitch offset} {
  set residue [expr {$top - $pitch * floor($top / $pitch)}]
  set shift   [expr {$offset - $residue}]
  if {$shift < -$pitch / 2.0} {
    set shift [expr {$shift + $pitch}]
  }
  return $shift
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------------------

# Every bank feeds every leaf through the crossbar, so the crossbar's wire does
# not depend on which bank takes which place, and the banks go in index order.
# Port 0 is on the long edge that faces the band and on the west short edge,
# so the rows leave their spare width at the west end for the control strip.
set row_end [expr {$core_x1 - $core_x0 - 4 * $bank_width - $gap - 2 * $side}]
set row_x0  [expr {$core_x0 + $row_end}]
set row_x1  [expr {$row_x0 + $bank_width + $side}]
set row_x2  [expr {$row_x1 + $bank_width + $gap}]
set row_x3  [expr {$row_x2 + $bank_width + $side}]
set row_xs  [list $row_x0 $row_x1 $row_x2 $row_x3]

# The rows stand off the core edge by less than a row to meet the SRAM grid
set north_y [expr {$core_y1 - $bank_height - [shift_down $core_y1 $top_pitch $top_offset]}]
set south_y [expr {$core_y0 + [shift_up [expr {$core_y0 + $bank_height}] $top_pitch $top_offset]}]
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $row_xs $column]
  place [lindex $row_banks $column] $x $north_y R0
  place [lindex $row_banks [expr {$column + 4}]] $x $south_y MX
}

# ------------------------------------------------------------------------------
# Band
# ------------------------------------------------------------------------------

set band_y0 [expr {$south_y + $bank_height}]
set band_y1 [expr {$north_y}]

# The element store sits low at the west end, with port 0 up, beside the
# control strip above it. B8 sits high, with port 0 down, so that the two are
# staggered and the band stays open to traffic from the control strip at
# every height, where a stack would squeeze it into the strips between them.
set strip [expr {($band_y1 - $band_y0 - $bank_height - $store_height) / 3.0}]
set store_y [expr {$band_y0 + $strip}]
set store_y [expr {$store_y + [top_shift [expr {$store_y + $store_height}] $top_pitch $top_offset]}]
set b8_y [expr {$band_y1 - $strip - $bank_height}]
set b8_y [expr {$b8_y + [top_shift [expr {$b8_y + $bank_height}] $top_pitch $top_offset]}]

# Arrangement 1 turns the port-0 controls of B8 west and puts it one side
# channel east of the element store. Their corners then pinch the way out of
# the control strip, and the crossbar, which drives those controls, is drawn
# into the pinch. Arrangement 2 turns the controls east, towards the
# crossbar, and centres B8 between the element store and the pixel gap.
# Arrangement 3 stacks B8 over the element store under B0, so that the band
# east of them is one open field. Their outer strips hold only the port-0
# cells of B0 and B4, and the strip between them is widened to match.
set arrangement $::env(MACRO_ARRANGEMENT)
if {$arrangement == 1} {
  set b8_x      [expr {$row_x0 + $store_width + $side}]
  set b8_orient R0
} elseif {$arrangement == 3} {
  set edge    $::env(COLUMN_EDGE_STRIP)
  set store_y [expr {$band_y0 + $edge}]
  set store_y [expr {$store_y + [top_shift [expr {$store_y + $store_height}] $top_pitch $top_offset]}]
  set b8_y    [expr {$band_y1 - $edge - $bank_height}]
  set b8_y    [expr {$b8_y + [top_shift [expr {$b8_y + $bank_height}] $top_pitch $top_offset]}]
  set b8_x      $row_x0
  set b8_orient MY
} else {
  set pixel_x0  [expr {$row_x1 + $bank_width}]
  set b8_x      [expr {($row_x0 + $store_width + $pixel_x0 - $bank_width) / 2.0}]
  set b8_orient MY
}
place [lindex $row_banks 8] $b8_x $b8_y $b8_orient
place $store $row_x0 $store_y MX

# Output FIFO as two pairs with their read ports facing the middle channel.
# The block fills the width east of the pixel gap, so the side channel between
# its columns is the only one and the east column is flush with the core edge.
# The middle channel is widened until both pairs meet the SRAM grid.
set fifo_east [expr {$core_x1 - $bank_width}]
set fifo_west [expr {$fifo_east - $side - $bank_width}]
set middle    [expr {($band_y0 + $band_y1) / 2.0}]
set lower_y   [expr {$middle - $fifo_channel / 2.0 - $bank_height}]
set lower_y   [expr {$lower_y + [top_shift [expr {$lower_y + $bank_height}] $top_pitch $top_offset]}]
set upper_y   [expr {$lower_y + $bank_height + $fifo_channel}]
set shift     [top_shift [expr {$upper_y + $bank_height}] $top_pitch $top_offset]
if {$shift < 0} {
  set shift [expr {$shift + $top_pitch}]
}
set upper_y   [expr {$upper_y + $shift}]
place [lindex $fifo_banks 0] $fifo_west $upper_y MX
place [lindex $fifo_banks 1] $fifo_east $upper_y MX
place [lindex $fifo_banks 2] $fifo_west $lower_y R0
place [lindex $fifo_banks 3] $fifo_east $lower_y R0

# ------------------------------------------------------------------------------
# Channel mouths
# ------------------------------------------------------------------------------

# The placer would crowd the ends of the narrow channels, where their wires
# turn into the band, so each channel gets a soft blockage reaching into it.
set mouth 20.0
set macros [concat $row_banks $stores $fifo_banks]
set mouths 0
foreach left $macros {
  set left_box [$left getBBox]
  foreach right $macros {
    set right_box [$right getBBox]
    set width [expr {([$right_box xMin] - [$left_box xMax]) / double($dbu)}]
    if {$width <= 0 || $width > $side + 0.01} {
      continue
    }
    set y0 [expr {max([$left_box yMin], [$right_box yMin]) / double($dbu)}]
    set y1 [expr {min([$left_box yMax], [$right_box yMax]) / double($dbu)}]
    if {$y1 <= $y0} {
      continue
    }
    set x0 [expr {[$left_box xMax] / double($dbu) - $side}]
    set x1 [expr {[$right_box xMin] / double($dbu) + $side}]
    set y0 [expr {max($core_y0, $y0 - $mouth)}]
    set y1 [expr {min($core_y1, $y1 + $mouth)}]
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] \
      [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
    incr mouths
  }
}

# ------------------------------------------------------------------------------
# Region densities
# ------------------------------------------------------------------------------

# The placer fills a partial blockage to its share of the target density, so
# the share is the wanted density over the target.
proc partial {block dbu x0 y0 x1 y1 density} {
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setMaxDensity [expr {min(100.0, $density / $::env(PLACE_DENSITY))}]
}

# The row ends hold only the port-1 ties and the gaps the pixel stages, which
# fill about a sixth of a gap, so the other logic stays in the band. The FIFO
# strips are held a little under their planned density, since the placer
# would otherwise fill them as far as the band.
set gap_x0 [expr {$row_x1 + $bank_width}]
foreach {y0 y1} [list $core_y0 $band_y0 $band_y1 $core_y1] {
  partial $block $dbu $core_x0 $y0 $row_x0 $y1 $::env(ROW_END_DENSITY)
  partial $block $dbu $gap_x0 $y0 $row_x2 $y1 $::env(PIXEL_GAP_DENSITY)
}
partial $block $dbu $fifo_west $band_y0 $core_x1 $band_y1 $::env(FIFO_STRIP_DENSITY)

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts "Macro placement"
foreach inst [concat $row_banks $stores $fifo_banks] {
  set box [$inst getBBox]
  puts [format "  %-48s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts [format "  row end %.2f um, band strips %.2f, %.2f and %.2f um, FIFO channel %.2f um, %d channel mouths" \
  $row_end [expr {$store_y - $band_y0}] [expr {$b8_y - $store_y - $store_height}] \
  [expr {$band_y1 - $b8_y - $bank_height}] [expr {$upper_y - $lower_y - $bank_height}] $mouths]
