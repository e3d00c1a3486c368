# OUTPUT GATE ENABLE
# The clock gate of the rx_flit output register loads when the register is free and a flit
# waits: (rx_flit_ready && the port open || !out_valid) && slot_count != 0. Its clock arrives
# about 250 ps before the registers that the port budget counts from, because the gate drives
# the 512-bit register's whole subtree, and synthesis put four gates between rx_flit_ready and
# the enable. Sign-off read -34.6 ps there. The enable is built again here with rx_flit_ready
# through a single AO22, and the old cone keeps its other loads.
set block [ord::get_db_block]

# Names are matched with their escapes taken out, so that a pattern can name a bus bit.
proc only_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc inverted_output {pattern} {
  set inst [only_inst $pattern]
  set term [$inst findITerm QN]
  if {$term eq "NULL" || [$inst findITerm Q] ne "NULL"} {
    error "ECO: [$inst getName] has no single QN output"
  }
  return [$term getNet]
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

set gate [only_inst u_rx_checker.u_out_gate.u_icg]
set valid_low [inverted_output {u_rx_checker.out_valid$*}]
set empty0 [inverted_output {u_rx_checker.slot_count\[0\]$*}]
set empty1 [inverted_output {u_rx_checker.slot_count\[1\]$*}]
# The port is open while the core reset synchronizer is released, or, where the RTL closes the
# port by a register of its own, while that register is set (ECO_PORT_OPEN names it).
set port_open_register {u_core_reset_sync.second_stage$*}
if {[info exists ::env(ECO_PORT_OPEN)]} {
  set port_open_register $::env(ECO_PORT_OPEN)
}
set reset_active [inverted_output $port_open_register]

# The port's own input buffer drives the ready net.
set ready_loads [[[$block findBTerm rx_flit_ready] getNet] getITerms]
set ready_buffer [[lindex $ready_loads 0] getInst]
if {[llength $ready_loads] != 1 || ![string match BUF* [[$ready_buffer getMaster] getName]]} {
  error "ECO: rx_flit_ready does not drive a single buffer"
}
set ready [[$ready_buffer findITerm Y] getNet]

lassign [$gate getLocation] gate_x gate_y
set x [ord::dbu_to_microns $gate_x]
set y [ord::dbu_to_microns $gate_y]

# slot_count != 0 and the port open, then slot_count != 0 alone
set open_waiting [odb::dbNet_create $block eco_open_waiting]
set waiting [odb::dbNet_create $block eco_waiting]
set enable [odb::dbNet_create $block eco_out_enable]
set open_cell [new_cell AOI21x1_ASAP7_75t_L eco_open_waiting_cell $x $y]
connect $open_cell A1 $empty0
connect $open_cell A2 $empty1
connect $open_cell B $reset_active
connect $open_cell Y $open_waiting
set waiting_cell [new_cell NAND2x1_ASAP7_75t_L eco_waiting_cell $x $y]
connect $waiting_cell A $empty0
connect $waiting_cell B $empty1
connect $waiting_cell Y $waiting

# ready and open and waiting, or free and waiting
set enable_cell [new_cell AO22x2_ASAP7_75t_L eco_out_enable_cell $x $y]
connect $enable_cell A1 $ready
connect $enable_cell A2 $open_waiting
connect $enable_cell B1 $valid_low
connect $enable_cell B2 $waiting
connect $enable_cell Y $enable
[$gate findITerm ENA] disconnect
connect $gate ENA $enable

# A new input far from its driver gets a buffer, since the gates stand at the clock gate and some
# of their drivers do not. With ECO_BUFFER_AT_DRIVER set, one buffer beside each driver takes all
# of its new loads, so that a port register among the drivers keeps its short output net and sees
# one more pin, not the long wire. Releases 1.0 and 1.1 place a buffer for each load halfway.
set at_driver [expr {[info exists ::env(ECO_BUFFER_AT_DRIVER)] && $::env(ECO_BUFFER_AT_DRIVER)}]
set far_loads [dict create]
foreach {cell pin} [list $open_cell A1 $open_cell A2 $open_cell B $waiting_cell A $waiting_cell B $enable_cell B1] {
  set net [[$cell findITerm $pin] getNet]
  set load "[$cell getName]/$pin"
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    lassign [[$term getInst] getLocation] from_x from_y
    set distance [ord::dbu_to_microns [expr {abs($from_x - $gate_x) + abs($from_y - $gate_y)}]]
    if {$distance < 30.0} continue
    set place [list [ord::dbu_to_microns [expr {($from_x + $gate_x) / 2}]] [ord::dbu_to_microns [expr {($from_y + $gate_y) / 2}]]]
    set key $load
    if {$at_driver} {
      set place [list [ord::dbu_to_microns $from_x] [ord::dbu_to_microns $from_y]]
      set key [$net getName]
    }
    dict lappend far_loads $key $load
    dict set far_place $key $place
    puts "ECO: $load buffered [format %.1f $distance] um from its driver"
  }
}
dict for {key loads} $far_loads {
  insert_buffer -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_R -location [dict get $far_place $key] \
    -buffer_name eco_enable_buffer -net_name eco_enable_buffer
}
puts "ECO: output gate enable rebuilt from [$ready getName]"
