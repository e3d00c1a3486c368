# LAYER ADJUSTMENTS
# With the lane channels blocked and the crosstalk cures of the repair turned off, a reserve of
# 15% on M2, M4 and M6 left 35 tracks over on 35 edges, every one of them a single track over
# with free tracks beside it. They lay in the gap between the first two SRAM columns and under
# the flit pins above it. The horizontal layers keep 10% of their tracks in reserve in place of
# the platform's 25%, and the vertical layers keep 25%.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
