# ============================================================================
# global_route.tcl  Layer capacities ahead of global routing
# ============================================================================

# Crowding Metal2 slows detailed routing most, so it keeps the most room, and
# the upper layers, which the macros leave free, take the long nets. The two
# horizontal layers above Metal2 keep less: at 0.50 on Metal3 and 0.15 on
# Metal5 the placement of the gap mend's RTL (df1a287) ended global routing
# with 67 tracks of overflow, 61 on Metal5, one track each in 63 tiles of one
# channel at x 700 to 790 um, y 1,450 to 1,815 um, in columns 36 um apart;
# with 0.10 on Metal5, 3 horizontal tracks in that channel were left (run
# route_tenth). Both layers run at 28 to 43% overall.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
