# GLOBAL ROUTE OF THE PLACED DESIGN
# The placed database is routed in this session alone and nothing is written back, so the flow's
# own stages are untouched. The layer adjustment is the platform's, as the flow will use it.
read_db $::env(ODB)

set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers 0.25

global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT)
