# ==============================================================================
# pins.tcl
# Port placement on the block edges
# ==============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set die     [$block getDieArea]
set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Ports whose names start with prefix, in bit order
proc ports_of {block prefix} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $prefix} {
      lappend found [list 0 $name]
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && $base eq $prefix} {
      lappend found [list $index $name]
    }
  }
  set names {}
  foreach pair [lsort -integer -index 0 $found] {
    lappend names [lindex $pair 1]
  }
  return $names
}

proc track {value offset pitch} {
  return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

proc macro_boxes {block master_name unit dbu} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "${unit}*" [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $boxes
}

set bank_master sky130_sram_2kbyte_1rw1r_32x512_8
set store_master sky130_sram_1kbyte_1rw1r_32x256_8
set vertical_pitch    [expr {[[$tech findLayer met2] getPitchX] / double($dbu)}]
set vertical_offset   [expr {[[$tech findLayer met2] getOffsetX] / double($dbu)}]
set horizontal_pitch  [expr {[[$tech findLayer met3] getPitchY] / double($dbu)}]
set horizontal_offset [expr {[[$tech findLayer met3] getOffsetY] / double($dbu)}]

# Least pin shapes of met2 and met3, each placed inside the die with one end
# on its edge
set vertical_size   {0.14 0.49}
set horizontal_size {0.80 0.30}
set vertical_inset   [expr {[lindex $vertical_size 1] / 2.0}]
set horizontal_inset [expr {[lindex $horizontal_size 0] / 2.0}]

# ------------------------------------------------------------------------------
# Pixel bus
# ------------------------------------------------------------------------------

# The gap is the widest space between the banks of the north row, which
# stands off the core edge by less than a row
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set north_row {}
foreach box [macro_boxes $block $bank_master u_row_banks $dbu] {
  if {$core_y1 - [lindex $box 3] < $row_height} {
    lappend north_row $box
  }
}
set north_row [lsort -real -index 0 $north_row]
set gap_x0 0
set gap_x1 0
for {set i 1} {$i < [llength $north_row]} {incr i} {
  set left  [lindex $north_row [expr {$i - 1}] 2]
  set right [lindex $north_row $i 0]
  if {$right - $left > $gap_x1 - $gap_x0} {
    set gap_x0 $left
    set gap_x1 $right
  }
}

# Bit k enters and leaves at the same x, bit 0 at the west end
set pixel_in  [ports_of $block pix_in]
set pixel_out [ports_of $block pix_out]
set span  [expr {([llength $pixel_in] - 1) * $vertical_pitch}]
set first [track [expr {($gap_x0 + $gap_x1 - $span) / 2.0}] $vertical_offset $vertical_pitch]
for {set bit 0} {$bit < [llength $pixel_in]} {incr bit} {
  set x [expr {$first + $bit * $vertical_pitch}]
  place_pin -pin_name [lindex $pixel_in $bit]  -layer met2 -pin_size $vertical_size \
    -location [list $x [expr {$die_y1 - $vertical_inset}]]
  place_pin -pin_name [lindex $pixel_out $bit] -layer met2 -pin_size $vertical_size \
    -location [list $x $vertical_inset]
}

# ------------------------------------------------------------------------------
# West edge
# ------------------------------------------------------------------------------

# The west macros stand flush with the core edge, so the ports enter the
# band through the two stretches of the edge that no macro faces: the strip
# beside B8 takes the run input with the clocks, resets and scan inputs, and
# the strip beside the element store takes the bus, whose register file
# writes that store, with the scan outputs.
set north_ports [concat \
  [ports_of $block scan_in] \
  fclk frst_n clk rst_n test_mode scan_en \
  rin_valid rin_ready [ports_of $block rin_data]]
set south_ports [concat \
  [ports_of $block ahb_sel] [ports_of $block ahb_addr] [ports_of $block ahb_trans] \
  [ports_of $block ahb_write] [ports_of $block ahb_size] [ports_of $block ahb_burst] \
  [ports_of $block ahb_prot] [ports_of $block ahb_mastlock] [ports_of $block ahb_wdata] \
  [ports_of $block ahb_ready] [ports_of $block ahb_readyout] [ports_of $block ahb_rdata] \
  [ports_of $block ahb_resp] \
  [ports_of $block scan_out]]

# Free stretches of the west edge between the macro rows
set band_y0 $core_y0
set band_y1 $core_y1
set west_macros {}
foreach box [concat [macro_boxes $block $bank_master u_row_banks $dbu] \
               [macro_boxes $block $store_master u_control $dbu]] {
  lassign $box x0 y0 x1 y1
  if {$core_y1 - $y1 < $row_height} {
    set band_y1 [expr {min($band_y1, $y0)}]
  } elseif {$y0 - $core_y0 < $row_height} {
    set band_y0 [expr {max($band_y0, $y1)}]
  } elseif {$x0 - $core_x0 < $::env(WIDE_CHANNEL)} {
    lappend west_macros $box
  }
}
set stretches {}
set free_y0 $band_y0
foreach box [concat [lsort -real -index 1 $west_macros] [list [list 0 $band_y1 0 $band_y1]]] {
  if {[lindex $box 1] - $free_y0 > 0} {
    lappend stretches [list $free_y0 [lindex $box 1]]
  }
  set free_y0 [expr {max($free_y0, [lindex $box 3])}]
}
set by_length {}
foreach stretch $stretches {
  lappend by_length [list [expr {[lindex $stretch 1] - [lindex $stretch 0]}] {*}$stretch]
}
set stretches {}
foreach item [lrange [lsort -real -decreasing -index 0 $by_length] 0 1] {
  lappend stretches [lrange $item 1 2]
}
set stretches [lsort -real -decreasing -index 0 $stretches]
if {[llength $stretches] != 2} {
  utl::error FLW 921 "Expected two free stretches of the west edge, found [llength $stretches]."
}

# Each group is centred on its stretch, two tracks apart where it fits
set pin_margin 10.0
foreach ports [list $north_ports $south_ports] stretch $stretches {
  lassign $stretch free_y0 free_y1
  set tracks $::env(WEST_PIN_TRACKS)
  while {$tracks > 1 && ([llength $ports] - 1) * $tracks * $horizontal_pitch > $free_y1 - $free_y0 - 2 * $pin_margin} {
    incr tracks -1
  }
  set pitch [expr {$tracks * $horizontal_pitch}]
  set span  [expr {([llength $ports] - 1) * $pitch}]
  set top   [track [expr {($free_y0 + $free_y1 + $span) / 2.0}] $horizontal_offset $horizontal_pitch]
  for {set i 0} {$i < [llength $ports]} {incr i} {
    place_pin -pin_name [lindex $ports $i] -layer met3 -pin_size $horizontal_size \
      -location [list $horizontal_inset [expr {$top - $i * $pitch}]]
  }
  puts [format "West ports %s to %s at y %.2f to %.2f um, %d tracks apart" [lindex $ports 0] \
    [lindex $ports end] [expr {$top - $span}] $top $tracks]
}

# ------------------------------------------------------------------------------
# East edge
# ------------------------------------------------------------------------------

# Run output in the mouth of the FIFO middle channel
set fifo_east {}
foreach box [macro_boxes $block $bank_master u_output_buffer $dbu] {
  lappend fifo_east $box
}
set fifo_east [lsort -real -index 1 $fifo_east]
set channel_y0 [lindex $fifo_east 1 3]
set channel_y1 [lindex $fifo_east 2 1]

set east_ports [concat rout_valid rout_ready [ports_of $block rout_data]]
set east_span  [expr {([llength $east_ports] - 1) * $horizontal_pitch}]
set east_top   [track [expr {($channel_y0 + $channel_y1 + $east_span) / 2.0}] \
  $horizontal_offset $horizontal_pitch]
for {set i 0} {$i < [llength $east_ports]} {incr i} {
  set y [expr {$east_top - $i * $horizontal_pitch}]
  place_pin -pin_name [lindex $east_ports $i] -layer met3 -pin_size $horizontal_size \
    -location [list [expr {$die_x1 - $horizontal_inset}] $y]
}

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 920 "Ports without a place: $unplaced"
}

source [file join [file dirname [info script]] reset_region.tcl]
puts [format "Pixel gap %.2f to %.2f um, first pixel pin at x %.2f um" $gap_x0 $gap_x1 $first]
puts [format "Run output pins at y %.2f to %.2f um, channel %.2f to %.2f um" \
  [expr {$east_top - $east_span}] $east_top $channel_y0 $channel_y1]
