# LANE ROW
# Lanes u_lane0 to u_lane7 stand west to east in one row on the south edge, unturned, with
# channels of at most 10 um.
set lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
  set inst [$block findInst u_lane$lane]
  if {$inst eq "NULL"} {
    fail "u_lane$lane is missing"
    continue
  }
  lappend lanes $inst
  if {[$inst getOrient] ne "R0"} { fail "u_lane$lane is turned [$inst getOrient]" }
  if {[um [expr {[[$inst getBBox] yMin] - [$core yMin]}]] > 5.0} { fail "u_lane$lane is not on the south edge" }
}
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$channel < 0.0 || $channel > 10.0} {
    fail [format "channel of %.2f um east of %s" $channel [$west getName]]
  }
  if {[[$west getBBox] yMin] != [[$east getBBox] yMin]} { fail "[$east getName] is out of the row" }
}
set first_channel [expr {[[[lindex $lanes 1] getBBox] xMin] - [[[lindex $lanes 0] getBBox] xMax]}]
note [format "lane channels %.2f um" [um $first_channel]]

# SRAM COLUMNS
# Column j stands above lanes 2j and 2j+1: row 0 mirrored over the west lane and row 1 unturned
# over the east lane, so that the pins of both face the channel between them.
set lane_top [[[lindex $lanes 0] getBBox] yMax]
for {set column 0} {$column < 4} {incr column} {
  set row0 [$block findInst "u_replay_buffer.g_column\[$column\].u_row0.u_macro"]
  set row1 [$block findInst "u_replay_buffer.g_column\[$column\].u_row1.u_macro"]
  if {$row0 eq "NULL" || $row1 eq "NULL"} {
    fail "SRAM column $column is missing"
    continue
  }
  if {[$row0 getOrient] ne "MY"} { fail "column $column row 0 is [$row0 getOrient], not MY" }
  if {[$row1 getOrient] ne "R0"} { fail "column $column row 1 is [$row1 getOrient], not R0" }
  set west_lane [[lindex $lanes [expr {2 * $column}]] getBBox]
  set east_lane [[lindex $lanes [expr {2 * $column + 1}]] getBBox]
  set box0 [$row0 getBBox]
  set box1 [$row1 getBBox]
  if {[$box0 xMin] < [$west_lane xMin] || [$box0 xMax] > [$west_lane xMax]} { fail "column $column row 0 is not above lane [expr {2 * $column}]" }
  if {[$box1 xMin] < [$east_lane xMin] || [$box1 xMax] > [$east_lane xMax]} { fail "column $column row 1 is not above lane [expr {2 * $column + 1}]" }
  if {[$box0 yMin] < $lane_top || [$box1 yMin] < $lane_top} { fail "SRAM column $column overlaps the lane row" }
  note [format "SRAM column %d: pin channel %.2f um" $column [um [expr {[$box1 xMin] - [$box0 xMax]}]]]
}

# KEEP-OUTS
# No standard cell may overlap a macro.
set overlaps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set outline [$macro getBBox]
    if {[$box xMin] < [$outline xMax] && [$outline xMin] < [$box xMax] && [$box yMin] < [$outline yMax] && [$outline yMin] < [$box yMax]} {
      incr overlaps
    }
  }
}
if {$overlaps} { fail "$overlaps cells overlap macros" }

# TOP PINS
# Each lane's PHY pins lie below the lane, its flit bytes above it within one lane pitch, and
# clocks, resets, flit controls, AXI4-Lite and test pins in the middle third of the north edge.
for {set lane 0} {$lane < [llength $lanes]} {incr lane} {
  set box [[lindex $lanes $lane] getBBox]
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
    foreach name [list "phy_rx_data\[$bit\]" "phy_tx_data\[$bit\]"] {
      set x [dict get $pin_positions $name]
      if {$x < [$box xMin] || $x > [$box xMax]} { fail "$name is not below u_lane$lane" }
    }
    foreach name [list "rx_flit_data\[$bit\]" "tx_flit_data\[$bit\]"] {
      set x [dict get $pin_positions $name]
      if {$x < [$box xMin] - [ord::microns_to_dbu 10.0] || $x > [$box xMax] + [ord::microns_to_dbu 10.0]} {
        fail "$name is not above u_lane$lane"
      }
    }
  }
}
set third [expr {[$die dx] / 3}]
dict for {name x} $pin_positions {
  if {[regexp {^(core_clk|cfg_clk|scan_clk|core_rst_n|cfg_rst_n|s_axi_|scan_|rx_flit_(valid|last|ready)|tx_flit_(valid|last|ready))} $name]} {
    if {$x < [$die xMin] + $third || $x > [$die xMax] - $third} { fail "$name is outside the middle of the north edge" }
  }
}

# PASS-THROUGH AND DESKEW RELEASE
# The first pass-through stage lies in the west quarter and the second in the east quarter.
# deskew_release lies within 40 um of the middle of the lane row's north edge.
if {$stage eq "place"} {
  proc mean_x {pattern} {
    set total 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]]} {
        set total [expr {$total + [um [lindex [$inst getLocation] 0]]}]
        incr count
      }
    }
    return [expr {$count ? $total / $count : -1.0}]
  }
  set width [um [$die dx]]
  set west [mean_x {u_pass_through.west_*}]
  set east [mean_x {u_pass_through.east_*}]
  note [format "pass-through stages at x = %.1f and %.1f um" $west $east]
  if {$west < 0.0 || $west > $width / 4.0} { fail "first pass-through stage is not in the west quarter" }
  if {$east < 0.0 || $east < 3.0 * $width / 4.0} { fail "second pass-through stage is not in the east quarter" }
  set row_middle [um [expr {([[[lindex $lanes 0] getBBox] xMin] + [[[lindex $lanes end] getBBox] xMax]) / 2}]]
  set release [mean_x {u_deskew_release.*}]
  note [format "deskew_release at x = %.1f um, row middle %.1f um" $release $row_middle]
  if {abs($release - $row_middle) > 40.0} { fail "deskew_release is not at the middle of the lane row" }
}
