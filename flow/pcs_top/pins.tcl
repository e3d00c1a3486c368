source [file join [file dirname [info script]] lane_row.tcl]

proc bus {name} {
  set bits {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$port getName] -> bit]} {
      lappend bits [list $bit [$port getName]]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# PHY PINS
# Each lane's PHY pins sit on the south edge right below the lane's own pins, so every PHY
# wire runs straight up. tx_clk and tx_rst_n sit below the channel between lanes 3 and 4.
set lane_pin_names [concat [bits phy_rx_data 0 63] rx_clk rx_rst_n [bits phy_tx_data 0 63]]
for {set lane 0} {$lane < 8} {incr lane} {
  foreach lane_pin $lane_pin_names {
    set box [[lindex [[$::lane_master findMTerm $lane_pin] getMPins] 0] getBBox]
    set x [expr {[lane_left $lane] + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    if {[regexp {^phy_(rx|tx)_data\[(\d+)\]$} $lane_pin -> side bit]} {
      set top_pin "phy_${side}_data\[[expr {64 * $lane + $bit}]\]"
    } else {
      set top_pin "$lane_pin\[$lane\]"
    }
    place_pin -pin_name $top_pin -layer M5 -location [list $x 0.0] -pin_size {0.024 0.4} -force_to_die_boundary
  }
}
set middle [expr {([lane_left 3] + $::lane_width + [lane_left 4]) / 2.0}]
place_pin -pin_name tx_clk -layer M5 -location [list [expr {$middle - 0.48}] 0.0] -pin_size {0.024 0.4} -force_to_die_boundary
place_pin -pin_name tx_rst_n -layer M5 -location [list [expr {$middle + 0.48}] 0.0] -pin_size {0.024 0.4} -force_to_die_boundary

# NORTH PINS
# The flit bytes of each lane sit above that lane, the receive and transmit bits interleaved.
# Clocks, resets, flit controls, AXI4-Lite and test pins gather at the middle, so the lane slices
# of the west half move west and those of the east half move east to make room.
proc place_north {pins centre step} {
  set first [expr {$centre - $step * ([llength $pins] - 1) / 2.0}]
  set index 0
  foreach pin $pins {
    set x [expr {round(($first + $step * $index - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $pin -layer M5 -location [list $x $::north_edge] -pin_size {0.024 0.4} -force_to_die_boundary
    incr index
  }
}
set ::north_edge $die_height

set middle_pins [concat \
  core_clk core_rst_n cfg_clk cfg_rst_n \
  rx_flit_valid rx_flit_last rx_flit_ready tx_flit_valid tx_flit_last tx_flit_ready \
  [lsearch -all -inline [lmap port [[ord::get_db_block] getBTerms] {$port getName}] s_axi_*] \
  scan_clk scan_mode scan_en [bus scan_in] [bus scan_out]]
set middle_width [expr {0.144 * [llength $middle_pins]}]
set slice_shift [expr {max(0.0, ($middle_width - ($::lane_pitch - 0.144 * 128)) / 2.0 + 1.0)}]
place_north $middle_pins $middle 0.144

for {set lane 0} {$lane < 8} {incr lane} {
  set slice {}
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
    lappend slice "rx_flit_data\[$bit\]" "tx_flit_data\[$bit\]"
  }
  set centre [expr {[lane_left $lane] + $::lane_width / 2.0 + ($lane < 4 ? -$slice_shift : $slice_shift)}]
  place_north $slice $centre 0.144
}

# PASS-THROUGH PINS
# The bus enters on the west edge and leaves on the east edge, bit for bit at the same height,
# on M4 tracks spread over the height above the lane row. The lanes leave the top no horizontal
# layer, so a bit whose pins sat beside them had to climb to the strip above the lanes and come
# down again, and missed the cycle by up to 630 ps.
set pass_in [concat [bus pt_in_data] pt_in_valid]
set pass_out [concat [bus pt_out_data] pt_out_valid]
set pass_bottom [expr {$::lane_bottom + $::lane_height + 1.0}]
set step [expr {floor(($::core_top - $pass_bottom) / [llength $pass_in] / 0.048) * 0.048}]
set index 0
foreach in_pin $pass_in out_pin $pass_out {
  set y [expr {round(($pass_bottom + $step * $index - 0.012) / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name $in_pin -layer M4 -location [list 0.0 $y] -pin_size {0.4 0.024} -force_to_die_boundary
  place_pin -pin_name $out_pin -layer M4 -location [list $die_width $y] -pin_size {0.4 0.024} -force_to_die_boundary
  incr index
}

# Every port must have a place above.
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] ni {POWER GROUND} && [llength [$port getBPins]] == 0} {
    error "Pins: [$port getName] has no place"
  }
}
puts "Pins: [llength [[ord::get_db_block] getBTerms]] ports placed, flit slices moved out by [format %.2f $slice_shift] um"
