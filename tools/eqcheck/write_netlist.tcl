# ============================================================================
# write_netlist.tcl
# Layout database written as a netlist for eqcheck
# ============================================================================

# Run as: laypnr -exit tools/eqcheck/write_netlist.tcl, with EQ_LAYOUT_DB and
# EQ_LAYOUT_NETLIST in the environment.

read_db $::env(EQ_LAYOUT_DB)

set block [ord::get_db_block]
puts "layout: [$block getName], [llength [$block getInsts]] instances"

# ----------------------------------------------------------------------------
# Cells without logic
# ----------------------------------------------------------------------------

# Taps, fill, decap and antenna diodes have no output, so they are left out
# of the netlist. Macros stay, since they are compared at their pins.
set removed {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      continue
    }
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] ne "INPUT"} {
        incr outputs
      }
    }
    if {$outputs == 0} {
      lappend removed [$master getName]
    }
  }
}

set counts [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $removed} {
    dict incr counts $name
  }
}
dict for {name count} $counts {
  puts [format "  left out %-36s %7d" $name $count]
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_verilog -remove_cells $removed $::env(EQ_LAYOUT_NETLIST)
