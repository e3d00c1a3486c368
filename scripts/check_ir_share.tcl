package require json

set rails $::env(IR_RAILS)
set total_limit $::env(IR_TOTAL_SHARE)
set failures {}

# SIGN-OFF REPORTS
# Each level's drop per rail is taken from its own sign-off report exactly as the ir check printed
# it. A report of another design, or one whose ir check did not run, counts as missing.
proc read_drops {level path} {
  global rails failures
  set drops [dict create]
  if {[catch {open $path} channel]} {
    lappend failures "$level: no sign-off report at $path"
    return $drops
  }
  set text [read $channel]
  close $channel
  if {[catch {json::json2dict $text} report]} {
    lappend failures "$level: $path is not a readable report"
    return $drops
  }
  if {![dict exists $report top] || [dict get $report top] ne $level} {
    lappend failures "$level: $path is not a report of $level"
    return $drops
  }
  if {![dict exists $report checks ir]} {
    lappend failures "$level: the ir check did not run in $path"
    return $drops
  }
  set check [dict get $report checks ir]
  set status [expr {[dict exists $check status] ? [dict get $check status] : "none"}]
  if {$status ni {pass fail}} {
    lappend failures "$level: the ir check has status $status in $path"
    return $drops
  }
  set items [expr {[dict exists $check items] ? [dict get $check items] : {}}]
  foreach rail $rails {
    set found 0
    foreach item $items {
      if {[dict get $item name] ne "drop/$rail"} continue
      set found 1
      if {[regexp {^\s*([0-9.]+(?:[eE][-+]?[0-9]+)?) %} [dict get $item text] -> drop]} {
        dict set drops $rail $drop
      } else {
        lappend failures "$level: can't read the drop of $rail from \"[dict get $item text]\""
      }
    }
    if {!$found} {
      lappend failures "$level: no drop for rail $rail in $path"
    }
  }
  return $drops
}

set lane_drops [read_drops pcs_lane $::env(LANE_IR_REPORT)]
set top_drops [read_drops pcs_top $::env(TOP_IR_REPORT)]

# SHARES
set report [open $::env(REPORT) w]
puts $report [format "%-6s %10s %7s %10s %7s %10s %7s" rail "pcs_lane %" limit "pcs_top %" limit "sum %" limit]
foreach rail $rails {
  set row [list $rail]
  set sum 0.0
  set complete 1
  foreach level {pcs_lane pcs_top} drops [list $lane_drops $top_drops] share [list $::env(LANE_IR_SHARE) $::env(TOP_IR_SHARE)] {
    if {![dict exists $drops $rail]} {
      lappend row - $share
      set complete 0
      continue
    }
    set drop [dict get $drops $rail]
    lappend row $drop $share
    set sum [expr {$sum + $drop}]
    if {$drop > $share} {
      lappend failures "$level: $rail drops $drop %, over its share of $share %"
    }
  }
  if {$complete} {
    lappend row [format "%.5f" $sum] $total_limit
    if {$sum > $total_limit} {
      lappend failures "$rail: the levels' drops add up to [format "%.5f" $sum] %, over the limit of $total_limit %"
    }
  } else {
    lappend row - $total_limit
  }
  puts $report [format "%-6s %10s %7s %10s %7s %10s %7s" {*}$row]
}

# RESULT
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "check_ir_share: FAIL $failure"
}
close $report
if {[llength $failures]} {
  exit 1
}
puts "check_ir_share: passed"
