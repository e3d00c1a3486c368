# CELL FIGURES
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)
set block [ord::get_db_block]

set cells 0
set area 0.0
set macros 0
set physical 0
set threshold [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] ne "CORE"} {
    incr physical
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr threshold $vt
  }
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set report [open $::env(REPORT) w]
puts $report [format "%-22s %10d" cells $cells]
puts $report [format "%-22s %10d" flops [llength [all_registers -edge_triggered]]]
puts $report [format "%-22s %10d" "physical cells" $physical]
puts $report [format "%-22s %10d" macros $macros]
puts $report [format "%-22s %10.1f" "cell area um2" $area]
puts $report [format "%-22s %10.1f" "core area um2" $core_area]
foreach vt {L R SL} {
  puts $report [format "%-22s %9.1f%%" "share ${vt}VT" [expr {100.0 * [dict get $threshold $vt] / max($cells, 1)}]]
}
close $report
