# ==============================================================================
# scan_swap.tcl
# Flip-flops replaced by their scan twins
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

unset_dont_touch [all_registers]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 930 "The port scan_en drives no net."
}

# The twin has two more pins than the flop, so the master cannot be swapped in
# place: the flop is rebuilt under its own name with the same connections.
set swapped 0
set by_master [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {__(e?df)} [$master getName] {__s\1} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 931 "[$master getName] has no scan twin ($twin_name)."
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable

  dict incr by_master $twin_name
  incr swapped
}

puts "Scan swap: $swapped flops"
dict for {twin_name count} $by_master {
  puts [format "  %-28s %6d" $twin_name $count]
}
