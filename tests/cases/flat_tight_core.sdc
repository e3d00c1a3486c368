source [file join [file dirname [info script]] .. .. constraints pcs_top_func.sdc]

# A setup margin of 300 ps on core_clk leaves the block's core paths without slack
set_clock_uncertainty -setup 300.0 [get_clocks core_clk]
