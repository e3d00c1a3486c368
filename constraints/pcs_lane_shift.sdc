source [file join [file dirname [info script]] cicada_clocks.tcl]

# CLOCKS
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_margins scan_clk $scan_period

# MODE
set functional_clocks [get_ports {rx_clk tx_clk core_clk}]
# Shift mode: the clock muxes put scan_clk on all three lane clocks, the reset synchronizers are
# held released, and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are stopped while the chains shift
set_case_analysis 0 $functional_clocks

set_port_environment
set_ocv_derates

# PORT BUDGETS
# The tester drives and samples every port on scan_clk, with a fifth of the period outside.
source /opt/signoff/sdc.tcl

set scan_outside [at_mean_arrival scan_clk]
set cfg_inputs [get_ports {cfg_lane_enable cfg_marker_period* cfg_lane_id*}]
set scan_inputs {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {[string match {rx_clk*} $name] || [string match {cfg_*} $name]} continue
  if {$name in {tx_clk core_clk scan_clk scan_mode scan_en}} continue
  lappend scan_inputs $port
}
set_input_delay {*}$scan_outside -max 1000.0 $scan_inputs
set_input_delay {*}$scan_outside -min 0.0 $scan_inputs
set_output_delay {*}$scan_outside -max 1000.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]

# CONFIGURATION INPUTS
# Every flop behind the cfg inputs is a scan flop, which takes SI while scan_en is high, so
# nothing samples these inputs in shift mode. They run from the north edge to the far rx and tx
# flops, where the functional 800 ps bound leaves no room for the delay that shift hold would
# need, so here they are bounded as asynchronous inputs instead.
# Configuration inputs, not sampled in shift mode
set_max_delay 800.0 -ignore_clock_latency -from $cfg_inputs
# Configuration inputs, not sampled in shift mode, so with no hold relation
set_false_path -hold -from $cfg_inputs
