source [file join [file dirname [info script]] cicada_clocks.tcl]

# CLOCKS
# cfg_clk is exactly twice core_clk's period and rises with it, so the two are timed together.
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name rx_clk_$lane -period $rx_period [get_ports "rx_clk\[$lane\]"]
  set_clock_margins rx_clk_$lane $rx_period
}
create_clock -name tx_clk -period $tx_period [get_ports tx_clk]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period -waveform [list 0.0 [expr {$cfg_period / 2.0}]] [get_ports cfg_clk]
set_clock_margins tx_clk $tx_period
set_clock_margins core_clk $core_period
set_clock_margins cfg_clk $cfg_period

# MODE
# Functional mode: the clock muxes pass the functional clocks, and every scan flop and clock
# gate takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# The scan clock is stopped in functional mode
set_case_analysis 0 [get_ports scan_clk]

set_port_environment
set_ocv_derates

# The replay SRAM has only a typical view, so it gets twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# PHY
for {set lane 0} {$lane < 8} {incr lane} {
  set rx_outside [at_mean_arrival rx_clk_$lane]
  set lane_data {}
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
    lappend lane_data [get_ports "phy_rx_data\[$bit\]"]
  }
  set_input_delay {*}$rx_outside -max 540.0 $lane_data
  set_input_delay {*}$rx_outside -min 0.0 $lane_data
}
# The raw rx resets go straight to their lanes, whose views time them against rx_clk. They are
# given that clock with no delay, and the crossing bound below governs them.
for {set lane 0} {$lane < 8} {incr lane} {
  set_input_delay -clock rx_clk_$lane 0.0 [get_ports "rx_rst_n\[$lane\]"]
}
set tx_outside [at_mean_arrival tx_clk]
set_output_delay {*}$tx_outside -max 540.0 [get_ports phy_tx_data*]
set_output_delay {*}$tx_outside -min 0.0 [get_ports phy_tx_data*]

# FLIT STREAMS AND PASS-THROUGH
set core_outside [at_mean_arrival core_clk]
set flit_inputs [get_ports {rx_flit_ready tx_flit_data* tx_flit_valid tx_flit_last}]
set flit_outputs [get_ports {rx_flit_data* rx_flit_valid rx_flit_last tx_flit_ready}]
set_input_delay {*}$core_outside -max 470.0 $flit_inputs
set_input_delay {*}$core_outside -min 0.0 $flit_inputs
set_output_delay {*}$core_outside -max 470.0 $flit_outputs
set_output_delay {*}$core_outside -min 0.0 $flit_outputs
set_input_delay {*}$core_outside -max 520.0 [get_ports pt_in_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports pt_in_*]
set_output_delay {*}$core_outside -max 520.0 [get_ports pt_out_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports pt_out_*]

# AXI4-LITE
set cfg_outside [at_mean_arrival cfg_clk]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$cfg_outside -max 750.0 $axi_inputs
set_input_delay {*}$cfg_outside -min 0.0 $axi_inputs
set_output_delay {*}$cfg_outside -max 750.0 $axi_outputs
set_output_delay {*}$cfg_outside -min 0.0 $axi_outputs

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
source [file join [file dirname [info script]] pcs_top_crossings.tcl]
