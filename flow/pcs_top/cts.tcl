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
