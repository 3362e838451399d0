# ==============================================================================
# cts_finish.tcl
# SRAM clocks on the tree leaves, repair after the tree
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------------

# Leaf nets of the core tree, that is nets of tree buffers that clock
# registers directly. Branches behind clock gates are left out, because a
# macro must see every edge.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set clocks_registers 0
      foreach sink [$net getITerms] {
        set cell   [$sink getInst]
        set master [[$cell getMaster] getName]
        if {![$sink isInputSignal] || [[$cell getMaster] isBlock]} {
          continue
        }
        if {[regexp {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s[0-9]+|buf|inv|dlygate4sd[0-9]|dlymetal6s[0-9]s)_} $master]} {
          foreach pin [$cell getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend next [$pin getNet]
            }
          }
        } elseif {[[$sink getMTerm] getName] eq "CLK" && ![string match *dlclkp* $master]} {
          set clocks_registers 1
        }
      }
      if {$clocks_registers && [$net getFirstOutput] ne "NULL"} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The tree builder balances the arrival at every leaf, so a macro clock pin
# on any leaf gets the arrival of its read register, which is on a leaf too.
# The pin joins the leaf whose buffer is nearest, which keeps the new clock
# wire short even where the read register was placed far from its macro.
set root   [[$block findBTerm clk] getNet]
set leaves {}
foreach net [tree_leaves $root] {
  lappend leaves [list $net {*}[centre [[[$net getFirstOutput] getInst] getBBox]]]
}
if {[llength $leaves] == 0} {
  utl::error FLW 930 "The core clock has no tree leaves to join the SRAM clock pins to."
}

set ::macro_clock_pins {}
foreach item $::held_clock_pins {
  lassign $item inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set nearest ""
  set distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $length < $distance} {
      set nearest  $net
      set distance $length
    }
  }
  $iterm connect $nearest
  lappend ::macro_clock_pins $iterm
}
puts "Joined [llength $::macro_clock_pins] SRAM clock pins to the nearest of [llength $leaves] tree leaves"

# ------------------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the port registers,
# which exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Rising clock arrival at each macro pin and at the register that its worst
# path ends on, which is its read register, with the slack of that path, at
# the slow corner
puts "SRAM clock balance (ns)"
puts [format "  %-48s %-5s %8s %8s %8s" macro pin macro register slack]
foreach iterm $::macro_clock_pins {
  set pin  [sta::db_to_sta_pin $iterm]
  set ends [sta::find_timing_paths -from [list $pin] -path_delay max -group_path_count 1]
  foreach path_end $ends {
    set register [[sta::sta_to_db_pin [$path_end pin]] getInst]
    set register_clock [sta::db_to_sta_pin [$register findITerm CLK]]
    puts [format "  %-48s %-5s %8.3f %8.3f %8.3f" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [get_property $pin arrival_max_rise] \
      [get_property $register_clock arrival_max_rise] [expr {[$path_end slack] * 1e9}]]
  }
}

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
