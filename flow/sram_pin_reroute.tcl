# ==============================================================================
# sram_pin_reroute.tcl
# SRAM input nets routed again for the antenna side-area rule
# ==============================================================================

# Sign-off's antenna check gives some SRAM input pins on met4 no credit for
# their driver's diffusion. In runs p4i and p6l every such pin was reached by
# a met3 to met4 via inside the pin (50 other pins reached so kept the
# credit). Such a pin is held to the side-area ratio for no diffusion (400),
# while the router's own check and repair credit the driver and let the net
# carry far more met4 (run p4i: 947 on one net, run p6l: 577). Each net with
# such a via whose met4 could come within 30 % of that ratio loses its wire
# and is routed again, which moved the via out of the pin on every net tried.
# A diode does not help: the check credits it on via3 but not on met4.

# Hooks of the flow run within a proc, so the settings are global
set ::sram_reroute_limit  400.0
set ::sram_reroute_margin 30
set ::sram_reroute_rounds 3

# Side area of each routing level of a net's wire, in um2
proc sram_side_areas {net} {
  set areas {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $areas }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} { break }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
      continue
    }
    if {$op ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT \
                  $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      continue
    }
    set layer [$decoder getLayer]
    lassign [$decoder getPoint] x y
    if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] &&
        [llength $previous] && [lindex $previous 0] eq $layer} {
      set length [expr {abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]
      lassign [$layer getThickness] known thickness
      if {!$known} { set thickness 0 }
      # Both sides and both ends of the drawn rectangle
      set side [expr {(2.0 * $length + 4.0 * [$layer getWidth]) * $thickness / $units / $units}]
      set level [$layer getRoutingLevel]
      if {![dict exists $areas $level]} { dict set areas $level 0.0 }
      dict set areas $level [expr {[dict get $areas $level] + $side}]
    }
    set previous [list $layer $x $y]
  }
  return $areas
}

# Vias of a net that land on a layer inside a box
proc sram_via_in_box {net layer box} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} { return 0 }
    if {$op != $odb::dbWireDecoder_TECH_VIA} { continue }
    if {[[$decoder getTechVia] getTopLayer] ne $layer} { continue }
    lassign [$decoder getPoint] x y
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
}

# Pin layer of a macro pin
proc sram_pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} { return $layer }
    }
  }
  return NULL
}

# Nets at risk
proc sram_nets_at_risk {} {
  set bound [expr {$::sram_reroute_limit * (1.0 - $::sram_reroute_margin / 100.0)}]
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL" || [$mterm getIoType] ne "INPUT"} { continue }
      if {![$mterm hasDefaultAntennaModel]} { continue }
      set gate [lindex [lindex [[$mterm getDefaultAntennaModel] getGateArea] 0] 0]
      set layer [sram_pin_layer $iterm]
      if {$gate eq "" || $gate <= 0 || $layer eq "NULL"} { continue }
      set areas [sram_side_areas $net]
      set level [$layer getRoutingLevel]
      if {![dict exists $areas $level]} { continue }
      set ratio [expr {[dict get $areas $level] / $gate}]
      if {$ratio > $bound && [sram_via_in_box $net $layer [$iterm getBBox]]} {
        puts [format "SRAM pin reroute: %s into %s/%s, %s side-area ratio up to %.0f" \
                [$net getName] [$inst getName] [$mterm getName] [$layer getName] $ratio]
        if {$net ni $nets} { lappend nets $net }
      }
    }
  }
  return $nets
}

# Wires off and routed again
proc sram_reroute {nets route_args} {
  if {![llength $nets]} { return }
  global_route -start_incremental -allow_congestion
  foreach net $nets { odb::dbWire_destroy [$net getWire] }
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_args
}

# Rounds of selection and routing, with the arguments of the flow's detailed_route
for {set round 1} {$round <= $::sram_reroute_rounds} {incr round} {
  set nets [sram_nets_at_risk]
  puts "SRAM pin reroute: round $round, [llength $nets] nets"
  if {![llength $nets]} { break }
  sram_reroute $nets $::all_args
}
if {[llength $nets]} {
  puts "SRAM pin reroute: [llength $nets] nets still at risk after $::sram_reroute_rounds rounds"
}
