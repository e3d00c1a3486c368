package require json

# CLOCK GATES
# The kit's clock gates give the rising CLK to GCLK arc no condition and the falling arcs a when
# condition each. The timer turns an unconditioned arc off wherever another arc's condition is
# held true by a constant, so with the test enable tied high in shift mode no rising edge leaves
# a gate. The check therefore reads a copy of each library that holds a clock gate, with the
# conditions of the gates' timing groups removed, written to GATE_LIBERTY outside the package.
proc read_library_text {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} { zlib push gunzip $channel }
  set text [read $channel]
  close $channel
  return $text
}

proc without_gate_conditions {path folder} {
  set text [read_library_text $path]
  if {[string first clock_gating_integrated_cell $text] < 0} { return [list $path 0] }
  set copy [file join $folder [file tail [regsub {\.gz$} $path {}]]]
  set groups {}
  set gate 0
  set removed 0
  set lines {}
  foreach line [split $text "\n"] {
    set trimmed [string trim $line]
    if {[regexp {^cell\s*\(} $trimmed]} { set gate 0 }
    if {[regexp {^clock_gating_integrated_cell\s*:} $trimmed]} { set gate 1 }
    if {$gate && [lindex $groups end] eq "timing" && [regexp {^when\s*:} $trimmed]} {
      incr removed
      continue
    }
    lappend lines $line
    if {[regexp {^(\w+)\s*\(.*\{} $trimmed -> group]} {
      lappend groups $group
    } elseif {[string first "\{" $trimmed] >= 0} {
      lappend groups {}
    }
    foreach closing [regexp -all -inline {\}} $trimmed] {
      set groups [lrange $groups 0 end-1]
    }
  }
  if {!$removed} { error "$path holds a clock gate without a timing condition to remove" }
  file mkdir $folder
  set channel [open $copy.part w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  file rename -force $copy.part $copy
  return [list $copy $removed]
}

# PACKAGE
# One level, one mode and one corner, from the hand-off files alone.
set gate_libraries 0
foreach library $::env(LIB_FILES) {
  switch $::env(GATE_CONDITIONS) {
    keep { }
    remove {
      lassign [without_gate_conditions $library $::env(GATE_LIBERTY)] library removed
      if {$removed} {
        puts "check_handoff: [file tail $library] read with $removed clock gate conditions removed"
        incr gate_libraries
      }
    }
    default { error "GATE_CONDITIONS is $::env(GATE_CONDITIONS), not keep or remove" }
  }
  read_liberty $library
}
if {$::env(GATE_CONDITIONS) eq "remove" && !$gate_libraries} {
  error "no library in LIB_FILES holds a clock gate"
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# FIGURES (ps)
set mode $::env(MODE)
set corner $::env(CORNER)
set setup [worst_slack -max]
set hold [worst_slack -min]
set failures {}

# TOLERANCE
# The package's parasitics come from the router's extraction and sign-off extracts its own, so
# a figure may differ from the sign-off's by a share of its path's delay. The tolerance is a
# share of the shortest clock period of the mode.
set periods [lmap clock [all_clocks] {get_property $clock period}]
if {![llength $periods]} {
  lappend failures "the constraints define no clock"
  set periods 0.0
}
set tolerance [expr {$::env(TOLERANCE_SHARE) * [tcl::mathfunc::min {*}$periods]}]

# UNCONSTRAINED ENDPOINTS
# Every endpoint that the timer lists fails, but for two kinds:
# - a path from an input without a clock that a set_max_delay bound times with a finite slack
# - a pin of a block named in UNCLOCKED_BLOCKS, or an endpoint whose every start is such a pin,
#   where the block's view has no clock in this mode
with_output_to_variable listing {check_setup -verbose -unconstrained_endpoints}
set listed -1
set endpoints {}
foreach line [split $listing "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> listed]} continue
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend endpoints $name
    continue
  }
  lappend failures "unparsed line from the unconstrained endpoint check: $line"
}
if {$listed < 0 && [llength $endpoints]} {
  lappend failures "the unconstrained endpoint check listed endpoints without a count"
} elseif {$listed >= 0 && $listed != [llength $endpoints]} {
  lappend failures "the unconstrained endpoint check counted $listed endpoints and listed [llength $endpoints]"
}

proc on_unclocked_block {object} {
  if {![string match *_p_Pin $object]} { return 0 }
  set cell [get_cells -quiet -of_objects $object]
  return [expr {[llength $cell] && [get_property $cell ref_name] in $::env(UNCLOCKED_BLOCKS)}]
}

set unconstrained 0
set bounded {}
set block_pins 0
set block_fed 0

# The arrivals of the constrained search hold no path from a start without a clock, and the
# timer keeps them, so they are cleared before the search that includes such paths.
sta::arrivals_invalid
foreach name $endpoints {
  set endpoint [get_pins -quiet $name]
  if {![llength $endpoint]} { set endpoint [get_ports -quiet $name] }
  if {![llength $endpoint]} {
    lappend failures "unconstrained endpoint $name is neither a pin nor a port"
    continue
  }
  set limit 64
  set paths [find_timing_paths -to $endpoint -unconstrained -path_delay max -endpoint_path_count $limit \
    -group_path_count $limit -unique_paths_to_endpoint]
  set bound_slack INF
  foreach path $paths {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && abs($slack) < 1e20 && ($bound_slack eq "INF" || $slack < $bound_slack)} {
      set bound_slack $slack
    }
  }
  if {$bound_slack ne "INF"} {
    lappend bounded $bound_slack
    continue
  }
  if {[on_unclocked_block $endpoint]} {
    incr block_pins
    continue
  }
  set from_blocks [expr {[llength $paths] > 0 && [llength $paths] < $limit}]
  foreach path $paths {
    if {![on_unclocked_block [get_property $path startpoint]]} { set from_blocks 0 }
  }
  if {$from_blocks} {
    incr block_fed
  } elseif {[incr unconstrained] <= 10} {
    puts "check_handoff: $name is unconstrained ([llength $paths] paths from [lsort -unique [lmap path $paths {get_full_name [get_property $path startpoint]}]])"
  }
}
if {[llength $bounded]} {
  puts [format "check_handoff: %d endpoints start at an input without a clock and are bounded, worst slack %.1f ps" \
    [llength $bounded] [tcl::mathfunc::min {*}$bounded]]
}
if {$block_pins + $block_fed} {
  puts "check_handoff: $block_pins pins of $::env(UNCLOCKED_BLOCKS) and $block_fed endpoints fed only from them have no clock in $mode mode"
}

set channel [open $::env(SIGNOFF_REPORT)]
set figures [dict get [json::json2dict [read $channel]] figures]
close $channel

set rows {}
foreach {check slack} [list setup $setup hold $hold] {
  set key ${check}_slack_${mode}_${corner}_ns
  if {![dict exists $figures $key]} {
    lappend failures "the sign-off report has no $key"
    continue
  }
  set signoff [expr {1000.0 * [dict get $figures $key]}]
  set difference [expr {$slack - $signoff}]
  lappend rows [format "%-8s %-6s %-3s %-6s %10.1f %10.1f %8.1f %8.1f" $::env(DESIGN) $mode $corner $check $slack $signoff \
    $difference $tolerance]
  if {$slack < 0.0} {
    lappend failures [format "%s %s %s slack %.1f ps is negative" $mode $corner $check $slack]
  }
  if {abs($difference) > $tolerance} {
    lappend failures [format "%s %s %s slack %.1f ps differs from the sign-off's %.1f ps by more than %.1f ps" \
      $mode $corner $check $slack $signoff $tolerance]
  }
}
if {$unconstrained} {
  lappend failures "$unconstrained unconstrained endpoints"
}

set report [open $::env(REPORT) w]
foreach row $rows { puts $report $row }
foreach failure $failures { puts $report "FAIL $::env(DESIGN) $failure" }
close $report
foreach row $rows { puts "check_handoff: $row" }
foreach failure $failures { puts "check_handoff: FAIL $failure" }
if {[llength $failures]} { exit 1 }
