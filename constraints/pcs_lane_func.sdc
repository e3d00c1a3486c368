source [file join [file dirname [info script]] cicada_clocks.tcl]

# CLOCKS
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
create_clock -name tx_clk -period $tx_period [get_ports tx_clk]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_margins rx_clk $rx_period
set_clock_margins tx_clk $tx_period
set_clock_margins core_clk $core_period

# MODE
# Functional mode: the clock muxes pass the functional clocks, and every scan flop and clock
# gate takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# The scan clock is stopped in functional mode
set_case_analysis 0 [get_ports scan_clk]

set_port_environment
set_ocv_derates

# PORT BUDGETS
# The lane budgets are derived from the top's (ps).
#   phy_rx_data, phy_tx_data: the top's 540 plus 30 for its port buffer and the short wire
#   from the south pin down to the lane, so 570 at the lane.
#   Core outputs: registered in the lane, which keeps 160 of the period from clock to pin,
#   so 941.1 - 28.3 - 160 = 753 outside.
#   Common read: the deskew release runs from the lane flags through the top's AND tree and
#   back across half the lane row (about 160 um each way) to rx_lane_read. The top gets 450 of
#   that, so the input delay is 160 + 450 = 610 and the lane keeps 303 to its registers.
#   Other core inputs: registered at the top and broadcast along the lane row, so the top and
#   the lane take half the period each (470). tx_lane_start does the same on tx_clk (602).
#   core_rst_n, tx_rst_n: each leaves the top's reset pipe from a flop next to the lane row and
#   clears reset synchronizers in the lane, whose 800 bound counts the lane's clock arrival as
#   well (270 for core_clk and 190 for tx_clk at SS). The top gets 250 from that flop's clock
#   pin to every lane pin, which is clock to output and about 160 um of buffered broadcast, and
#   100 for the skew between that flop and the lane's registers, so 350. That leaves the lane
#   180 on core_clk for its input buffer, gate and the recovery time.
source /opt/signoff/sdc.tcl

set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 570.0 [get_ports phy_rx_data*]
set_input_delay {*}$rx_outside -min 0.0 [get_ports phy_rx_data*]

set tx_outside [at_mean_arrival tx_clk]
set_output_delay {*}$tx_outside -max 570.0 [get_ports phy_tx_data*]
set_output_delay {*}$tx_outside -min 0.0 [get_ports phy_tx_data*]
set_input_delay {*}$tx_outside -max 602.0 [get_ports tx_lane_start]
set_input_delay {*}$tx_outside -min 0.0 [get_ports tx_lane_start]
set_input_delay {*}$tx_outside -max 350.0 [get_ports tx_rst_n]
set_input_delay {*}$tx_outside -min 0.0 [get_ports tx_rst_n]

set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 610.0 [get_ports rx_lane_read]
set_input_delay {*}$core_outside -min 0.0 [get_ports rx_lane_read]
set core_inputs [get_ports {rx_lane_hunt rx_lane_flush tx_lane_data* tx_lane_marker tx_lane_count* tx_lane_write}]
set_input_delay {*}$core_outside -max 470.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_input_delay {*}$core_outside -max 350.0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set core_outputs [get_ports {rx_lane_data* rx_lane_marker rx_lane_valid rx_lane_overflow rx_lane_full tx_lane_full stat_*}]
set_output_delay {*}$core_outside -max 753.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Configuration inputs come from cfg_clk and core_clk registers at the top. cfg_clk does not enter
# the lane, and every cfg_clk edge is a core_clk edge, so they are launched on core_clk. Their
# paths into the lane are bounded as crossings at 800, of which the top's broadcast takes 420.
# This input delay counts from the mean core clock arrival, so after the lane's own core clock
# latency (about 290 ps at SS) the lane keeps about 90 ps of the bound. The lane number is tied
# at the top and keeps 300.
set cfg_inputs [get_ports {cfg_lane_enable cfg_marker_period*}]
set_input_delay {*}$core_outside -max 420.0 $cfg_inputs
set_input_delay {*}$core_outside -min 0.0 $cfg_inputs
set lane_number [get_ports cfg_lane_id*]
set_input_delay {*}$core_outside -max 300.0 $lane_number
set_input_delay {*}$core_outside -min 0.0 $lane_number

# SCAN PATHS
# The chains carry data only in shift mode, whose constraints time them. The kit's scan flops
# check SI whatever SE holds, so the chain links only get a bound here. The flops are swapped after
# synthesis, so the netlist may have no SI pins yet.
# Scan inputs are held low in functional mode
set_case_analysis 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 0.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
# Scan outputs, used in shift mode only
set_false_path -to [get_ports scan_out*]
set scan_data_pins [get_pins -quiet */SI]
if {[llength $scan_data_pins] > 0} {
  # Chain links, used in shift mode only, some of which join two clocks
  set_max_delay 800.0 -ignore_clock_latency -to $scan_data_pins
  # Chain links, whose hold is checked in shift mode
  set_false_path -hold -to $scan_data_pins
}

# CROSSINGS
source [file join [file dirname [info script]] pcs_lane_crossings.tcl]
