source $::env(RELEASED_ROUTE_TCL)

# SCAN CLOCK FEED
# The feed from the scan_clk pin buffer keeps the layers that the tree stage gave it.
set pin_net [[$block findBTerm scan_clk] getNet]
foreach term [$pin_net getITerms] {
  if {[$term isInputSignal]} {
    set feed [[[$term getInst] findITerm Y] getNet]
  }
}
set_net_routing -layers M5-M6 [get_nets [$feed getName]]
puts "Route: scan_clk feed [$feed getName] on M5-M6"
