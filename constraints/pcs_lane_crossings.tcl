# GRAY POINTERS
# Each pointer bus gets one bound for all its bits into the first synchronizer stage, which also
# keeps the skew between its bits under a read period.
foreach fifo {u_elastic_buffer u_tx_fifo} {
  foreach {pointer synchronizer} {write_pointer_gray u_sync_write_pointer read_pointer_gray u_sync_read_pointer} {
    set launch [get_cells $fifo.$pointer*]
    set capture [get_cells $fifo.$synchronizer.first_stage*]
    # Gray pointer crossing, bounded as a bus
    set_max_delay 800.0 -ignore_clock_latency -from $launch -to $capture
    # Gray pointer crossing, no hold relation between the clocks
    set_false_path -hold -from $launch -to $capture
  }
}

# FIFO STORAGE
# An entry is read only after its Gray pointer has passed two synchronizer stages, so the path
# from the entry to the read register needs a bound and no period.
foreach fifo {u_elastic_buffer u_tx_fifo} {
  set entries [get_cells $fifo.g_entry*.entry_word*]
  set read_register [get_cells $fifo.read_word*]
  # Entry read in the other clock after the pointer handshake
  set_max_delay 800.0 -ignore_clock_latency -from $entries -to $read_register
  # Entry read in the other clock, no hold relation between the clocks
  set_false_path -hold -from $entries -to $read_register
}

# STATUS SYNCHRONIZERS
# The lane enable enters rx and tx, and lock, lane number error and underflow enter core_clk.
set status_synchronizers [get_cells u_sync_*.first_stage*]
# Level into a two-flop synchronizer
set_max_delay 800.0 -ignore_clock_latency -to $status_synchronizers
# Level into a two-flop synchronizer, no hold relation between the clocks
set_false_path -hold -to $status_synchronizers

# RESET SYNCHRONIZERS
# Each FIFO takes the reset of its other side through a reset_sync, whose clear is asynchronous.
set reset_clears [get_pins *_sync.*_stage*/RESETN]
# Asynchronous clear of a reset synchronizer
set_max_delay 800.0 -ignore_clock_latency -to $reset_clears
# Asynchronous clear, no hold relation to the clock
set_false_path -hold -to $reset_clears

# CONFIGURATION INPUTS
# The lane enable crosses into rx and tx through synchronizers, the marker period is copied only
# while the lane is not running, and the lane number is tied at the top.
set cfg_inputs [get_ports {cfg_lane_enable cfg_marker_period* cfg_lane_id*}]
# Configuration crossing into the lane's clocks
set_max_delay 800.0 -ignore_clock_latency -from $cfg_inputs
# Configuration crossing, no hold relation to the lane's clocks
set_false_path -hold -from $cfg_inputs

# RAW RESET
# rx_rst_n comes from the PHY with no clock and only clears the rx reset synchronizer.
# Asynchronous reset input
set_max_delay 800.0 -ignore_clock_latency -from [get_ports rx_rst_n]
