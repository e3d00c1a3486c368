# LAYER ADJUSTMENTS
# With the lane channels blocked, the overflow of a trial route (249 tracks) sat on the
# horizontal layers of the strip between the lane tops and the SRAMs, one to three tracks over on
# each edge, and every edge still had free tracks. M2, M4 and M6 keep 15% of their tracks in
# reserve in place of the platform's 25%. A reserve of 15% on every layer left more overflow
# after the repairs of global routing (170 tracks against 42), so the vertical layers keep 25%.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
