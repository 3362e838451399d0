# ==============================================================================
# read_registers.tcl
# SRAM read registers beside their macro pins
# ==============================================================================

# The macro data arrives after the falling edge, so each read register has
# half a period. Global placement pulls the row-bank registers towards the
# crossbar, up to 2 mm away, and the FIFO registers into the strips on the far
# side of their macro. Every register bit, the cell driving its data input and
# the buffers on the macro data net are therefore moved under their data
# output pin here, ahead of repair and legalization. The full-period path from
# the register onwards takes the wire.
#
# The scan stitch runs this file ahead of global placement as well, and global
# placement then holds the cells where they are put. Otherwise the crossbar
# and the FIFO output stage are placed around registers that move away later.
set block [ord::get_db_block]
set status [expr {[info exists ::hold_pin_cells] && $::hold_pin_cells ? "FIRM" : "PLACED"}]

# ------------------------------------------------------------------------------
# Registers by macro and bit
# ------------------------------------------------------------------------------

# Row bank k keeps bit b in g_bank[k].read_register[b], and the FIFO keeps
# bank k bit b in read_register[32 k + b]
# The flow sources this file inside a procedure, so the table is global
array set ::read_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_row_banks/g_bank\\?\[([0-9]+)\\?\]\.read_register\\?\[([0-9]+)\\?\]} $name -> bank bit]} {
    lappend ::read_registers(u_row_banks,$bank,$bit) $inst
  } elseif {[regexp {^u_output_buffer/read_register\\?\[([0-9]+)\\?\]} $name -> index]} {
    lappend ::read_registers(u_output_buffer,[expr {$index / 32}],[expr {$index % 32}]) $inst
  }
}

# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------

# $unit macros read on pin $pin
proc move_read_registers {block unit pin status} {
  set dbu [$block getDbUnitsPerMicron]

  # Clear of the row halo, two rows deep so that neighbouring bits do not meet
  set standoff 8.0
  set row_step 2.72

  set moved 0
  foreach macro [$block getInsts] {
    if {![regexp "^${unit}/g_bank\\\\?\\\[(\[0-9\]+)\\\\?\\\]\\.u_sram/u_macro\$" [$macro getName] -> bank]} {
      continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {![regexp "^${pin}\\\[(\[0-9\]+)\\\]\$" [[$iterm getMTerm] getName] -> bit]} {
        continue
      }
      set flops {}
      if {[info exists ::read_registers($unit,$bank,$bit)]} {
        set flops $::read_registers($unit,$bank,$bit)
      }
      if {[llength $flops] != 1} {
        utl::error FLW 920 "Found [llength $flops] read registers for $unit bank $bank bit $bit."
      }
      set flop [lindex $flops 0]

      # The side of the macro that the pin is on faces the logic
      set pin_box [$iterm getBBox]
      set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set offset  [expr {round(($standoff + ($bit % 2) * $row_step) * $dbu)}]
      set height  [[$flop getMaster] getHeight]
      if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
        set y [expr {[$box yMin] - $offset - $height}]
      } else {
        set y [expr {[$box yMax] + $offset}]
      }
      set x [expr {$pin_x - [[$flop getMaster] getWidth] / 2}]

      # The register and the enable mux in front of it
      set cells [list $flop]
      set data_net [[$flop findITerm D] getNet]
      if {$data_net ne "NULL" && [llength [$data_net getITerms]] == 2} {
        foreach driver [$data_net getITerms] {
          if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isSequential]} {
            lappend cells [$driver getInst]
          }
        }
      }

      # Buffers that an earlier estimate put on the data net would otherwise
      # stretch it back to the old place
      set nets [list [$iterm getNet]]
      while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {![$load isInputSignal] || ![regexp {__(buf|inv|clkbuf|clkinv)_} [[$cell getMaster] getName]]} {
            continue
          }
          lappend cells $cell
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }

      foreach cell $cells {
        $cell setLocation $x $y
        $cell setPlacementStatus $status
        incr moved
      }
    }
  }
  return $moved
}

set row_moved  [move_read_registers $block u_row_banks dout0 $status]
set fifo_moved [move_read_registers $block u_output_buffer dout1 $status]
if {$row_moved < 9 * 32 || $fifo_moved < 4 * 32} {
  utl::error FLW 921 "Moved $row_moved row-bank and $fifo_moved FIFO cells, expected at least\
    [expr {9 * 32}] and [expr {4 * 32}] read registers."
}
puts "Moved $row_moved row-bank and $fifo_moved FIFO read register cells beside their macro pins"

# ------------------------------------------------------------------------------
# FIFO address registers
# ------------------------------------------------------------------------------

# True when a cell of the given width at x, y starts on a row
proc on_row {block x y width} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x + $width <= [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# The FIFO keeps each bank's write and read address in registers that drive
# the macro pins directly. The placer put them in the middle channel and the
# strips, so the address wires of the east column ran the length of the 20 um
# channel between the columns, which overflowed by 850 tracks (run p4h). Each
# register is moved just outside the macro edge beside the pin it drives.
proc move_address_registers {block status} {
  set dbu [$block getDbUnitsPerMicron]
  set standoff [expr {round(8.0 * $dbu)}]
  set moved 0
  foreach macro [$block getInsts] {
    if {![string match u_output_buffer/g_bank* [$macro getName]] || ![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {![regexp {^addr[01]\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      # Back through the buffers that synthesis put on the address
      set cells  {}
      set driver [[$iterm getNet] getFirstOutput]
      while {$driver ne "NULL" && [regexp {__(buf|bufbuf|inv|clkbuf|clkinv)_} [[[$driver getInst] getMaster] getName]]} {
        lappend cells [$driver getInst]
        set net    [[[$driver getInst] findITerm A] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      }
      if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
        puts "  [$macro getName]/[[$iterm getMTerm] getName] is not driven by a register"
        continue
      }
      set flop [$driver getInst]
      lappend cells $flop

      # Outside the nearest edge that has rows beyond it. The 20 um strips
      # between the east FIFO column and the core edge have none, and a
      # register put there stayed off the rows and off the supply (run p8e).
      set pin_box [$iterm getBBox]
      set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set width   [[$flop getMaster] getWidth]
      set height  [[$flop getMaster] getHeight]
      set sides [list \
        [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $standoff - $width}] $pin_y] \
        [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $standoff}] $pin_y] \
        [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $standoff - $height}]] \
        [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $standoff}]]]
      set x ""
      foreach side [lsort -integer -index 0 $sides] {
        lassign $side distance side_x side_y
        if {[on_row $block $side_x $side_y $width]} {
          set x $side_x
          set y $side_y
          break
        }
      }
      if {$x eq ""} {
        utl::error FLW 923 "No row beside [$macro getName] for the register of [[$iterm getMTerm] getName]."
      }
      foreach cell $cells {
        $cell setLocation $x $y
        $cell setPlacementStatus $status
      }
      incr moved
    }
  }
  return $moved
}

set address_moved [move_address_registers $block $status]
# Synthesis may share or rebuild a bit, so a few pins without a register of
# their own are listed above and allowed
if {$address_moved < 4 * 2 * 8} {
  utl::error FLW 922 "Moved $address_moved FIFO address registers, expected about [expr {4 * 2 * 9}]."
}
puts "Moved $address_moved FIFO address registers beside their macro pins"

# ------------------------------------------------------------------------------
# Pixel stages
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] pixel_stages.tcl]
set pixel_moved [place_pixel_stages $block $status]
puts "Moved $pixel_moved pixel stage flops beside their pins"

# ------------------------------------------------------------------------------
# Cells held by the first call
# ------------------------------------------------------------------------------

# A cell that the call ahead of global placement held and this call did not
# move again would stay FIRM, so the legalizer would leave it off the site
# grid. Placement had rebuilt the net of one FIFO address register with a
# bufbuf_16 for a scan connection across the die (run p9b).
if {$status eq "PLACED"} {
  set released 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  puts "Released $released cells that the first call held"
}
