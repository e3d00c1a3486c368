# One PHY pin moved to the north edge and one core pin dropped to M4
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]

proc move_pin {name layer box} {
  set port [[ord::get_db_block] findBTerm $name]
  odb::dbBPin_destroy [lindex [$port getBPins] 0]
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $layer {*}$box
  $pin setPlacementStatus PLACED
}

set box [lindex [[lindex [[$block findBTerm {phy_rx_data[0]}] getBPins] 0] getBoxes] 0]
move_pin {phy_rx_data[0]} [$box getTechLayer] [list [$box xMin] [expr {[$die yMax] - 400}] [$box xMax] [$die yMax]]
set box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
move_pin core_clk [$tech findLayer M4] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
