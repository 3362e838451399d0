# ==============================================================================
# port_buffers.tcl
# Port buffers after global routing
# ==============================================================================

# Timing repair may rebuild the logic at a port and drop its buffer
# (rout_ready in run s3a, rout_valid in run p6c), so each port that meets
# logic directly gets one again before detailed routing.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set added  {}

global_route -start_incremental

# Buffers, inverters, delay cells and the antenna diodes of the repair before
proc is_port_cell {master} {
  return [regexp {__(buf|bufbuf|clkbuf|inv|clkinv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|diode)_[0-9]+$} [$master getName]]
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set direction [$bterm getIoType]
  if {$direction ni {INPUT OUTPUT} || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  # Only inputs that reach logic directly, not buffers, flops or macros, and
  # outputs driven by logic or a flop
  set logic  0
  set driver ""
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {$direction eq "OUTPUT"} {
      if {[$pin isOutputSignal] && ![$master isBlock] && ![is_port_cell $master]} {
        set logic 1
        set driver [$pin getInst]
      }
      continue
    }
    if {[$master isBlock] || [is_port_cell $master]} {
      continue
    }
    if {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"} {
      continue
    }
    set logic 1
  }
  if {!$logic} {
    continue
  }
  set pin_box [$bterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  # The gates that port_gates.tcl holds are freed for the insertion alone
  set held [expr {$driver ne "" && [$driver isDoNotTouch]}]
  if {$held} {
    $driver setDoNotTouch 0
  }
  insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 \
    -buffer_name port_buffer -net_name port_net -location [list $x $y]
  if {$held} {
    $driver setDoNotTouch 1
  }
  lappend added [$bterm getName]
}

puts "port buffers added: [llength $added] $added"

global_connect
detailed_placement
global_route -end_incremental
