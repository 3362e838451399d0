# ==============================================================================
# far_cells.tcl
# Cells that legalization left far from their nets
# ==============================================================================

# Legalization inside repair places a cell that grew in a full part of the
# field on the nearest free site that its search meets, which can lie across
# a macro: in run p6o a register of leaf 4 went 480 um from every pin that
# it connects to. Each cell that stands further than FAR_CELL_DISTANCE from
# the box of its nets' other pins is moved to the free site nearest the
# median of those pins. After global routing the caller routes its nets again.

set block     [ord::get_db_block]
set dbu       [$block getDefUnits]
set far_limit [expr {round($::env(FAR_CELL_DISTANCE) * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Signal nets of a cell, without the wide ones such as the scan enable
proc rlm_far_signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[$net getITermCount] + [$net getBTermCount] > 40} continue
    lappend nets $net
  }
  return $nets
}

# Clock gates and tree buffers stand where the tree put them, and tie cells
# time nothing
proc rlm_far_skipped {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 0}]
}

# ------------------------------------------------------------------------------
# Find
# ------------------------------------------------------------------------------

set far_cells {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  if {[rlm_far_skipped $inst]} continue
  set xs {}
  set ys {}
  foreach net [rlm_far_signal_nets $inst] {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} continue
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set dx [expr {max(0, [lindex $xs 0] - $cx, $cx - [lindex $xs end])}]
  set dy [expr {max(0, [lindex $ys 0] - $cy, $cy - [lindex $ys end])}]
  if {$dx + $dy > $far_limit} {
    set middle [expr {[llength $xs] / 2}]
    set tx [lindex $xs $middle]
    set ty [lindex $ys $middle]
    lappend far_cells [list $inst $tx $ty [expr {$dx + $dy}] [expr {abs($cx - $tx) + abs($cy - $ty)}]]
  }
}
set far_cells [lsort -integer -decreasing -index 3 $far_cells]
puts "Cells further than $::env(FAR_CELL_DISTANCE) um from their nets: [llength $far_cells]"

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# Free spans in database units of each row that crosses a window
proc rlm_free_spans {block x0 y0 x1 y1} {
  set used [dict create]
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    if {[$b xMax] <= $x0 || [$b xMin] >= $x1 || [$b yMax] <= $y0 || [$b yMin] >= $y1} continue
    dict lappend used [$b yMin] [list [$b xMin] [$b xMax] [$b yMax]]
  }
  set spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    set row_x0 [expr {max([$box xMin], $x0)}]
    set row_x1 [expr {min([$box xMax], $x1)}]
    if {$row_x0 >= $row_x1} continue
    set blocked {}
    dict for {bottom list} $used {
      foreach span $list {
        lassign $span a b top
        if {$bottom < [$box yMax] && $top > [$box yMin]} {
          lappend blocked [list $a $b]
        }
      }
    }
    set x $row_x0
    set free {}
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span a b
      if {$a > $x} {
        lappend free [list $x $a]
      }
      set x [expr {max($x, $b)}]
    }
    if {$x < $row_x1} {
      lappend free [list $x $row_x1]
    }
    dict set spans $row $free
  }
  return $spans
}

# ------------------------------------------------------------------------------
# Move
# ------------------------------------------------------------------------------

set reach [expr {round(250 * $dbu)}]
set moved 0
foreach item $far_cells {
  lassign $item inst tx ty distance now
  set width [[$inst getMaster] getWidth]
  set best {}
  set free [rlm_free_spans $block [expr {$tx - $reach}] [expr {$ty - $reach}] \
    [expr {$tx + $reach}] [expr {$ty + $reach}]]
  dict for {row spans} $free {
    set rbox [$row getBBox]
    set origin [lindex [$row getOrigin] 0]
    foreach span $spans {
      lassign $span a b
      # On the site grid, one site clear of each neighbour
      set a [expr {$origin + (($a - $origin + $site_width - 1) / $site_width + 1) * $site_width}]
      set b [expr {$b - $site_width}]
      if {$b - $a < $width} continue
      set x [expr {min(max($tx - $width / 2, $a), $b - $width)}]
      set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
      if {$x < $a} {
        set x [expr {$x + $site_width}]
      }
      set cost [expr {abs($x + $width / 2 - $tx) + abs([$rbox yMin] + $row_height / 2 - $ty)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x [$rbox yMin] [$row getOrient]]
      }
    }
  }
  if {$best eq "" || [lindex $best 0] >= $now} {
    puts [format "  %-60s %6.1f um away, no nearer free site" [$inst getName] [expr {$distance / double($dbu)}]]
    continue
  }
  lassign $best cost x y orient
  set old [$inst getLocation]
  $inst setOrient $orient
  $inst setLocation $x $y
  incr moved
  puts [format "  %-60s %6.1f um away, moved from (%.1f, %.1f) to (%.1f, %.1f)" [$inst getName] \
    [expr {$distance / double($dbu)}] [expr {[lindex $old 0] / double($dbu)}] \
    [expr {[lindex $old 1] / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
detailed_placement
puts "Moved $moved far cells"
check_placement
