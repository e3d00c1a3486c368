# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which the constraints
# can find only once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(CTS_REPAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN FLOP SIZES
# The barred cells include every scan flop, so that nothing but the scan swap places one, and
# that also froze the swapped flops at SDFHx1. The registered core outputs keep 160 ps from the
# clock to the pin and missed by up to 9 ps at SDFHx1, so the repair may size them here.
unset_dont_use [get_lib_cells */SDFH*]

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
