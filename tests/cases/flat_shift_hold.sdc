source [file join [file dirname [info script]] .. .. constraints pcs_top_shift.sdc]

# A hold margin of 60 ps on scan_clk leaves the shortest chain links without slack
set_clock_uncertainty -hold 60.0 [get_clocks scan_clk]
