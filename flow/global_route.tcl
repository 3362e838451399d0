# ==============================================================================
# global_route.tcl
# Routing layers and capacity for global routing
# ==============================================================================

set_routing_layers -signal met1-met4 -clock met3-met4

# The lower layers lose most to pin access and the rails, so they are
# derated more than the stock 0.2. Placement does not read these figures.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# A tie cell abutting some cells breaks the implant rule npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
