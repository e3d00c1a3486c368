# PASS-THROUGH REPEATERS
# Each bit of the pass-through crosses about 330 um from its first stage in the west region to
# the inverter in front of its second stage in the east region. Left to the repair, the crossing
# was buffered as an M2 and M3 wire of 32 ohm/um, about seven buffers a bit. It is routed on M4
# and M6 (12 to 20 ohm/um, 0.18 fF/um), so a few repeaters carry it. They are put in ahead of
# the timing-driven placement, which buffers such wires itself, at the bit's height, and their
# wires are kept from the repairs, so that every bit gets the planned buffering.
set block [ord::get_db_block]
set repeater_cell $::env(PASS_REPEATER_CELL)
set repeaters $::env(PASS_REPEATERS)

# COLUMNS
# Each stage of repeaters keeps to a column 10 um wide in the channel between two SRAMs that lies
# nearest to its share of the crossing, so that no repeater is pushed round a macro and the
# placer can't gather a bit's repeaters at one end.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box xMax]]
  }
}
set srams [lsort -integer -index 0 $srams]
set channels {}
for {set index 1} {$index < [llength $srams]} {incr index} {
  set left [lindex $srams [expr {$index - 1}] 1]
  set right [lindex $srams $index 0]
  if {$right - $left >= [ord::microns_to_dbu 20.0]} {
    lappend channels [expr {($left + $right) / 2}]
  }
}
if {[llength $channels] == 0} {
  error "Pass-through repeaters: no channel of 20 um between the SRAMs"
}
proc nearest_channel {x} {
  upvar channels channels
  set best [lindex $channels 0]
  foreach channel $channels {
    if {abs($channel - $x) < abs($best - $x)} {
      set best $channel
    }
  }
  return $best
}

# The cells have no place yet, so the ends are the middles of the two stage regions at the height
# of the bit's west pin, which its east pin shares.
proc region_box {name} {
  set region [[ord::get_db_block] findRegion $name]
  if {$region eq "NULL"} {
    error "Pass-through repeaters: no region $name"
  }
  return [lindex [$region getBoundaries] 0]
}
set west_box [region_box pass_west]
set east_box [region_box pass_east]
set near_x [expr {([$west_box xMin] + [$west_box xMax]) / 2}]
set far_x [expr {([$east_box xMin] + [$east_box xMax]) / 2}]

# The first stage's flop can't drive the 120 um to the first channel within the slew limit, so
# the first repeater of each bit joins the first stage's own region, at its east side.
set core [$block getCoreArea]
set half_width [ord::microns_to_dbu 5.0]
set column(0) [expr {[$west_box xMax] - [ord::microns_to_dbu 2.0]}]
set group(0) [$block findGroup pass_west]
for {set step 1} {$step <= $repeaters} {incr step} {
  set column($step) [nearest_channel [expr {$near_x + ($far_x - $near_x) * $step / ($repeaters + 1)}]]
  set region [odb::dbRegion_create $block pass_repeaters_$step]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$column($step) - $half_width}] [$core yMin] [expr {$column($step) + $half_width}] [$core yMax]
  set group($step) [odb::dbGroup_create $region pass_repeaters_$step]
  puts "Pass-through repeaters: stage $step in the column at x = [ord::dbu_to_microns $column($step)] um"
}

set bits 0
set inserted 0
foreach inst [$block getInsts] {
  if {![string match {u_pass_through.west_*} [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set output [$inst findITerm QN]
  set input [$inst findITerm D]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
  set pins [[$input getNet] getBTerms]
  if {[llength $pins] != 1} {
    error "Pass-through repeaters: [$inst getName] takes no input pin directly"
  }
  set pin_box [[lindex [[lindex $pins 0] getBPins] 0] getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # The far loads are the inverters in front of the second stage
  set loads {}
  foreach term [[$output getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
  }
  if {[llength $loads] == 0} continue

  set chain {}
  for {set step $repeaters} {$step >= 0} {incr step -1} {
    set x $column($step)
    set buffer [insert_buffer -buffer_cell $repeater_cell -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name pass_repeater -net_name pass_repeater]
    $group($step) addInst [$block findInst [$buffer getName]]
    lappend chain $buffer
    set loads [list "[$buffer getName]/A"]
    incr inserted
  }
  foreach buffer $chain {
    $buffer setDoNotTouch 1
    [[$buffer findITerm Y] getNet] setDoNotTouch 1
  }
  incr bits
}
if {$bits == 0} {
  error "Pass-through repeaters: no first-stage register drives the east half"
}
puts "Pass-through repeaters: $inserted $repeater_cell on $bits bits"
