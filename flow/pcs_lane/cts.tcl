set block [ord::get_db_block]

# The first row inside the core next to a pin, in microns
proc pin_location {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], ([$pin xMin] + [$pin xMax]) / 2)}]
  if {[$pin yMin] <= [$core yMin]} {
    set y [$core yMin]
  } else {
    set y [expr {[$core yMax] - $row_height}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# CLOCK MUXES
# Global placement pulls each clock mux towards the scan pins on the north edge, which left the
# rx_clk pin 126 um of untreed wire from its mux. Every mux is moved next to its own clock pin,
# because the wire ahead of the mux is not part of the tree.
foreach port {rx_clk tx_clk core_clk} {
  set bterm [$block findBTerm $port]
  set muxes [lsort -unique [lmap load [[$bterm getNet] getITerms] {$load getInst}]]
  if {[llength $muxes] != 1} {
    error "CTS: $port drives [llength $muxes] cells, expected its clock mux alone"
  }
  set mux [lindex $muxes 0]
  lassign [pin_location $bterm] x y
  $mux setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  foreach term [$mux getITerms] {
    if {[$term isOutputSignal]} {
      set root($port) [$term getNet]
    }
  }
  set clock_mux($port) $mux
}

# MUX SELECTS
# The rx and tx muxes now sit at the south edge, about 123 um from the scan_mode gates near the
# north pins, and the repairs leave nets under case analysis alone, so the selects reached the
# muxes with 407 ps of slew at SS. Each select net gets a strong buffer next to its driver for
# the two south muxes, kept as placed.
set clock_nets [lmap port {rx_clk tx_clk core_clk scan_clk} {[$block findBTerm $port] getNet}]
set select_loads [dict create]
foreach port {rx_clk tx_clk} {
  foreach term [$clock_mux($port) getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL" || [$term getNet] in $clock_nets} continue
    dict lappend select_loads [[$term getNet] getName] "[$clock_mux($port) getName]/[[$term getMTerm] getName]"
  }
}
dict for {name loads} $select_loads {
  set driver [lindex [lmap term [[$block findNet $name] getITerms] {
    if {[$term isOutputSignal]} { $term getInst } else continue
  }] 0]
  if {$driver eq ""} {
    lassign [pin_location [lindex [[$block findNet $name] getBTerms] 0]] x y
  } else {
    lassign [$driver getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
  }
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
    -buffer_name mux_select -net_name mux_select]
  $buffer setDoNotTouch 1
  puts "CTS: select $name buffered for $loads"
}

# PORT BUFFERS
# Placement buffers no clock input and no input under case analysis, so every clock pin and
# scan input still met logic directly. Each clock pin gets one buffer that drives both inputs
# of its mux. scan_clk gets a strong one, because it now runs the height of the lane to the
# rx and tx muxes at the south edge. The repairs would take out or resize a buffer placed by
# hand, so each is kept as placed.
set pin_nets {}
foreach port {rx_clk tx_clk core_clk} {
  set bterm [$block findBTerm $port]
  lappend pin_nets [[$bterm getNet] getName]
  set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [[$bterm getNet] getName] \
    -location [pin_location $bterm] -buffer_name ${port}_input -net_name ${port}_buffered]
  $buffer setDoNotTouch 1
  lappend pin_nets [[[$buffer findITerm Y] getNet] getName]
}
set bterm [$block findBTerm scan_clk]
set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [[$bterm getNet] getName] \
  -location [pin_location $bterm] -buffer_name scan_clk_input -net_name scan_clk_buffered]
$buffer setDoNotTouch 1
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$bterm getNet] getName] \
      -location [pin_location $bterm] -buffer_name scan_input -net_name scan_input]
    $buffer setDoNotTouch 1
  }
}

# The scan outputs were stitched after placement had buffered the ports, so a chain end that
# also feeds logic drove its port directly. Such a port gets a buffer next to its flop, and the
# logic behind it a buffer of its own, so that the port net holds buffers alone.
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  set terms [$net getITerms]
  if {[llength $terms] < 2} continue
  set driver [lindex [lmap term $terms {if {[$term isOutputSignal]} { $term getInst } else continue}] 0]
  lassign [$driver getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -location $location \
    -buffer_name scan_output -net_name scan_output]
  $buffer setDoNotTouch 1
  set output_net [[$buffer findITerm Y] getNet]
  set loads [lmap term [$output_net getITerms] {
    if {[$term isInputSignal]} { string cat [[$term getInst] getName] / [[$term getMTerm] getName] } else continue
  }]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads -location $location \
    -buffer_name scan_output_logic -net_name scan_output_logic]
  $buffer setDoNotTouch 1
  puts "CTS: [$bterm getName] buffered apart from $loads"
}
detailed_placement

# The mux takes its clock on two inputs, and a tree ahead of it gave each input its own buffer,
# about 50 ps of latency that the timer could not credit as common. The trees start at the mux
# outputs instead.
set_cts_config -skip_nets $pin_nets

# TREE LAYERS
# rx_clk has the shortest insertion limit and its registers sit at the south edge, so its tree
# stays on M4 and M5. tx_clk runs its trunk up the lane to the transmit logic, where M6 has the
# lowest resistance. core_clk spreads over the whole north part. Buffers added below a root
# take over its layers within this stage, and the routing stage sets them again.
foreach {port layers} {rx_clk M4-M5 tx_clk M5-M6 core_clk M4-M6} {
  set_net_routing -layers $layers [get_nets [$root($port) getName]]
  puts "CTS: $port root [$root($port) getName] on $layers"
}
set_wire_rc -clock -layer M5
