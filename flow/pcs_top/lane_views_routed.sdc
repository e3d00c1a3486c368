# The routed lane has its clock tree, so its views carry the tree's insertion delay on every
# clock pin, which the top's tree balances against.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. constraints pcs_lane_views.sdc]
set_propagated_clock [all_clocks]
