# ==============================================================================
# picture.tcl
# Small picture of the placed layout
# ==============================================================================

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells, macros, pins and the met5 straps: signal layers would hide the cells
set shown {
  {Layers/*              false}
  {Layers/met5           true}
  {Nets/*                false}
  {Misc/Instances/Names  false}
  {{Misc/Scale bar}      true}
}
set options {}
foreach option $shown {
  lappend options -display_option $option
}
save_image -width 800 {*}$options $::env(LAYOUT_PICTURE)
