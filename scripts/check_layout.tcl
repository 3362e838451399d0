# ==============================================================================
# check_layout.tcl
# Placed layout against the floorplan and scan targets
# ==============================================================================

# Limits of the floorplan (plan, section 9) and of scan (plan, section 12)
set utilization_target   56.0
set utilization_range     1.0
set narrow_channel       20.0
set wide_channel         30.0
set pixel_pitch           0.46
set sram_top_pitch        6.9
set sram_top_offset       0.8
set sram_top_range        0.2
set chain_count          16
set scan_enable_fanout   64
set signal_layers        {met1 met2 met3 met4}
set supply_layers        {met1 met4 met5}
set region_limits {
  band   76.0 "field and west strips"
  fifo   18.0 "FIFO strips and middle channel"
  rows   13.0 "pixel gaps and row channels"
}

set failures 0

# The figure of a key in the open-item list (LAYOUT_PENDING), empty when it is
# not listed. A listed row without a figure in percent fails the check.
proc listed_figure {key} {
  if {![info exists ::env(LAYOUT_PENDING)] || $::env(LAYOUT_PENDING) eq ""} {
    return ""
  }
  set file [open $::env(LAYOUT_PENDING)]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)} $line -> name figure unit] || $name ne $key} {
      continue
    }
    if {![string is double -strict $figure] || $unit ne "%"} {
      fail "open item $key" "no figure in percent read from $::env(LAYOUT_PENDING)"
      return ""
    }
    return $figure
  }
  return ""
}

proc pass {item} {
  puts "PASS $item"
}
proc fail {item detail} {
  global failures
  puts "FAIL $item: $detail"
  incr failures
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

proc read_layout {} {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_of {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {$width * $height}]
}

proc dict_value {table key field} {
  if {[dict exists $table $key $field]} {
    return [dict get $table $key $field]
  }
  return 0.0
}

# Unit of a cell: its top instance, or the level of a merge node
proc unit_of {name} {
  if {[regexp {^u_merge_tree/g_level\\?\[([0-9]+)\\?\]} $name -> level]} {
    return "u_merge_tree level $level"
  }
  if {[regexp {^(g_leaf)} $name]} {
    return "g_leaf"
  }
  if {[regexp {^([^/]+)/} $name -> top]} {
    return $top
  }
  return "top level"
}

proc is_filler {master} {
  return [regexp {tapvpwrvgnd|__fill_|__decap_|__fakediode_} [$master getName]]
}

# ------------------------------------------------------------------------------
# Floorplan objects
# ------------------------------------------------------------------------------

proc floorplan {} {
  set block [ord::get_db_block]
  set core  [box_of [$block getCoreArea]]
  lassign $core core_x0 core_y0 core_x1 core_y1

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list $inst [box_of [$inst getBBox]]]
    }
  }

  # The macro rows are flush with the core edge, leaving less than a row
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set north {}
  set south {}
  set band  {}
  set fifo  {}
  foreach macro $macros {
    lassign $macro inst box
    if {$core_y1 - [lindex $box 3] < $row_height} {
      lappend north $macro
    } elseif {[lindex $box 1] - $core_y0 < $row_height} {
      lappend south $macro
    } elseif {[string match "u_output_buffer*" [$inst getName]]} {
      lappend fifo $macro
    } else {
      lappend band $macro
    }
  }
  return [dict create core $core macros $macros north $north south $south band $band fifo $fifo]
}

# ------------------------------------------------------------------------------
# Density and utilization
# ------------------------------------------------------------------------------

proc check_density {plan} {
  global utilization_target utilization_range region_limits
  set block [ord::get_db_block]
  lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1

  set north_y0 $core_y1
  foreach macro [dict get $plan north] {
    set north_y0 [expr {min($north_y0, [lindex $macro 1 1])}]
  }
  set south_y1 $core_y0
  foreach macro [dict get $plan south] {
    set south_y1 [expr {max($south_y1, [lindex $macro 1 3])}]
  }
  set fifo_x0 $core_x1
  foreach macro [dict get $plan fifo] {
    set fifo_x0 [expr {min($fifo_x0, [lindex $macro 1 0])}]
  }

  set boxes [dict create \
    band [list [list $core_x0 $south_y1 $fifo_x0 $north_y0]] \
    fifo [list [list $fifo_x0 $south_y1 $core_x1 $north_y0]] \
    rows [list [list $core_x0 $north_y0 $core_x1 $core_y1] [list $core_x0 $core_y0 $core_x1 $south_y1]]]

  # Free area of each region
  set macro_area 0.0
  foreach macro [dict get $plan macros] {
    set macro_area [expr {$macro_area + [overlap [lindex $macro 1] [dict get $plan core]]}]
  }
  foreach {region limit title} $region_limits {
    set free 0.0
    foreach box [dict get $boxes $region] {
      set free [expr {$free + [overlap $box $box]}]
      foreach macro [dict get $plan macros] {
        set free [expr {$free - [overlap $box [lindex $macro 1]]}]
      }
    }
    dict set free_area $region $free
    dict set cell_area $region 0.0
  }

  # Placed cell area by the region of each cell's centre, and by unit
  set total 0.0
  set unplaced 0
  set units [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master]} {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set total [expr {$total + $area}]
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set unit [unit_of [$inst getName]]
    foreach {region limit title} $region_limits {
      foreach box [dict get $boxes $region] {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
          dict set cell_area $region [expr {[dict get $cell_area $region] + $area}]
          dict set units $unit $region [expr {[dict_value $units $unit $region] + $area}]
        }
      }
    }
  }
  if {$unplaced > 0} {
    fail "placement" "$unplaced cells are not placed"
  }

  set core_area [overlap [dict get $plan core] [dict get $plan core]]
  set utilization [expr {100.0 * $total / ($core_area - $macro_area)}]
  puts [format "  placed cell area %.0f um2, core %.0f um2, macros %.0f um2" \
    $total $core_area $macro_area]
  set item [format "utilization %.1f %% (target %.0f %%)" $utilization $utilization_target]
  set listed [listed_figure layout-utilization]
  if {abs($utilization - $utilization_target) <= $utilization_range} {
    pass $item
  } elseif {$listed ne "" && abs(round($utilization * 10) / 10.0 - $utilization_target)
            <= abs($listed - $utilization_target) + 1e-6} {
    puts "OPEN $item: listed in $::env(LAYOUT_PENDING) at $listed %"
  } else {
    fail $item "more than $utilization_range points from the target"
  }

  puts [format "  %-28s %10s %10s %10s" "cell area by unit, um2" band fifo rows]
  foreach unit [lsort [dict keys $units]] {
    puts [format "  %-28s %10.0f %10.0f %10.0f" $unit [dict_value $units $unit band] \
      [dict_value $units $unit fifo] [dict_value $units $unit rows]]
  }

  foreach {region limit title} $region_limits {
    set free  [dict get $free_area $region]
    set cells [dict get $cell_area $region]
    set density [expr {$free > 0 ? 100.0 * $cells / $free : 0.0}]
    set item [format "density %.1f %% in the %s (%.3f mm2, limit %.0f %%)" \
      $density $title [expr {$free / 1e6}] $limit]
    set listed [listed_figure layout-density-$region]
    if {$density <= $limit} {
      pass $item
    } elseif {$listed ne "" && round($density * 10) / 10.0 <= $listed + 1e-6} {
      puts "OPEN $item: listed in $::env(LAYOUT_PENDING) at $listed %"
    } else {
      fail $item "above the plan's figure"
    }
  }
}

# ------------------------------------------------------------------------------
# Macros and keep-outs
# ------------------------------------------------------------------------------

proc check_macros {plan} {
  global narrow_channel wide_channel sram_top_pitch sram_top_offset sram_top_range
  set block [ord::get_db_block]
  lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1

  # Port 0 faces the band, and the FIFO read ports face the middle channel
  set fifo_middle 0.0
  foreach macro [dict get $plan fifo] {
    set fifo_middle [expr {$fifo_middle + ([lindex $macro 1 1] + [lindex $macro 1 3]) / 2.0}]
  }
  set fifo_middle [expr {$fifo_middle / max(1, [llength [dict get $plan fifo]])}]
  set band_middle [expr {($core_y0 + $core_y1) / 2.0}]
  # Port 0 is on the south edge in R0 and MY, and on the north edge in MX and R180
  set south_facing {R0 MY}
  set north_facing {MX R180}
  set expected {}
  foreach macro [dict get $plan north] {
    lappend expected [list [lindex $macro 0] $south_facing "north row"]
  }
  foreach macro [dict get $plan south] {
    lappend expected [list [lindex $macro 0] $north_facing "south row"]
  }
  foreach macro [dict get $plan fifo] {
    set centre [expr {([lindex $macro 1 1] + [lindex $macro 1 3]) / 2.0}]
    lappend expected [list [lindex $macro 0] \
      [expr {$centre > $fifo_middle ? $north_facing : $south_facing}] "FIFO"]
  }
  # B8 and the element store turn port 0 away from each other, towards the
  # macro row nearer to each
  foreach macro [dict get $plan band] {
    set centre [expr {([lindex $macro 1 1] + [lindex $macro 1 3]) / 2.0}]
    lappend expected [list [lindex $macro 0] \
      [expr {$centre > $band_middle ? $north_facing : $south_facing}] "band"]
  }
  set wrong {}
  foreach item $expected {
    lassign $item inst orients place
    if {[lsearch -exact $orients [$inst getOrient]] < 0} {
      lappend wrong "[$inst getName] ($place) is [$inst getOrient], not [join $orients { or }]"
    }
  }

  # A macro on the west core edge turns its port-0 short edge east, away
  # from the edge (MY or R180)
  foreach macro [dict get $plan macros] {
    lassign $macro inst box
    if {[lindex $box 0] - $core_x0 < 0.01 && [$inst getOrient] ni {MY R180}} {
      lappend wrong "[$inst getName] on the west edge is [$inst getOrient], not MY or R180"
    }
  }
  set item "orientation of [llength $expected] macros"
  if {[llength [dict get $plan north]] != 4 || [llength [dict get $plan south]] != 4} {
    fail $item "the core edges hold [llength [dict get $plan north]] and\
      [llength [dict get $plan south]] banks, not 4 and 4"
  } elseif {[llength $wrong] > 0} {
    fail $item [join $wrong "; "]
  } else {
    pass $item
  }

  # Top edges on the SRAM grid
  set wrong {}
  foreach macro [dict get $plan macros] {
    set top [lindex $macro 1 3]
    set residue [expr {$top - $sram_top_pitch * floor($top / $sram_top_pitch)}]
    if {abs($residue - $sram_top_offset) > $sram_top_range} {
      lappend wrong [format "%s top %.3f um is %.2f um above the grid" \
        [[lindex $macro 0] getName] $top $residue]
    }
  }
  set item "SRAM top edges $sram_top_offset um above a multiple of $sram_top_pitch um"
  if {[llength $wrong] > 0} {
    fail $item [join $wrong "; "]
  } else {
    pass $item
  }

  # Channels between macros and from macros to the core edge
  set channels {}
  set macros [dict get $plan macros]
  foreach a $macros {
    lassign [lindex $a 1] ax0 ay0 ax1 ay1
    foreach b $macros {
      lassign [lindex $b 1] bx0 by0 bx1 by1
      if {min($ay1, $by1) > max($ay0, $by0) && $bx0 >= $ax1} {
        set between 1
        foreach c $macros {
          lassign [lindex $c 1] cx0 cy0 cx1 cy1
          if {$cx0 >= $ax1 && $cx1 <= $bx0 && min($cy1, $ay1, $by1) > max($cy0, $ay0, $by0)} {
            set between 0
          }
        }
        if {$between} {
          lappend channels [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}] \
            [expr {$bx0 - $ax1}]]
        }
      }
      if {min($ax1, $bx1) > max($ax0, $bx0) && $by0 >= $ay1} {
        set between 1
        foreach c $macros {
          lassign [lindex $c 1] cx0 cy0 cx1 cy1
          if {$cy0 >= $ay1 && $cy1 <= $by0 && min($cx1, $ax1, $bx1) > max($cx0, $ax0, $bx0)} {
            set between 0
          }
        }
        if {$between} {
          lappend channels [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0 \
            [expr {$by0 - $ay1}]]
        }
      }
    }
    foreach edge [list [list $core_x0 $ay0 $ax0 $ay1 [expr {$ax0 - $core_x0}]] \
                    [list $ax1 $ay0 $core_x1 $ay1 [expr {$core_x1 - $ax1}]] \
                    [list $ax0 $core_y0 $ax1 $ay0 [expr {$ay0 - $core_y0}]] \
                    [list $ax0 $ay1 $ax1 $core_y1 [expr {$core_y1 - $ay1}]]] {
      lassign $edge x0 y0 x1 y1 distance
      if {$x1 - $x0 > 0 && $y1 - $y0 > 0 && $distance < $wide_channel} {
        set clear 1
        foreach c $macros {
          if {[overlap [lindex $c 1] [lrange $edge 0 3]] > 0} {
            set clear 0
          }
        }
        if {$clear} {
          lappend channels $edge
        }
      }
    }
  }

  set cells {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      lappend cells [box_of [$inst getBBox]]
    }
  }
  set wrong {}
  set narrow 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1 width
    if {$width > $narrow_channel + 0.01 && $width < $wide_channel - 0.01} {
      lappend wrong [format "channel at (%.1f, %.1f) is %.2f um wide" $x0 $y0 $width]
    } elseif {$width <= $narrow_channel + 0.01} {
      incr narrow
      foreach cell $cells {
        if {[overlap $cell [lrange $channel 0 3]] > 0} {
          lappend wrong [format "a cell at (%.1f, %.1f) sits in the channel at (%.1f, %.1f)" \
            [lindex $cell 0] [lindex $cell 1] $x0 $y0]
          break
        }
      }
    }
  }
  set item "keep-outs: $narrow narrow channels of at most $narrow_channel um, empty, and none\
    between $narrow_channel and $wide_channel um"
  if {[llength $wrong] > 0} {
    fail $item [join $wrong "; "]
  } else {
    pass $item
  }

  set wrong {}
  foreach macro $macros {
    foreach cell $cells {
      if {[overlap $cell [lindex $macro 1]] > 0} {
        lappend wrong "[[lindex $macro 0] getName]"
        break
      }
    }
  }
  set item "no cell over a macro"
  if {[llength $wrong] > 0} {
    fail $item "cells overlap [join $wrong {, }]"
  } else {
    pass $item
  }
}

# ------------------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------------------

proc pin_side {bterm} {
  set block [ord::get_db_block]
  lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lassign [box_of $box] x0 y0 x1 y1
      set layer [[$box getTechLayer] getName]
      if {$y1 >= $die_y1 - 0.01} {
        return [list north [expr {($x0 + $x1) / 2.0}] $layer]
      }
      if {$y0 <= $die_y0 + 0.01} {
        return [list south [expr {($x0 + $x1) / 2.0}] $layer]
      }
      if {$x0 <= $die_x0 + 0.01} {
        return [list west [expr {($y0 + $y1) / 2.0}] $layer]
      }
      if {$x1 >= $die_x1 - 0.01} {
        return [list east [expr {($y0 + $y1) / 2.0}] $layer]
      }
      return [list inside 0 $layer]
    }
  }
  return [list none 0 ""]
}

proc check_pins {plan} {
  global pixel_pitch signal_layers
  set block [ord::get_db_block]

  # Pixel bus straight through the gap, bit 0 at the west end
  set north [lsort -real -index 0 [lmap macro [dict get $plan north] {lindex $macro 1}]]
  set gap_x0 0
  set gap_x1 0
  for {set i 1} {$i < [llength $north]} {incr i} {
    set left  [lindex $north [expr {$i - 1}] 2]
    set right [lindex $north $i 0]
    if {$right - $left > $gap_x1 - $gap_x0} {
      set gap_x0 $left
      set gap_x1 $right
    }
  }
  set south [lsort -real -index 0 [lmap macro [dict get $plan south] {lindex $macro 1}]]
  set south_gap 0
  for {set i 1} {$i < [llength $south]} {incr i} {
    if {abs([lindex $south [expr {$i - 1}] 2] - $gap_x0) < 0.01 && abs([lindex $south $i 0] - $gap_x1) < 0.01} {
      set south_gap 1
    }
  }
  if {!$south_gap} {
    fail "pixel gap" [format "the south row has no gap at x %.2f to %.2f um" $gap_x0 $gap_x1]
  } else {
    pass [format "pixel gap %.2f um wide at the same x in both rows" [expr {$gap_x1 - $gap_x0}]]
  }

  set wrong {}
  set previous ""
  for {set bit 0} {$bit < 160} {incr bit} {
    set in  [$block findBTerm "pix_in\[$bit\]"]
    set out [$block findBTerm "pix_out\[$bit\]"]
    if {$in eq "NULL" || $out eq "NULL"} {
      lappend wrong "bit $bit has no port"
      continue
    }
    lassign [pin_side $in] in_side in_x
    lassign [pin_side $out] out_side out_x
    if {$in_side ne "north"} {
      fail "pin side pix_in\[$bit\]" "on the $in_side edge, not north"
    }
    if {$out_side ne "south"} {
      fail "pin side pix_out\[$bit\]" "on the $out_side edge, not south"
    }
    if {abs($in_x - $out_x) > 0.01} {
      lappend wrong [format "bit %d enters at x %.2f and leaves at x %.2f" $bit $in_x $out_x]
    }
    if {$in_x < $gap_x0 || $in_x > $gap_x1} {
      lappend wrong [format "bit %d at x %.2f is outside the gap" $bit $in_x]
    }
    if {$previous ne "" && $in_x < $previous + $pixel_pitch - 0.01} {
      lappend wrong [format "bit %d at x %.2f is not east of bit %d" $bit $in_x [expr {$bit - 1}]]
    }
    set previous $in_x
  }
  set item "pixel bus order and x alignment"
  if {[llength $wrong] > 0} {
    fail $item [join [lrange $wrong 0 4] "; "]
  } else {
    pass $item
  }

  # Every other port by its interface
  set sides {
    rin_*       west
    ahb_*       west
    clk         west
    rst_n       west
    fclk        west
    frst_n      west
    test_mode   west
    scan_en     west
    scan_in*    west
    scan_out*   west
    rout_*      east
  }
  set wrong {}
  set bad_layer {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    lassign [pin_side $bterm] side position layer
    if {[lsearch -exact $signal_layers $layer] < 0} {
      lappend bad_layer "$name on $layer"
    }
    foreach {pattern wanted} $sides {
      if {[string match $pattern $name]} {
        incr count
        if {$side ne $wanted} {
          fail "pin side $name" "on the $side edge, not $wanted"
        }
      }
    }
  }
  pass "pin sides of $count ports besides the pixel bus checked"
  set item "pin layers within [join $signal_layers {, }]"
  if {[llength $bad_layer] > 0} {
    fail $item [join [lrange $bad_layer 0 4] "; "]
  } else {
    pass $item
  }

  # Run output pins face the FIFO middle channel
  set fifo [lsort -real -index 1 [lmap macro [dict get $plan fifo] {lindex $macro 1}]]
  if {[llength $fifo] == 4} {
    set channel_y0 [lindex $fifo 1 3]
    set channel_y1 [lindex $fifo 2 1]
    set outside {}
    foreach bterm [$block getBTerms] {
      if {[string match rout_* [$bterm getName]]} {
        lassign [pin_side $bterm] side y
        if {$y < $channel_y0 || $y > $channel_y1} {
          lappend outside [$bterm getName]
        }
      }
    }
    set item [format "run output pins within the FIFO channel, y %.2f to %.2f um" $channel_y0 $channel_y1]
    if {[llength $outside] > 0} {
      fail $item "[llength $outside] outside, such as [lindex $outside 0]"
    } else {
      pass $item
    }
  } else {
    fail "FIFO block" "found [llength $fifo] FIFO banks, not 4"
  }
}

proc check_layers {} {
  global signal_layers supply_layers
  set block [ord::get_db_block]
  set top [lindex $signal_layers end]
  set wrong {}
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set allowed [expr {$supply ? $supply_layers : $signal_layers}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
          continue
        }
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [lsearch -exact $allowed [$layer getName]] < 0} {
          lappend wrong "[$net getName] on [$layer getName]"
          break
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && !$supply} {
      foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [lsearch -exact $allowed [$layer getName]] < 0} {
          lappend wrong "[$net getName] on [$layer getName]"
          break
        }
      }
    }
  }
  set item "routing layers: signals on [join $signal_layers {, }], supplies on [join $supply_layers {, }]"
  if {[llength $wrong] > 0} {
    fail $item [join [lrange $wrong 0 4] "; "]
  } else {
    pass $item
  }

  # The flow's own setting of the top signal layer
  set config [open flow/config.mk]
  set text [read $config]
  close $config
  set item "flow setting MAX_ROUTING_LAYER = $top"
  if {[regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $text -> layer] && $layer eq $top} {
    pass $item
  } else {
    fail $item "flow/config.mk does not set it"
  }
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc single_output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# Scan flops and the chain's output port reached from a net through buffers
# and inverters, with the number of inverters on the way
proc chain_step {net end_name} {
  set flops {}
  set reached_end 0
  set inversions 0
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $end_name} {
        set reached_end 1
        set inversions $depth
      }
    }
    foreach load [loads_of $net] {
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "SCD"} {
        lappend flops $inst
        set inversions $depth
      } elseif {[regexp {__(buf|bufbuf|clkbuf|bufinv|inv|clkinv|clkinvlp|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_} [[$inst getMaster] getName] -> kind]} {
        set output [lindex [single_output $inst] 0]
        if {[$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {[string match *inv $kind] ? $depth + 1 : $depth}]]
        }
      }
    }
  }
  return [list $flops $reached_end $inversions]
}

proc check_scan {} {
  global chain_count scan_enable_fanout
  set block [ord::get_db_block]

  set scan_flops 0
  set plain_flops {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL"} {
      incr scan_flops
    } elseif {[regexp {__e?df} $name]} {
      lappend plain_flops [$inst getName]
    }
  }
  set item "every flop is a scan flop ($scan_flops)"
  if {[llength $plain_flops] > 0} {
    fail $item "[llength $plain_flops] plain flops, such as [lindex $plain_flops 0]"
  } else {
    pass $item
  }

  # Trace each chain from its input port through buffers and scan flops
  set seen [dict create]
  set lengths {}
  set broken {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set end  [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $end eq "NULL" || [$port getNet] eq "NULL"} {
      lappend broken "chain $chain has no ports"
      continue
    }
    set net [$port getNet]
    set length 0
    set inversions 0
    set done 0
    while {!$done && $length < 1000000} {
      lassign [chain_step $net [$end getName]] next reached_end step_inversions
      incr inversions $step_inversions
      if {$reached_end} {
        set done 1
      } elseif {[llength $next] != 1} {
        break
      } else {
        set inst [lindex $next 0]
        incr length
        dict incr seen [$inst getName]
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
          break
        }
      }
    }
    if {!$done} {
      lappend broken "chain $chain stops after $length flops"
    } elseif {$inversions % 2} {
      puts "  chain $chain inverts its data"
    }
    lappend lengths $length
  }
  set twice 0
  dict for {name count} [dict get $seen] {
    if {$count > 1} {
      incr twice
    }
  }
  set item "$chain_count scan chains, [dict size $seen] flops, lengths [lsort -integer $lengths]"
  if {[llength $broken] > 0} {
    fail $item [join $broken "; "]
  } elseif {[dict size $seen] != $scan_flops || $twice > 0} {
    fail $item "the chains hold [dict size $seen] of $scan_flops scan flops, $twice twice"
  } else {
    pass $item
  }

  # Scan enable buffer tree: the largest fanout of its nets
  set nets [list [[$block findBTerm scan_en] getNet]]
  set largest 0
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads [loads_of $net]
    set largest [expr {max($largest, [llength $loads])}]
    foreach load $loads {
      set inst [$load getInst]
      if {[regexp {__(buf|bufbuf|clkbuf|bufinv|inv|clkinv|clkinvlp)_} [[$inst getMaster] getName]]} {
        lappend nets [[lindex [single_output $inst] 0] getNet]
      }
    }
  }
  set item "scan_en buffer tree, largest fanout $largest"
  if {$largest > $scan_enable_fanout} {
    fail $item "more than $scan_enable_fanout"
  } else {
    pass $item
  }
}

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

if {[catch {
  read_layout
  set plan [floorplan]
  puts "Layout check of $::env(LAYOUT_DEF)"
  check_density $plan
  check_macros $plan
  check_pins $plan
  check_layers
  check_scan
} message]} {
  puts "FAIL check: it could not run: $message"
  puts "LAYOUT CHECK FAIL"
  exit 2
}

if {$failures > 0} {
  puts "LAYOUT CHECK FAIL ($failures items)"
  exit 1
}
puts "LAYOUT CHECK PASS"
exit 0
