# RESET INPUTS
# Every reset port is asynchronous. The top synchronizes core, cfg and tx, and each lane its own
# rx reset.
set reset_inputs [get_ports {core_rst_n cfg_rst_n tx_rst_n rx_rst_n*}]
# Asynchronous reset inputs
set_max_delay 800.0 -ignore_clock_latency -from $reset_inputs

# RESET SYNCHRONIZERS
# The tx reset enters core_clk, and the core reset tx_clk, through reset_sync clears.
set reset_clears [get_pins *_sync.*_stage*/RESETN]
# Asynchronous clear of a reset synchronizer
set_max_delay 800.0 -ignore_clock_latency -to $reset_clears
# Asynchronous clear, no hold relation to the clock
set_false_path -hold -to $reset_clears

# LANE CONFIGURATION
# The lane enable leaves a cfg_clk register and the line's marker period a core_clk register for
# the lanes' rx and tx clocks, where the enable is synchronized and the period copied only while
# the lane is not running. The top takes 420 ps of the crossing's 800 ps bound. The lane's input
# delay on these pins counts from the mean core clock arrival, so after the lane's own core clock
# latency (about 290 ps at SS) about 90 ps of the bound are left inside the lane.
set lane_configuration [get_pins {u_lane*/cfg_lane_enable u_lane*/cfg_marker_period*}]
# Configuration crossing into the lanes' clocks, the top's share
set_max_delay 420.0 -ignore_clock_latency -to $lane_configuration
# Configuration crossing, no hold relation to the lanes' clocks
set_false_path -hold -to $lane_configuration

# LANE HOLD
# The registered all-lanes-disabled flag enters tx_clk through a sync_cell, ahead of the tx reset
# pipe. Releases before 1.3 have no such flag and read these constraints too.
set lanes_off_synchronizer [get_cells -quiet u_sync_lanes_off.first_stage*]
if {[llength $lanes_off_synchronizer] > 0} {
  # Level into a two-flop synchronizer
  set_max_delay 800.0 -ignore_clock_latency -to $lanes_off_synchronizer
  # Level into a two-flop synchronizer, no hold relation between the clocks
  set_false_path -hold -to $lanes_off_synchronizer
}

# LANE RESETS
# Each lane takes the registered core and tx resets into the other side of its FIFOs through
# reset synchronizers. The lane's view times those pins against every lane clock, so these
# crossings get the lane's own bound here.
set core_reset [get_cells u_core_reset_pipe.second_stage*]
set tx_reset [get_cells u_tx_reset_pipe.second_stage*]
set lane_clocks [get_clocks {rx_clk_* tx_clk}]
# Core reset into the lanes' rx and tx reset synchronizers
set_max_delay 800.0 -ignore_clock_latency -from $core_reset -to $lane_clocks
# Core reset into the lanes' rx and tx reset synchronizers, no hold relation
set_false_path -hold -from $core_reset -to $lane_clocks
# Tx reset into the lanes' core-side reset synchronizers
set_max_delay 800.0 -ignore_clock_latency -from $tx_reset -to [get_clocks core_clk]
# Tx reset into the lanes' core-side reset synchronizers, no hold relation
set_false_path -hold -from $tx_reset -to [get_clocks core_clk]
