# PIN ORDER
# PHY pins sit on the south edge and core pins on the north, each group in the order listed
# from west to east. The top places its own PHY pins in the same order below each lane.
proc bus {name} {
  set bits {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$port getName] -> bit]} {
      lappend bits [list $bit [$port getName]]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set south_pins [concat [bus phy_rx_data] rx_clk rx_rst_n tx_clk [bus phy_tx_data]]

set north_pins [concat \
  scan_clk scan_mode scan_en [bus scan_in] [bus scan_out] \
  [bus cfg_lane_id] cfg_lane_enable [bus cfg_marker_period] \
  stat_locked stat_rx_reset stat_lane_id_error stat_tx_underflow \
  tx_rst_n tx_lane_start \
  [bus rx_lane_data] rx_lane_marker rx_lane_valid rx_lane_full rx_lane_overflow \
  rx_lane_read rx_lane_hunt rx_lane_flush core_clk core_rst_n \
  tx_lane_write tx_lane_marker [bus tx_lane_count] tx_lane_full [bus tx_lane_data]]

# PLACEMENT
# Pins go on M5 tracks, evenly spread and centred on each edge.
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc place_edge {pins y die_width} {
  set track_offset 0.012
  set track_pitch 0.048
  set tracks [expr {int(($die_width - 1.0) / $track_pitch)}]
  set step [expr {$tracks / [llength $pins]}]
  set first [expr {($tracks - $step * ([llength $pins] - 1)) / 2}]
  set index 0
  foreach pin $pins {
    set x [expr {$track_offset + $track_pitch * ($first + $step * $index)}]
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.4} -force_to_die_boundary
    incr index
  }
  return $step
}

set south_step [place_edge $south_pins 0.0 $die_width]
set north_step [place_edge $north_pins $die_height $die_width]
set placed [concat $south_pins $north_pins]
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getName] ni $placed} {
    error "Pins: [$port getName] has no place in the pin order"
  }
}
puts "Pins: [llength $south_pins] south every $south_step tracks, [llength $north_pins] north every $north_step tracks"
