# ============================================================================
# global_route_setup.tcl
# Layer capacities of the global router
# ============================================================================

# Metal2 keeps a third of its tracks for the detailed router, which then
# spends far less time on the crowded cell pins; set here and not at the
# floorplan, because the placer would read them too and inflate the cells.
#
# The horizontal layers carry every wire out of the macro channels, whose
# east mouths are the only way out of the west comb. With 0.50 on Metal3 and
# 0.15 on Metal5 the routes overflowed inside the CF0-CF1 channel and never
# converged (trials T8, T9: 500 congested cells after ten rounds, clock nets
# stripped of their rule after 55 to 64). 0.30 and 0.05 left 5 after ten
# rounds and converged (trial h2); Metal5 alone went to 95 and stopped there.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
