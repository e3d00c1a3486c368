# CHECKS
# The run fails on a constraint that matches nothing, an unconstrained endpoint, an illegal macro
# or an unconnected supply pin.
set failures {}

# QUERIES
# Every object query of the constraints is recorded, so that one that finds nothing fails here.
set empty_queries {}
foreach query {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
  rename ::$query ::original_$query
  proc ::$query {args} [format {
    set found [::original_%1$s {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "%1$s $args"
    }
    return $found
  } $query]
}

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)
read_sdc $::env(SDC)

foreach query $empty_queries {
  lappend failures "constraint matches nothing: $query"
}

# ENDPOINTS
set setup_report $::env(REPORT).setup
check_setup -unconstrained_endpoints -no_clock -verbose > $setup_report
set channel [open $setup_report]
set setup_text [read $channel]
close $channel
# A register clock pin that case analysis holds constant belongs to the clock of the other mode
# (the lanes' scan_clk in functional mode), so it is left out.
set findings {}
set section ""
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} continue
  if {![regexp {^  (\S+)$} $line -> name]} continue
  if {[string match "unclocked register*" $section] && [sta::pin_sim_logic_value [get_pins $name]] in {0 1}} continue
  lappend findings "$section: $name"
}
if {[llength $findings] > 0 || [regexp {no clock} $setup_text]} {
  lappend failures "unconstrained or unclocked endpoints:\n[join $findings \n]\n$setup_text"
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro [$inst getName] is not placed"
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply net $net: $message"
  }
}

# RESULT
set report [open $::env(REPORT) w]
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "CHECK FAILED" : "CHECK PASSED"}]
close $report
if {[llength $failures]} {
  puts "check_placed: [llength $failures] failures, see $::env(REPORT)"
  exit 1
}
puts "check_placed: passed"
