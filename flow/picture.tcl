# ==============================================================================
# picture.tcl
# Small picture of the placed or routed layout
# ==============================================================================

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Placed: macros by outline and cells as a density map, no wires.
# Routed: the signal wiring of every layer, without the power grid.
if {[info exists ::env(LAYOUT_ROUTED)]} {
  set shown {
    {Layers/*                       true}
    {Nets/*                         true}
    {Nets/Power                     false}
    {Nets/Ground                    false}
    {{Heat Maps/Placement Density}  false}
    {Misc/Instances/Names           false}
    {{Misc/Scale bar}               true}
  }
} else {
  set shown {
    {Layers/*                       false}
    {Nets/*                         false}
    {{Heat Maps/Placement Density}  true}
    {Misc/Instances/Names           false}
    {{Misc/Scale bar}               true}
  }
}
set options {}
foreach option $shown {
  lappend options -display_option $option
}
save_image -width 800 {*}$options $::env(LAYOUT_PICTURE)
