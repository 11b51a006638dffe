# ============================================================================
# global_route_setup.tcl
# Layer capacities of the global router
# ============================================================================

# Metal2 keeps a third of its tracks for the detailed router, which then
# spends far less time on the crowded cell pins; set here and not at the
# floorplan, because the placer would read them too and inflate the cells
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
