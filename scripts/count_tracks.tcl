# HORIZONTAL TRACKS AT EACH CUT
# A track counts where no macro obstruction or supply stripe on its layer covers the cut.
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc blockages {layer x} {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] eq $layer} {
        lappend spans [list [$box yMin] [$box yMax]]
        break
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$x >= [$box xMin] && $x <= [$box xMax]} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  return [lsort -integer -index 0 $spans]
}

foreach cut $::env(CUTS) {
  set x [ord::microns_to_dbu $cut]
  set counts {}
  foreach name {M2 M4 M6} {
    set layer [$tech findLayer $name]
    set spans [blockages $layer $x]
    set free 0
    set next 0
    foreach y [lsort -integer [[$block findTrackGrid $layer] getGridY]] {
      while {$next < [llength $spans] && [lindex $spans $next 1] < $y} { incr next }
      set covered 0
      for {set index $next} {$index < [llength $spans] && [lindex $spans $index 0] <= $y} {incr index} {
        if {[lindex $spans $index 1] >= $y} { set covered 1; break }
      }
      if {!$covered} { incr free }
    }
    lappend counts "$name $free"
  }
  puts [format "cut x = %7.2f um: %s" $cut [join $counts ", "]]
}
