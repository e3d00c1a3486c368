# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_INPUT)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# CONSTRAINTS
# Both modes are loaded, func first, each with its slow and fast scene, so that every repair
# below sees setup and hold of both.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func

set block [ord::get_db_block]
remove_fillers
global_route -start_incremental
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# PORT BUFFERS
# A few scan ports run straight between a port and a lane's pin or a scan flop. Each switching
# input that drives anything but a buffer or a delay cell gets a buffer of its own at the port,
# as every other input has.
set held_ports {core_clk cfg_clk tx_clk scan_clk scan_mode scan_en rx_clk*}
set port_buffers 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT"} continue
  set name [$port getName]
  set held 0
  foreach pattern $held_ports {
    if {[string match $pattern $name]} {
      set held 1
    }
  }
  if {$held} continue
  set net [$port getNet]
  set bare 0
  foreach term [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  lassign [$port getFirstPinLocation] found x y
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_port -net_name eco_port
  puts "ECO: buffer at input $name"
  incr port_buffers
}

# An output that a register or a gate drives directly gets a buffer too. Tied outputs never switch
# and keep their tie cells. The buffer stands at the port, or, with ECO_BUFFER_AT_DRIVER set,
# beside the driver, which then sees one pin in place of the wire to the port.
set at_driver [expr {[info exists ::env(ECO_BUFFER_AT_DRIVER)] && $::env(ECO_BUFFER_AT_DRIVER)}]
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT"} continue
  set net [$port getNet]
  set bare 0
  foreach term [$net getITerms] {
    set driver [[[$term getInst] getMaster] getName]
    if {[$term isOutputSignal] && ![regexp {^(BUF|HB|TIE)} $driver]} {
      set bare 1
      set driver_inst [$term getInst]
    }
  }
  if {!$bare} continue
  lassign [$port getFirstPinLocation] found x y
  if {$at_driver} {
    lassign [$driver_inst getLocation] x y
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_port -net_name eco_port
  puts "ECO: buffer at output [$port getName]"
  incr port_buffers
}
puts "ECO: $port_buffers ports buffered"

# SCAN INPUT DELAY
# The tester drives the scan inputs at the mean scan_clk arrival over the whole block, which the
# lanes' scan flops set, and that comes later than the mean of the top's own flops. Each scan
# input whose first link ends on a scan flop of the top gets a delay cell behind its port buffer,
# so that the link keeps its hold margin against either reference. Shift setup has microseconds
# in hand.
set delayed 0
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]]} continue
  set net [$port getNet]
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [regexp {^BUF} [[[$term getInst] getMaster] getName]]} {
      set net [[[$term getInst] findITerm Y] getNet]
    }
  }
  set to_flop 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
      set to_flop 1
    }
  }
  if {!$to_flop} continue
  insert_buffer -net [$net getName] -buffer_cell HB4xp67_ASAP7_75t_R -buffer_name eco_scan_delay \
    -net_name eco_scan_delay
  incr delayed
}
puts "ECO: $delayed scan inputs delayed"

source [file join [file dirname [info script]] eco_enable.tcl]

# SCAN ENABLE TREE
# Every mode holds scan_en at a constant, so no repair of the flow ever sized its tree, and its
# slew reached 0.5 ns at the scan flops. The constant is lifted for one repair of slew and
# capacitance and then set again. The repair keeps 20% in hand, because sign-off's own
# extraction read one repaired scan_en net at 0.365 ns against the 0.32 ns limit (R27).
set_mode shift
unset_case_analysis [get_ports scan_en]
set_mode func
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20 -verbose
set_case_analysis 0 [get_ports scan_en]
set_mode shift
set_case_analysis 1 [get_ports scan_en]
set_mode func

# TIMING
# Hold first, since the shift paths from the scan inputs into the lanes miss it, then setup.
# ECO_HOLD_OPTIONS holds the router's own options for hold repair.
set_mode shift
repair_timing -hold -hold_margin $::env(ECO_SHIFT_HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS) -verbose
set_mode func
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# LEGALIZE AND ROUTE
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUTPUT)
