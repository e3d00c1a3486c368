# CLOCK PERIODS (ps)
set core_period 941.1
set cfg_period [expr {2.0 * $core_period}]
set rx_period 1204.4
set tx_period 1204.7
set scan_period 5000.0

# UNCERTAINTY
# Setup takes 3% of the period, rounded up to the next 0.1 ps so that it never falls below the
# specification's figure.
set hold_uncertainty 10.0

proc set_clock_margins {clock period} {
  set_clock_uncertainty -setup [expr {ceil($period * 0.3 - 0.001) / 10.0}] [get_clocks $clock]
  set_clock_uncertainty -hold $::hold_uncertainty [get_clocks $clock]
}

# PORT ENVIRONMENT
proc set_port_environment {} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10.0 [all_outputs]
}

# DERATES
proc set_ocv_derates {} {
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
}
