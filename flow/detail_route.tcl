# ==============================================================================
# detail_route.tcl
# Settings ahead of detailed routing
# ==============================================================================

# The antenna repair after routing and the repair rounds on the routed
# layout place cells too, and a tie cell abutting some cells breaks the
# implant rule npc.2. The rounds check the padding and are undone where a
# diode stands against a tie cell (run p7e).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The kit's abstract of some cells leaves out the mcon that joins an li1 port
# of a pin to the pin's met1 port. A via that the router drops onto that li1
# port then merges with the hidden cut into one longer than rule ct.1_b
# allows (0.17 um): sign-off's DRC found three at SET_B pins of sdfstp flops
# (run p10k). Each overlap of such an li1 port with the pin's met1 gets a
# blockage on the mcon layer.
proc hidden_cuts {master} {
  set cuts {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set met1 {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "met1"} {
          lappend met1 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach mpin [$mterm getMPins] {
      set layers [lmap box [$mpin getGeometry] {[$box getTechLayer] getName}]
      if {"mcon" in $layers || "met1" in $layers} {
        continue
      }
      foreach box [$mpin getGeometry] {
        foreach rect $met1 {
          lassign $rect x0 y0 x1 y1
          set cut [list [expr {max($x0, [$box xMin])}] [expr {max($y0, [$box yMin])}] \
                        [expr {min($x1, [$box xMax])}] [expr {min($y1, [$box yMax])}]]
          if {[lindex $cut 0] < [lindex $cut 2] && [lindex $cut 1] < [lindex $cut 3]} {
            lappend cuts $cut
          }
        }
      }
    }
  }
  return $cuts
}

set block [ord::get_db_block]
set mcon  [[ord::get_db_tech] findLayer mcon]
set blocked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {![info exists ::hidden_cut_table($name)]} {
    set ::hidden_cut_table($name) [hidden_cuts $master]
  }
  if {![llength $::hidden_cut_table($name)]} {
    continue
  }
  set bbox   [$inst getBBox]
  set width  [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach cut $::hidden_cut_table($name) {
    lassign $cut x0 y0 x1 y1
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    odb::dbObstruction_create $block $mcon [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] \
      [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]
    incr blocked
  }
}
puts "Hidden mcon cuts blocked: $blocked"
