# ==============================================================================
# port_gates.tcl
# Output port gates taken off buffer chains
# ==============================================================================

set block [ord::get_db_block]

# Repair spreads the synchronized core reset over the die as chains of
# buffers, and the gates that hold rin_ready low in reset sat at the end of
# one of 15 (-0.65 ns against the port budget in run s3a, -1.6 ns in run
# p4c). Every input in the logic cone of an output port, up to three gates
# deep, that hangs at the end of such a chain gets a buffer of its own, fed
# from the chain's source net and placed beside its driver. Repair after
# global routing then buffers the new net as one that serves a single gate.
# The gates of the cone and the new buffers are kept from repair, which else
# rebuilt the gate of rin_ready onto the reset tree again (run p6c).
# Repair strings inverter pairs as well as buffers, so both are walked
# through, and the chain's source is the farthest net of the same polarity.
proc is_buffer {inst} {
  return [regexp {__(buf|bufbuf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {__(inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
}

source [file join [file dirname [info script]] fifo_zones.tcl]

# Buffers every chain_step um along the path from the new buffer to the
# gate, first along the field and, for a gate in a FIFO strip or the middle
# channel, into that area through its mouth. Left to repair, the gate net of
# rout_valid ran along the north strip and down the channel between the FIFO
# bank columns, 4.5 ns from the synchronizer at the west edge to the gate at
# the east edge (run p10a).
proc lay_chain {block from_net to_pin start end index} {
  set dbu   [$block getDbUnitsPerMicron]
  set zones [fifo_zones $block]
  set step  [expr {$::env(PORT_CHAIN_STEP) * $dbu}]
  lassign $start sx sy
  lassign $end ex ey
  set zone [zone_at $zones $ex $ey]
  if {$zone ne "field" && $sx < [lindex $zones 0]} {
    lassign [zone_mouth $zones $zone $dbu] mx my
    set corners [list $start [list $mx $sy] [list $mx $my] [list $ex $my] $end]
  } else {
    set corners [list $start [list $ex $sy] $end]
  }

  # Points every step along the corners
  set points {}
  set travelled 0
  for {set corner 1} {$corner < [llength $corners]} {incr corner} {
    lassign [lindex $corners [expr {$corner - 1}]] x0 y0
    lassign [lindex $corners $corner] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set at [expr {$step - $travelled}]} {$at < $length} {set at [expr {$at + $step}]} {
      lappend points [list [expr {$x0 + ($x1 - $x0) * $at / $length}] [expr {$y0 + ($y1 - $y0) * $at / $length}]]
    }
    set travelled [expr {($travelled + $length) % $step}]
  }

  set net $from_net
  set stage 0
  foreach point $points {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_12] "port_chain_${index}_$stage"]
    set next   [odb::dbNet_create $block "port_chain_net_${index}_$stage"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    set net $next
    incr stage
  }
  $to_pin disconnect
  $to_pin connect $net
  return $stage
}

set chain_limit 2
set cone_depth  3
set rewired {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }

  # Gates of the cone, walking through buffers and inverters without
  # counting them
  set gates {}
  set nets  [list $net]
  for {set level 0} {$level < $cone_depth && [llength $nets] > 0} {incr level} {
    set next {}
    foreach cone_net $nets {
      set driver [$cone_net getFirstOutput]
      while {$driver ne "NULL" && ([is_buffer [$driver getInst]] || [is_inverter [$driver getInst]])} {
        set driver [[[$driver getInst] findITerm A] getNet]
        set driver [expr {$driver eq "NULL" ? "NULL" : [$driver getFirstOutput]}]
      }
      if {$driver eq "NULL" || [is_register [$driver getInst]]} {
        continue
      }
      set gate [$driver getInst]
      if {[lsearch -exact $gates $gate] < 0} {
        lappend gates $gate
        foreach input [$gate getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }

  foreach gate $gates {
    foreach input [$gate getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL" || [[$input getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set net_in_chain [$input getNet]
      set source $net_in_chain
      set stages 0
      set depth  0
      set inverted 0
      while {[set source_driver [$net_in_chain getFirstOutput]] ne "NULL"} {
        set stage [$source_driver getInst]
        if {[is_inverter $stage]} {
          set inverted [expr {!$inverted}]
        } elseif {![is_buffer $stage]} {
          break
        }
        set net_in_chain [[$stage findITerm A] getNet]
        if {$net_in_chain eq "NULL"} {
          break
        }
        incr stages
        if {!$inverted} {
          set source $net_in_chain
          set depth  $stages
        }
      }
      if {$depth < $chain_limit} {
        continue
      }
      set index [llength $rewired]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] "port_gate_buffer_$index"]
      set wire   [odb::dbNet_create $block "port_gate_net_$index"]
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $wire
      set origin [$source getFirstOutput]
      set anchor [expr {$origin eq "NULL" ? $gate : [$origin getInst]}]
      lassign [$anchor getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set stages [lay_chain $block $wire $input [list $x $y] [$gate getLocation] $index]
      lappend rewired "[$bterm getName] [$gate getName]/[[$input getMTerm] getName] $depth $stages"
      $buffer setDoNotTouch 1
    }
    $gate setDoNotTouch 1
  }
}
global_connect
detailed_placement
puts "output gates taken off buffer chains: [llength $rewired] $rewired"
