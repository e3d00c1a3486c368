# LANE ROW
# The eight lanes sit in a row on the south edge of the core in PHY lane order, u_lane0 at the
# west. Lane origins lie on a 1.728 um grid, which holds whole sites and whole M4 to M7 tracks,
# so the lanes' own tracks line up with the top's. A pitch of 23 grid steps leaves channels of
# 8.96 um. The row is centred on the core and stands 4.32 um above its bottom, which leaves rows
# below the lanes for the PHY port buffers.
set ::lane_grid 1.728
set ::lane_pitch [expr {23 * $::lane_grid}]
set ::lane_master [[ord::get_db] findMaster pcs_lane]
set ::lane_width [ord::dbu_to_microns [$::lane_master getWidth]]
set ::lane_height [ord::dbu_to_microns [$::lane_master getHeight]]

set core [[ord::get_db_block] getCoreArea]
set ::core_left [ord::dbu_to_microns [$core xMin]]
set ::core_bottom [ord::dbu_to_microns [$core yMin]]
set ::core_right [ord::dbu_to_microns [$core xMax]]
set ::core_top [ord::dbu_to_microns [$core yMax]]
set row_width [expr {7 * $::lane_pitch + $::lane_width}]
set centred [expr {$::core_left + ($::core_right - $::core_left - $row_width) / 2.0}]
set ::lane_row_left [expr {round($centred / $::lane_grid) * $::lane_grid}]
set ::lane_bottom [expr {$::core_bottom + 4.32}]

proc lane_left {lane} {
  return [expr {$::lane_row_left + $lane * $::lane_pitch}]
}

# SRAM ROW
# The SRAMs stand 7.83 um above the lanes, on the 4.32 um grid that holds whole rows and M4 to
# M7 tracks, which leaves room for the lanes' north pins to turn into the channels.
set ::sram_bottom [expr {ceil(($::lane_bottom + $::lane_height + 7.5) / 4.32) * 4.32}]
