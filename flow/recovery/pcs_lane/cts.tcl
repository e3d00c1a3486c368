source $::env(RELEASED_CTS_TCL)

# SCAN CLOCK FEED
# In shift mode scan_clk reaches the rx and tx muxes at the south edge over a wire the height of
# the lane, which in release 1.1 arrived with 141 ps of slew at FF and put the rx domain 67 ps
# behind the core domain. That skew padded the shift-mode hold of every rx port register and
# chain link. The feed runs on M5 and M6, and a buffer between the two south muxes drives their
# scan inputs (two on each mux).
set feed [[$block findBTerm scan_clk] getNet]
foreach term [$feed getITerms] {
  if {[$term isInputSignal]} {
    set feed [[[$term getInst] findITerm Y] getNet]
  }
}
set south_loads {}
set sum_x 0
set sum_y 0
foreach port {rx_clk tx_clk} {
  foreach term [$clock_mux($port) getITerms] {
    if {[$term isInputSignal] && [$term getNet] eq $feed} {
      lappend south_loads "[$clock_mux($port) getName]/[[$term getMTerm] getName]"
    }
  }
  lassign [$clock_mux($port) getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
if {[llength $south_loads] == 0} {
  error "CTS: scan_clk feeds no input of the south muxes"
}
set location [list [ord::dbu_to_microns [expr {$sum_x / 2}]] [ord::dbu_to_microns [expr {$sum_y / 2}]]]
set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $south_loads -location $location \
  -buffer_name scan_clk_south -net_name scan_clk_south]
$buffer setDoNotTouch 1
set_net_routing -layers M5-M6 [get_nets [$feed getName]]
detailed_placement
puts "CTS: scan_clk feed [$feed getName] on M5-M6, south muxes behind [$buffer getName]"
