# ==============================================================================
# picture.tcl
# Small picture of the placed layout
# ==============================================================================

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Macros by outline and cells as a density map, no wires
set shown {
  {Layers/*                         false}
  {Nets/*                           false}
  {{Heat Maps/Placement Density}    true}
  {Misc/Instances/Names              false}
  {{Misc/Scale bar}                 true}
}
set options {}
foreach option $shown {
  lappend options -display_option $option
}
save_image -width 800 {*}$options $::env(LAYOUT_PICTURE)
