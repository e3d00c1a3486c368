# The first pass-through input moved to the east edge and one AXI4-Lite pin raised to M6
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

set box [lindex [[lindex [[$block findBTerm {pt_in_data[0]}] getBPins] 0] getBoxes] 0]
move_pin {pt_in_data[0]} [$box getTechLayer] [list [expr {[$die xMax] - 400}] [$box yMin] [$die xMax] [$box yMax]]
set box [lindex [[lindex [[$block findBTerm s_axi_awvalid] getBPins] 0] getBoxes] 0]
move_pin s_axi_awvalid [$tech findLayer M6] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
