# The routed lane has its clock tree, so its shift views carry the tree's insertion delay on
# scan_clk, which is the only clock running in shift mode.
set ::clock_tree_built 1
source [file join [file dirname [info script]] pcs_lane_shift.sdc]
set_propagated_clock [all_clocks]
