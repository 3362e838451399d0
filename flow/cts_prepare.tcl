# ==============================================================================
# cts_prepare.tcl
# SRAM clock pins held off the clock tree
# ==============================================================================

# The tree builder gives the SRAMs a tree of their own, balanced apart from
# the registers. Each SRAM is read into a register in half a period, so its
# clock must arrive with that register's clock instead. The SRAM clock pins
# are taken off the core clock here and joined to leaves of the register
# tree once it is built (cts_finish.tcl).
set block [ord::get_db_block]
set root  [[$block findBTerm clk] getNet]

set ::held_clock_pins {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::held_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "Held [llength $::held_clock_pins] SRAM clock pins off the tree"

# A tie cell abutting some cells breaks the implant rule npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
