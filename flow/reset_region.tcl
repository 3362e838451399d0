# ==============================================================================
# reset_region.tcl
# Core reset synchronizer beside its port
# ==============================================================================

# The synchronizer drives the port gate of rin_ready and, in shift mode,
# passes rst_n straight to the reset tree, so both paths start and end at the
# west ports. Left free, the placer pulled it 1.2 mm into the field (run p6c),
# and rin_ready missed its budget by 0.37 ns and the shift paths from rst_n
# by up to 2.3 ns. Its registers and gates are held in a region beside the
# rst_n pin. The netlist's buffers, inverters and tie cells are left out,
# since placement and repair rebuild them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set reset_port [$block findBTerm rst_n]
if {$reset_port eq "NULL"} {
  utl::error FLW 950 "No port rst_n"
}
set pin_box [[lindex [$reset_port getBPins] 0] getBBox]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set region_width  [expr {round(40 * $dbu)}]
set region_height [expr {round(30 * $dbu)}]
set x0 [$core xMin]
set y0 [expr {max([$core yMin], $pin_y - $region_height / 2)}]
set y1 [expr {min([$core yMax], $pin_y + $region_height / 2)}]

set region [odb::dbRegion_create $block core_reset_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 [expr {$x0 + $region_width}] $y1
set group [odb::dbGroup_create $region core_reset]

set members {}
foreach inst [$block getInsts] {
  if {![string match u_core_reset/* [$inst getName]]} {
    continue
  }
  if {[regexp {__(buf|clkbuf|inv|clkinv|conb)_[0-9]+$} [[$inst getMaster] getName]]} {
    continue
  }
  $group addInst $inst
  lappend members [$inst getName]
}
if {[llength $members] != 3} {
  utl::error FLW 951 "Core reset synchronizer not found: $members"
}
puts [format "Core reset region %.1f to %.1f um at the west edge: %s" \
  [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] $members]
