set block [ord::get_db_block]

# CLOCK LAYERS
# The layer range that each tree root got at the clock tree stage is not kept in the database,
# and the platform's clock range binds only trunk nets, so the first route put the rx leaves on
# M2 and M3 and some rx wire on M6. Every net of each tree gets its domain's range again here.
# The tree is followed from the clock mux, past the pin buffer, through buffers, inverters and
# clock gates.
proc tree_nets {net} {
  set nets [list $net]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

foreach {port layers} {rx_clk M4-M5 tx_clk M5-M6 core_clk M4-M6} {
  set mux [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  while {[string match BUF* [[$mux getMaster] getName]]} {
    foreach term [[[$mux findITerm Y] getNet] getITerms] {
      if {[$term isInputSignal]} {
        set mux [$term getInst]
      }
    }
  }
  foreach term [$mux getITerms] {
    if {[$term isOutputSignal]} {
      set root [$term getNet]
    }
  }
  set names [lmap net [tree_nets $root] {$net getName}]
  set_net_routing -layers $layers [get_nets $names]
  puts "Route: $port tree of [llength $names] nets on $layers"
}

# LAYER ADJUSTMENTS
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6
