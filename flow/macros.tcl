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
# Both rows are flush with the west and east core edges, so no column of rows
# is left beside them. Port 0 is on the long edge that faces the band and on
# one short edge. The west bank is mirrored so that this short edge faces east
# into a channel that it shares with the second bank, and the third bank turns
# it west into the pixel gap, towards the crossbar. The fourth bank has a
# channel of its own. The rest of the width is the pixel gap.
set pair_channel $::env(PAIR_CHANNEL)
set gap    [expr {$core_x1 - $core_x0 - 4 * $bank_width - $pair_channel - $side}]
set row_x0 $core_x0
set row_x1 [expr {$row_x0 + $bank_width + $pair_channel}]
set row_x2 [expr {$row_x1 + $bank_width + $gap}]
set row_x3 [expr {$core_x1 - $bank_width}]
set row_xs [list $row_x0 $row_x1 $row_x2 $row_x3]
set gap_x0 [expr {$row_x1 + $bank_width}]
set gap_x1 $row_x2

# The rows stand off the core edge by less than a row to meet the SRAM grid.
# In R0 the short edge of port 0 is the west one.
set north_y [expr {$core_y1 - $bank_height - [shift_down $core_y1 $top_pitch $top_offset]}]
set south_y [expr {$core_y0 + [shift_up [expr {$core_y0 + $bank_height}] $top_pitch $top_offset]}]
set north_orients {MY R0 R0 R0}
set south_orients {R180 MX MX MX}
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $row_xs $column]
  place [lindex $row_banks $column] $x $north_y [lindex $north_orients $column]
  place [lindex $row_banks [expr {$column + 4}]] $x $south_y [lindex $south_orients $column]
}

# ------------------------------------------------------------------------------
# Band
# ------------------------------------------------------------------------------

set band_y0 [expr {$south_y + $bank_height}]
set band_y1 $north_y
set band_height [expr {$band_y1 - $band_y0}]

# Arrangement 4 stacks B8 over the element store at the west edge, back to
# back, so that their port-0 edges face two strips that are open to the west
# pins and to the field. Port 1 is unused on both, so the channel between
# them carries only its ties. Arrangement 5 puts the two side by side in the
# middle of the band height, with their port-0 short edges in one shared
# channel, which leaves two higher strips above and below them.
set arrangement $::env(MACRO_ARRANGEMENT)
set back_channel $::env(SIDE_CHANNEL)
if {$arrangement == 4} {
  set strips [expr {$band_height - $bank_height - $back_channel - $store_height}]
  set strip  [expr {$strips * $::env(B8_STRIP_SHARE)}]
  set b8_y   [expr {$band_y1 - $strip - $bank_height}]
  set b8_y  [expr {$b8_y + [top_shift [expr {$b8_y + $bank_height}] $top_pitch $top_offset]}]
  set store_y [expr {$b8_y - $back_channel - $store_height}]
  set store_y [expr {$store_y + [top_shift [expr {$store_y + $store_height}] $top_pitch $top_offset]}]
  set b8_x    $core_x0
  set store_x $core_x0
  set store_orient MY
} else {
  set b8_y    [expr {$band_y0 + ($band_height - $bank_height) / 2.0}]
  set b8_y    [expr {$b8_y + [top_shift [expr {$b8_y + $bank_height}] $top_pitch $top_offset]}]
  set store_y [expr {$band_y0 + ($band_height - $store_height) / 2.0}]
  set store_y [expr {$store_y + [top_shift [expr {$store_y + $store_height}] $top_pitch $top_offset]}]
  set b8_x    $core_x0
  set store_x [expr {$core_x0 + $bank_width + $pair_channel}]
  set store_orient R0
}
place [lindex $row_banks 8] $b8_x $b8_y R180
place $store $store_x $store_y $store_orient

# Output FIFO as two pairs with their read ports facing the middle channel,
# between the pixel gap and the east edge, so that its west column faces the
# gap with its write address edge. The east column's read address pins are
# on its east edge, so the block stands one channel off the core edge and
# reaches into the pixel gap by as much, which the pixel bus leaves free. The
# middle channel is widened until both pairs meet the SRAM grid.
set east_channel $::env(FIFO_EAST_CHANNEL)
set fifo_east [expr {$core_x1 - $east_channel - $bank_width}]
set fifo_west [expr {$fifo_east - $pair_channel - $bank_width}]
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
    if {$width <= 0 || $width > max($side, $pair_channel) + 0.01} {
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

# The pixel gaps hold the pixel stages and the port-1 ties, and the FIFO
# strips carry the port-0 wires of the banks above and below them, so both are
# held under the band's density.
foreach {y0 y1} [list $core_y0 $band_y0 $band_y1 $core_y1] {
  partial $block $dbu $gap_x0 $y0 $gap_x1 $y1 $::env(PIXEL_GAP_DENSITY)
}
partial $block $dbu $fifo_west $band_y0 $core_x1 $lower_y $::env(FIFO_STRIP_DENSITY)
partial $block $dbu $fifo_west [expr {$upper_y + $bank_height}] $core_x1 $band_y1 $::env(FIFO_STRIP_DENSITY)

# The middle channel holds the read registers and the output stage beside
# the run output pins, so it has a density of its own. Raised to 35 % with
# the channel widened to 80 um, it overflowed by 3,200 tracks (run p4f). At
# 12 %, as the strips, the output stage spilled into both strips, and its
# nets between them crossed the 20 um channel between the FIFO columns,
# which overflowed (runs p9b, p10d and p10f). The strips are therefore held
# lower than the channel, so that the read side stays in it (run p10j).
partial $block $dbu $fifo_west [expr {$lower_y + $bank_height}] $core_x1 $upper_y $::env(FIFO_MIDDLE_DENSITY)

# The strips beside B8 and the element store carry the port-0 wires of two
# banks each and the west ports, and the placer would fill their east ends
# with the merge tree's first level, so they are held under the field.
if {$arrangement == 4} {
  set west_x1 [expr {$b8_x + $bank_width}]
  partial $block $dbu $core_x0 [expr {$b8_y + $bank_height}] $west_x1 $band_y1 $::env(WEST_STRIP_DENSITY)
  partial $block $dbu $core_x0 $band_y0 $west_x1 $store_y $::env(WEST_STRIP_DENSITY)
}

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
puts [format "  pixel gap %.2f um, B8 strip %.2f um, store strip %.2f um, FIFO channel %.2f um, %d channel mouths" \
  $gap [expr {$band_y1 - $b8_y - $bank_height}] [expr {$store_y - $band_y0}] \
  [expr {$upper_y - $lower_y - $bank_height}] $mouths]
