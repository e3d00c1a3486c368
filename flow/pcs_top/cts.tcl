set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own, which clocks them well before
# the registers around them. Each SRAM clock pin is taken off its net here, and the repair hook
# joins it to the leaf net of the nearest register on that net once the tree is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set distance 1e12
  foreach term [$net getITerms] {
    set other [$term getInst]
    if {$other eq $inst || ![$term isInputSignal] || ![[$other getMaster] isSequential]} continue
    lassign [$term getAvgXY] found other_x other_y
    set length [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$length < $distance} {
      set distance $length
      set nearest [$term getName]
    }
  }
  if {$nearest eq ""} {
    error "CTS: [$inst getName] has no register on [$net getName]"
  }
  lappend ::sram_clock_pins [$inst getName] $nearest
  $pin disconnect
  puts "CTS: [$inst getName] clock off [$net getName], later on the net of $nearest"
}

set_wire_rc -clock -layer M5

# SCAN CLOCK TREE
# The functional constraints stop scan_clk, so placement buffered its net as data, a chain of
# eight buffers along the lanes that put the lanes' scan flops 260 ps behind the top's in shift
# mode. Those buffers are taken out here and scan_clk is declared for the tree builder alone, so
# that it gets a tree to the lanes' scan_clk pins balanced on their own insertion delay. The
# constraints are read afresh after the tree.
proc scan_clock_buffers {net} {
  set found {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found $inst
      lappend found {*}[scan_clock_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set scan_clock_net [[$block findBTerm scan_clk] getNet]
set removed 0
foreach buffer [scan_clock_buffers $scan_clock_net] {
  set output [[$buffer findITerm Y] getNet]
  foreach term [$output getITerms] {
    if {[$term isInputSignal]} {
      $term disconnect
      $term connect $scan_clock_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr removed
}
puts "CTS: $removed placement buffers taken off scan_clk"

source $::env(PROJECT_DIR)/constraints/cicada_clocks.tcl
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
