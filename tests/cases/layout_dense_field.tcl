# ==============================================================================
# layout_dense_field.tcl
# Placed layout with the field's cells at twice their drive
# ==============================================================================

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Every cell of drive 1 west of the output FIFO takes its drive-2 twin, about
# a third more area, so the field is packed beyond its planned density
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set swapped 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set name [[$inst getMaster] getName]
  if {$x > 1500 * $dbu || ![regsub {_1$} $name {_2} twin]} {
    continue
  }
  set master [[ord::get_db] findMaster $twin]
  if {$master ne "NULL"} {
    $inst swapMaster $master
    incr swapped
  }
}
puts "cells swapped to drive 2: $swapped"
write_def $::env(LAYOUT_BAD_DEF)
