# LAYOUT
# A level is read from its database, or from a DEF with the LEFs that it was made with.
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
set level $::env(LEVEL)
set limit $::env(SLVT_LIMIT)
set failures {}

proc square_microns {width height} {
  return [expr {[ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
}

proc aspect {width height} {
  if {$width >= $height} {
    return [format "%.2f:1" [expr {double($width) / $height}]]
  }
  return [format "1:%.2f" [expr {double($height) / $width}]]
}

# CELLS
# Cells are counted as sign-off counts placed cells: every standard cell but fill and decap (LEF
# class CORE SPACER), taps (CORE WELLTAP) and end caps (ENDCAP). Hardened blocks and SRAMs are
# macros.
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [square_microns [$master getWidth] [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr macros [$master getName]
    continue
  }
  set type [$master getType]
  if {$type eq "CORE_SPACER"} continue
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [square_microns [$core dx] [$core dy]]
if {$cells == 0} {
  lappend failures "$level: no standard cells found in $layout"
}
# Without rows the database gives the die as the core, so a layout without rows is refused.
if {[$die dx] <= 0 || [$die dy] <= 0 || [llength [$block getRows]] == 0} {
  lappend failures "$level: no die outline or no rows in $layout"
  set core_area 0.0
}

# REPORT
set report [open $::env(REPORT) w]
puts $report "$level ([file tail $layout])"
puts $report ""
puts $report "Cells are every standard cell but fill, decap, taps and end caps, as in sign-off's placed cells."
puts $report ""
puts $report [format "%-26s %12d" cells $cells]
puts $report [format "%-26s %12d" "SLVT cells" $slvt]
if {$cells > 0} {
  set share [expr {100.0 * $slvt / $cells}]
  puts $report [format "%-26s %12.1f %%   limit %.1f %%" "SLVT share" $share $limit]
  if {$share > $limit} {
    lappend failures [format "%s: SLVT share %.1f %% over the limit of %.1f %%" $level $share $limit]
  }
}
puts $report [format "%-26s %12.1f" "cell area um2" $cell_area]
puts $report [format "%-26s %12.1f" "tap and end cap area um2" $tap_area]
puts $report [format "%-26s %12.1f" "macro area um2" $macro_area]
dict for {name count} $macros {
  puts $report [format "%-26s %12d" "  $name" $count]
}
if {$core_area > 0.0} {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts $report [format "%-26s %12.1f %%   planned %.1f %%" utilization $utilization $::env(PLANNED_UTILIZATION)]
  puts $report [format "%-26s %12.1f %%" "utilization with taps" [expr {$utilization + 100.0 * $tap_area / $core_area}]]
}
if {[$die dx] > 0 && [$die dy] > 0 && $core_area > 0.0} {
  puts $report [format "%-26s %12s   aspect %s" "die um" [format "%.3f x %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]] [aspect [$die dx] [$die dy]]]
  puts $report [format "%-26s %12s   aspect %s   planned about %s" "core um" [format "%.3f x %.3f" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]] [aspect [$core dx] [$core dy]] $::env(PLANNED_ASPECT)]
}
if {$cells > 0 && $core_area > 0.0} {
  puts "check_shares: $level [format "%.1f" $share] % SLVT, utilization [format "%.1f" $utilization] % (planned $::env(PLANNED_UTILIZATION) %), core aspect [aspect [$core dx] [$core dy]]"
}

# WHOLE BLOCK
# At the top, each instance of the hardened lane counts with the lane's own figures, read back
# from the lane's report.
if {[info exists ::env(LANE_SHARES)]} {
  set lane_master $::env(LANE_MASTER)
  set lane_cells ""
  set lane_slvt ""
  if {[catch {open $::env(LANE_SHARES)} channel]} {
    lappend failures "$level: can't read the lane's report $::env(LANE_SHARES)"
  } else {
    foreach line [split [read $channel] "\n"] {
      regexp {^cells\s+(\d+)$} $line -> lane_cells
      regexp {^SLVT cells\s+(\d+)$} $line -> lane_slvt
    }
    close $channel
  }
  set copies [expr {[dict exists $macros $lane_master] ? [dict get $macros $lane_master] : 0}]
  if {$lane_cells eq "" || $lane_slvt eq "" || $lane_cells == 0} {
    lappend failures "$level: no cell counts in the lane's report $::env(LANE_SHARES)"
  } elseif {$copies == 0} {
    lappend failures "$level: no instance of $lane_master in $layout"
  } else {
    set block_cells [expr {$copies * $lane_cells + $cells}]
    set block_slvt [expr {$copies * $lane_slvt + $slvt}]
    set block_share [expr {100.0 * $block_slvt / $block_cells}]
    puts $report ""
    puts $report "Whole block: $copies copies of $lane_master and the top's own cells."
    puts $report ""
    puts $report [format "%-26s %12d" "block cells" $block_cells]
    puts $report [format "%-26s %12d" "block SLVT cells" $block_slvt]
    puts $report [format "%-26s %12.1f %%   limit %.1f %%" "block SLVT share" $block_share $limit]
    puts "check_shares: whole block [format "%.1f" $block_share] % SLVT of $block_cells cells"
    if {$block_share > $limit} {
      lappend failures [format "whole block: SLVT share %.1f %% over the limit of %.1f %%" $block_share $limit]
    }
  }
}

# RESULT
if {[llength $failures]} {
  puts $report ""
}
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "check_shares: FAIL $failure"
}
close $report
if {[llength $failures]} {
  exit 1
}
