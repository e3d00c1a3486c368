source [file join [file dirname [info script]] cicada_clocks.tcl]

# CLOCKS
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_margins scan_clk $scan_period

# MODE
set functional_clocks [get_ports {rx_clk* tx_clk core_clk cfg_clk}]
# Shift mode: the clock muxes of the top and of every lane put scan_clk on all clocks, the reset
# synchronizers are held released, and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are stopped while the chains shift
set_case_analysis 0 $functional_clocks

set_port_environment
set_ocv_derates

# The replay SRAM has only a typical view, so it gets twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
# The tester drives and samples every port on scan_clk, with a fifth of the period outside.
source /opt/signoff/sdc.tcl

set scan_outside [at_mean_arrival scan_clk]
set scan_inputs {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {![string match {rx_clk*} $name] && $name ni {core_clk cfg_clk tx_clk scan_clk scan_mode scan_en}} {
    lappend scan_inputs $port
  }
}
set_input_delay {*}$scan_outside -max 1000.0 $scan_inputs
set_input_delay {*}$scan_outside -min 0.0 $scan_inputs
set_output_delay {*}$scan_outside -max 1000.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]

