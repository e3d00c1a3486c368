source [file join [file dirname [info script]] lane_row.tcl]

# LANES
for {set lane 0} {$lane < 8} {incr lane} {
  place_macro -macro_name u_lane$lane -location [list [lane_left $lane] $::lane_bottom] -orientation R0 -exact
}

# LANE CHANNELS
# The channels between the lanes carry wires only. Without a blockage the placer filled them
# with framer and CRC logic, whose nets then crowded the channel mouths and the strip above the
# lanes. Each channel is blocked from the lane bottoms to the lane tops, and the rows below the
# lanes stay open for the PHY port buffers. The row cut beside each lane holds an end cap, which
# must stay outside the blockage, so the blockage starts 0.2 um beyond it.
set block [ord::get_db_block]
set lane_top [expr {$::lane_bottom + $::lane_height}]
set inset [expr {$::env(MACRO_ROWS_HALO_X) + 0.2}]
for {set lane 0} {$lane < 7} {incr lane} {
  set west [expr {[lane_left $lane] + $::lane_width + $inset}]
  set east [expr {[lane_left [expr {$lane + 1}]] - $inset}]
  set channel [list $west $::lane_bottom $east $lane_top]
  odb::dbBlockage_create $block {*}[lmap value $channel {ord::microns_to_dbu $value}]
}

# REPLAY SRAMS
# Column j holds the words of lanes 2j and 2j+1 and stands above them. Its row 0 macro is
# mirrored over the west lane and its row 1 macro sits over the east lane, so that the pins of
# both face the channel between them, where the replay data registers go.
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
for {set column 0} {$column < 4} {incr column} {
  set west [lane_left [expr {2 * $column}]]
  set east [expr {[lane_left [expr {2 * $column + 1}]] + $::lane_width - $sram_width}]
  place_macro -macro_name "u_replay_buffer.g_column\[$column\].u_row0.u_macro" -location [list $west $::sram_bottom] -orientation MY -exact
  place_macro -macro_name "u_replay_buffer.g_column\[$column\].u_row1.u_macro" -location [list $east $::sram_bottom] -orientation R0 -exact
}

# The macros are final, so the flow's macro placer leaves them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}

# PLACEMENT REGIONS
# The pass-through's first stage stays in the west margin and its second in the east margin, so
# the bus crosses the block once, register to register. deskew_release stays at the middle of the
# lane row's north edge, equally far from every lane. Other cells may share these regions.
proc place_group {name patterns box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "Region $name: $members cells"
}

# The stage regions stand 15 um wide just outside the lane row, so that the crossing between the
# stages is no longer than the lane row (about 330 um) and each pin wire stays under 60 um.
set pass_width 15.0
set row_right [expr {[lane_left 7] + $::lane_width}]
place_group pass_west {u_pass_through.west_*} [list [expr {$::lane_row_left - 1.0 - $pass_width}] $::core_bottom [expr {$::lane_row_left - 1.0}] $::core_top]
place_group pass_east {u_pass_through.east_*} [list [expr {$row_right + 1.0}] $::core_bottom [expr {$row_right + 1.0 + $pass_width}] $::core_top]

# Synthesis puts an inverter between the stages of every bit, because the scan flops give QN
# only. Left free, the placer scattered these inverters over the block and the repair strung
# the crossing through them (one bit snaked 1,100 ps long). Each one joins the second stage.
set east_group [$block findGroup pass_east]
set inverters 0
foreach inst [$block getInsts] {
  if {![string match {u_pass_through.east_*} [$inst getName]]} continue
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  foreach term [[$data getNet] getITerms] {
    set driver [$term getInst]
    if {[$term isOutputSignal] && [string match INV* [[$driver getMaster] getName]]} {
      $east_group addInst $driver
      incr inverters
    }
  }
}
puts "Region pass_east: $inverters inverters between the stages"

set row_middle [expr {([lane_left 3] + $::lane_width + [lane_left 4]) / 2.0}]
place_group deskew {u_deskew_release.*} [list [expr {$row_middle - 15.0}] $lane_top [expr {$row_middle + 15.0}] $::sram_bottom]
