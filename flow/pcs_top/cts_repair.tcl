set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree sized each leaf buffer for its registers alone. Where SRAM_LEAF_BUFFER names a cell,
# the buffer that now also drives an SRAM's 25 fF clock pin is given that cell, since the pin
# otherwise slows the leaf's edges at its registers beyond the slew limit.
foreach {sram register_pin} $::sram_clock_pins {
  set term [$block findITerm $register_pin]
  set net [$term getNet]
  [[$block findInst $sram] findITerm clk] connect $net
  puts "CTS: $sram clock on [$net getName]"
  if {![info exists ::env(SRAM_LEAF_BUFFER)]} continue
  foreach driver_term [$net getITerms] {
    if {![$driver_term isOutputSignal]} continue
    set driver [$driver_term getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      puts "CTS: $sram leaf driven by [[$driver getMaster] getName], kept"
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster $::env(SRAM_LEAF_BUFFER)]
    puts "CTS: [$driver getName] now $::env(SRAM_LEAF_BUFFER)"
  }
}

# SCAN CHAINS BY LEAF
source $::env(SCAN_REORDER_TCL)

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which the constraints
# can find only once the tree exists. Naming the first mode drops the constraints read before
# the tree, so they are read again into it.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(CTS_REPAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN FLOP SIZES
# The barred cells include every scan flop, so that only the scan swap places one, and that also
# froze the swapped flops at SDFHx1. The repair may size them here.
unset_dont_use [get_lib_cells */SDFH*]

# REPAIR
repair_timing_helper

# SHIFT MODE HOLD
# Hold in shift mode is signed off at SS and FF, and the functional repair never sees the scan
# inputs into their first flops. The shift constraints get scenes of their own at both corners,
# so that this hold repair keeps functional setup. The functional mode is set again afterwards,
# because later stages take its SDC alone.
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(CTS_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN) -verbose
set_mode func

detailed_placement
check_placement -verbose
