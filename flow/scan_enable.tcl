# ==============================================================================
# scan_enable.tcl
# Buffer tree for the scan enable
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set fanout 32
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]

# Sinks of the enable, found through the buffers that synthesis put on it,
# which are taken out so that one tree drives every sink
proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc collect_sinks {net} {
  set sinks {}
  foreach pin [input_pins $net] {
    set inst [$pin getInst]
    if {[regexp {__(buf|clkbuf|bufbuf)_} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm X] getNet]
      lappend ::scan_enable_buffers [list $inst $next]
      if {$next ne "NULL"} {
        set sinks [concat $sinks [collect_sinks $next]]
      }
    } else {
      lappend sinks $pin
    }
  }
  return $sinks
}

set root [[$block findBTerm scan_en] getNet]
set ::scan_enable_buffers {}
set loads [collect_sinks $root]
foreach pin $loads {
  $pin disconnect
}
foreach item $::scan_enable_buffers {
  lassign $item inst net
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most size pins, split in halves across the longer side
proc split_groups {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  set located {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    lappend located [list $pin $x $y]
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted {}
  foreach item [lsort -integer -index $axis $located] {
    lappend sorted [lindex $item 0]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

# Each level drives groups of at most the fanout, from a buffer at their centre
set level 0
set inserted 0
while {[llength $loads] > $fanout} {
  set inputs {}
  set index 0
  foreach group [split_groups $loads $fanout] {
    set name "scan_enable_tree_${level}_${index}"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign [pin_location $pin] x y
      incr sum_x $x
      incr sum_y $y
      $pin disconnect
      $pin connect $net
    }
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr index
    incr inserted
  }
  set loads $inputs
  incr level
}
foreach pin $loads {
  if {[$pin getNet] eq "NULL"} {
    $pin connect $root
  }
}

# Placement removes and rebuilds buffers for timing, which would turn the
# tree into long chains, so the tree is kept as built. Its buffers drive at
# most the fanout each, and the enable is constant in both signed-off modes.
foreach inst [$block getInsts] {
  if {[string match scan_enable_tree_* [$inst getName]]} {
    set_dont_touch [$inst getName]
    set_dont_touch [[[$inst findITerm X] getNet] getName]
  }
}

puts "Scan enable tree: [llength $::scan_enable_buffers] buffers taken out, $inserted buffers\
  in $level levels, [llength $loads] loads on the root net"
