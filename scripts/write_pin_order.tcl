set layout $::env(LAYOUT)
if {[file extension $layout] eq ".def"} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set failures {}

# EDGES
# A pin belongs to the die edge nearest its shape. Pins run west to east on the north and south
# edges and south to north on the east and west edges.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [llength [[lindex $pins 0] getBoxes]] == 0} {
    lappend failures "pin $name has no shape"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set distances [dict create \
    north [expr {[$die yMax] - [$box yMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    west [expr {[$box xMin] - [$die xMin]}]]
  set edge north
  dict for {side distance} $distances {
    if {$distance < [dict get $distances $edge]} {
      set edge $side
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set position [expr {$edge in {north south} ? $x : $y}]
  lappend rows [list $edge $position $name [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y]
}
if {[llength $rows] == 0} {
  lappend failures "no signal pins in $layout"
}

# TABLE
set report [open $::env(REPORT) w]
puts $report [format "%-6s %5s  %-28s %-6s %-5s %10s %10s" edge index pin direction layer "x um" "y um"]
set counts {}
foreach edge {north east south west} {
  set index 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge position name direction layer x y
    puts $report [format "%-6s %5d  %-28s %-6s %-5s %10.3f %10.3f" $edge $index $name $direction $layer [expr {$x / $microns}] [expr {$y / $microns}]]
    incr index
  }
  lappend counts "$edge $index"
}
close $report
puts "check_pin_order: [llength $rows] signal pins of [$block getName] ([join $counts {, }])"
foreach failure $failures {
  puts "check_pin_order: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
