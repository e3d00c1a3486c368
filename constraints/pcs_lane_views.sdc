source [file join [file dirname [info script]] pcs_lane_func.sdc]

# SCAN CLOCK
# The top times the lane in both modes from one view a corner, so the view is written with the
# scan clock let through the lane's clock muxes as well. The top's case analysis on its clock
# ports then picks the arcs of each mode.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_clk]
unset_case_analysis [get_ports scan_in*]
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_margins scan_clk $scan_period

# The clock muxes pass either the scan clock or the functional clocks, never both
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {rx_clk tx_clk core_clk}]
