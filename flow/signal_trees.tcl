# ==============================================================================
# signal_trees.tcl
# Buffer trees for the scan enable and core reset
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Sinks of a net with their polarity, found through the buffers and
# inverters that synthesis put on it, which are taken out so that one tree
# drives every sink of each polarity
proc collect_sinks {net parity} {
  set sinks {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst   [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|clkbuf|bufbuf)_[0-9]+$} $master]} {
      set next [[$inst findITerm X] getNet]
      set flip 0
    } elseif {[regexp {__(inv|clkinv)_[0-9]+$} $master]} {
      set next [[$inst findITerm Y] getNet]
      set flip 1
    } else {
      lappend sinks [list $pin $parity]
      continue
    }
    lappend ::tree_buffers [list $inst $next]
    if {$next ne "NULL"} {
      set sinks [concat $sinks [collect_sinks $next [expr {$parity ^ $flip}]]]
    }
  }
  return $sinks
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most size pins and at most span across their longer side,
# split in halves across that side
proc split_groups {pins size span} {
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
  if {[llength $pins] <= $size && max($width, $height) <= $span} {
    return [list $pins]
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted {}
  foreach item [lsort -integer -index $axis $located] {
    lappend sorted [lindex $item 0]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_groups [lrange $sorted $half end] $size $span]]
}

# Each level drives groups of at most the fanout, from a buffer at their
# centre. The span doubles with each level, so that every net stays short
# enough for one buffer to drive within the slew limit and the tree still
# closes on the root. Placement would turn the tree into long chains when it
# rebuilds buffers for timing, so the buffers are kept as built, but their
# nets stay open to electrical repair.
# With top_loads set, the levels go on until the root net carries at most
# that many buffers
proc signal_tree {block root prefix {top_loads 0}} {

  set ::tree_buffers {}
  set loads    {}
  set inverted {}
  foreach item [collect_sinks $root 0] {
    lassign $item pin parity
    $pin disconnect
    if {$parity} {
      lappend inverted $pin
    } else {
      lappend loads $pin
    }
  }
  foreach item $::tree_buffers {
    lassign $item inst net
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  set removed [llength $::tree_buffers]
  set sinks   [expr {[llength $loads] + [llength $inverted]}]

  # Sinks of the inverted signal get a tree of their own behind one inverter
  # beside the root's driver
  if {[llength $inverted] > 0} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_8] "${prefix}_inverter"]
    set inverted_net [odb::dbNet_create $block "${prefix}_inverted"]
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $inverted_net
    set driver [$root getFirstOutput]
    set anchor [expr {$driver eq "NULL" ? [lindex $inverted 0] : $driver}]
    $inverter setLocation {*}[pin_location $anchor]
    $inverter setPlacementStatus PLACED
    foreach pin $inverted {
      $pin connect $inverted_net
    }
    signal_tree_levels $block $inverted_net "${prefix}_inverted" $top_loads
  }
  foreach pin $loads {
    $pin connect $root
  }
  signal_tree_levels $block $root $prefix $top_loads
  puts "$prefix: $sinks sinks, [llength $inverted] of them inverted, $removed buffers and\
    inverters taken out"
}

# Sinks in the FIFO strips and middle channel get a subtree of their own for
# each area, whose top buffer joins the rest of the tree, so that no net of
# the tree crosses the channel between the FIFO bank columns. Grouped with
# the rest, a level-2 net of the core reset tree ran from the middle channel
# through that channel to the south strip and back, 5.0 mm of wire for
# 2.5 mm of distance (run p9a).
source [file join [file dirname [info script]] fifo_zones.tcl]

proc zone_of {pin} {
  return [zone_at $::fifo_zone_box {*}[pin_location $pin]]
}

# Each level drives groups of at most the fanout from a buffer at their
# centre, with the span doubled at each level, until top_loads are left
proc tree_levels {block loads prefix top_loads} {
  set dbu    [$block getDbUnitsPerMicron]
  set fanout $::env(SIGNAL_TREE_FANOUT)
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
  set level  0
  set span   [expr {$::tree_span * $dbu}]
  while {[llength $loads] > $top_loads} {
    set inputs {}
    set index 0
    foreach group [split_groups $loads $fanout $span] {
      # A lone pin goes up to the next level as it is
      if {[llength $group] == 1} {
        lappend inputs [lindex $group 0]
        continue
      }
      set name "${prefix}_${level}_${index}"
      set buffer [odb::dbInst_create $block $master $name]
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
      lappend ::tree_names $name
      lappend inputs [$buffer findITerm A]
      incr index
    }
    puts "  $prefix level $level: [llength $inputs] buffers, span [expr {$span / $dbu}] um"
    set loads $inputs
    set span [expr {2 * $span}]
    incr level
  }
  return $loads
}

proc signal_tree_levels {block root prefix {top_loads 0}} {
  if {$top_loads == 0} {
    set top_loads $::env(SIGNAL_TREE_FANOUT)
  }
  set ::fifo_zone_box [fifo_zones $block]
  set ::tree_names {}
  set zones [dict create field {} north {} middle {} south {}]
  foreach pin [$root getITerms] {
    if {[$pin isInputSignal]} {
      $pin disconnect
      dict lappend zones [zone_of $pin] $pin
    }
  }

  set loads [dict get $zones field]
  foreach zone {north middle south} {
    set zone_loads [dict get $zones $zone]
    if {[llength $zone_loads] > 0} {
      puts "  $prefix $zone: [llength $zone_loads] sinks"
      set top [tree_levels $block $zone_loads "${prefix}_${zone}" 1]
      lappend loads {*}$top

      # The zone's top buffer stands at its mouth, so that the net from the
      # field never has to pass a bank
      set top_inst [[lindex $top 0] getInst]
      if {[string match "${prefix}_${zone}_*" [$top_inst getName]]} {
        $top_inst setLocation {*}[zone_mouth $::fifo_zone_box $zone [$block getDbUnitsPerMicron]]
      }
    }
  }
  set loads [tree_levels $block $loads $prefix $top_loads]

  foreach pin $loads {
    if {[$pin getNet] eq "NULL"} {
      $pin connect $root
    }
  }
  foreach name $::tree_names {
    set_dont_touch $name
  }
  puts "  $prefix: [llength $::tree_names] buffers, [llength $loads] loads on the root net"
}

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# Shift runs at 25 MHz, so the lowest nets may span twice as far and the
# tree needs half the buffers
set ::tree_span $::env(SCAN_ENABLE_TREE_SPAN)
signal_tree $block [[$block findBTerm scan_en] getNet] scan_enable_tree

# ------------------------------------------------------------------------------
# Core reset
# ------------------------------------------------------------------------------

# The synchronized core reset clears about 1,700 registers and is timed for
# recovery, and it gates rin_ready and rout_valid. Left to repair, it became
# chains of up to 27 buffers across the die, which missed recovery at the
# FIFO and the output budgets at both ports (runs s3a, p4c and p4e). Its root
# is the output of the synchronizer's test bypass, the net of the core reset
# block that reaches the most reset pins.
set reset_root  ""
set reset_count 0
foreach inst [$block getInsts] {
  if {![string match u_core_reset/* [$inst getName]] || [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      set ::tree_buffers {}
      set count [llength [collect_sinks [$pin getNet] 0]]
      if {$count > $reset_count} {
        set reset_root  [$pin getNet]
        set reset_count $count
      }
    }
  }
}
if {$reset_root eq "" || $reset_count < 1000} {
  utl::error FLW 940 "No core reset net with more than 1,000 sinks found in u_core_reset."
}

# The tree goes up to one buffer, so that the root net from the west edge is
# a single long connection that repair buffers along one path. Ending on
# eight buffers across the die left repair a net of 2.1 by 0.6 mm, which it
# turned into a chain of 15 buffers with a 1.1 pF detour round the FIFO
# banks, 8.5 ns from the synchronizer to the tree (run p8d).
set ::tree_span $::env(SIGNAL_TREE_SPAN)
signal_tree $block $reset_root core_reset_tree $::env(CORE_RESET_TOP_LOADS)
