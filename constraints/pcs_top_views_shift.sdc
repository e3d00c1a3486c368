# The routed top has its clock tree, so its shift views carry the tree's insertion delay on
# scan_clk, and the port budgets are taken against the mean clock arrival at the port registers,
# as in sign-off.
set ::clock_tree_built 1
source [file join [file dirname [info script]] pcs_top_shift.sdc]
set_propagated_clock [all_clocks]
