# ==============================================================================
# clock_pin_diodes.tcl
# Diodes beside the SRAM clock pins
# ==============================================================================

# The tree reaches each SRAM clock pin on a long met4 run, whose side area
# breaks the antenna rule at the pin, while the router's own check passes it
# (run s3a, 1,300 against 400). A diode beside each clocked pin lifts the
# allowed ratio past that.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set offset 3.0
set dbu    [$block getDbUnitsPerMicron]

global_route -start_incremental

set added 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![regexp {^clk[01]$} [[$iterm getMTerm] getName]] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }

    # Just outside the macro edge that the pin lies on
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set step [expr {round($offset * $dbu)}]
    if {$y - [$macro_box yMin] < $step} {
      set y [expr {[$macro_box yMin] - $step}]
    } elseif {[$macro_box yMax] - $y < $step} {
      set y [expr {[$macro_box yMax] + $step}]
    } elseif {$x - [$macro_box xMin] < $step} {
      set x [expr {[$macro_box xMin] - $step}]
    } else {
      set x [expr {[$macro_box xMax] + $step}]
    }

    set name "clock_diode_[incr added]"
    set cell [odb::dbInst_create $block $diode $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm DIODE] connect $net
  }
}
global_connect
detailed_placement
global_route -end_incremental
puts "clock pin diodes: $added"
