# BLOCK NETLIST
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
set failures {}
if {[catch {link_design -hier pcs_top} message]} {
  puts "check_flat_timing: FAIL link: $message"
  exit 1
}

# Every leaf instance must have a cell of its own, and every lane its gates, so that no lane
# is timed as a box.
set lanes [lsort [get_cells -quiet u_lane*]]
set lanes [lsearch -all -inline -regexp [lmap lane $lanes {get_full_name $lane}] {^u_lane\d+$}]
if {[llength $lanes] != 8} {
  lappend failures "[llength $lanes] lane instances, 8 expected"
}
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[get_property $cell liberty_cell] eq ""} {
    lappend unlinked [get_full_name $cell]
  }
}
if {[llength $unlinked]} {
  lappend failures "[llength $unlinked] unlinked instances, first [lindex $unlinked 0]"
}
foreach lane $lanes {
  set gates [llength [get_cells -quiet $lane/*]]
  if {$gates < 1000} {
    lappend failures "$lane holds $gates cells"
  }
}

# PARASITICS
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  lappend failures "top parasitics: $message"
}
foreach lane $lanes {
  if {[catch {read_spef -path $lane $::env(LANE_SPEF)} message]} {
    lappend failures "parasitics of $lane: $message"
  }
}

# A driver without parasitics counts only where its net has a load, because the synthesized
# adders leave carry outputs on dangling nets.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    lappend failures "unread line of the annotation report: $name"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    lappend bare $name
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  lappend failures "no annotation report"
}
if {[llength $bare]} {
  lappend failures "[llength $bare] loaded nets without parasitics, first driven by [lindex $bare 0]"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# LANE CONSTRAINTS
# The lane's own exceptions are read once for each instance. Its cell and pin queries are taken
# below the instance, and its ports become the instance's pins. A path can only pass through
# such a pin, so -from and -to on one turn into -through.
proc read_below {instance file} {
  set ::below $instance
  set ::boundary_pins {}
  foreach command {get_cells get_pins get_ports set_max_delay set_false_path} {
    rename ::$command ::block_$command
  }
  proc ::get_cells {args} { ::block_get_cells {*}[below_patterns $args] }
  proc ::get_pins {args} { ::block_get_pins {*}[below_patterns $args] }
  proc ::get_ports {args} {
    set pins [::block_get_pins {*}[below_patterns $args]]
    lappend ::boundary_pins {*}$pins
    return $pins
  }
  proc ::set_max_delay {args} { ::block_set_max_delay {*}[through_boundary $args] }
  proc ::set_false_path {args} { ::block_set_false_path {*}[through_boundary $args] }
  set status [catch {source $file} message]
  foreach command {get_cells get_pins get_ports set_max_delay set_false_path} {
    rename ::$command {}
    rename ::block_$command ::$command
  }
  if {$status} {
    error "$file under $instance: $message"
  }
}

proc below_patterns {arguments} {
  set result {}
  foreach argument $arguments {
    if {[string match -* $argument]} {
      lappend result $argument
    } else {
      lappend result [lmap pattern $argument {string cat $::below / $pattern}]
    }
  }
  return $result
}

proc through_boundary {arguments} {
  set result $arguments
  for {set index 0} {$index < [llength $arguments] - 1} {incr index} {
    set objects [lindex $arguments $index+1]
    if {[lindex $arguments $index] ni {-from -to} || ![llength $objects]} continue
    set inside 1
    foreach object $objects {
      if {$object ni $::boundary_pins} {
        set inside 0
        break
      }
    }
    if {$inside} {
      lset result $index -through
    }
  }
  return $result
}

if {[info exists ::env(LANE_CONSTRAINTS)] && $::env(LANE_CONSTRAINTS) ne ""} {
  foreach lane $lanes {
    read_below $lane $::env(LANE_CONSTRAINTS)
  }
}

# In shift mode every flop behind a lane's configuration pins takes its scan input, so nothing
# samples them. The lane's shift constraints bound these pins as asynchronous inputs, and the
# same bound is given here through the instances' pins.
if {$::env(MODE) eq "shift"} {
  set lane_configuration [get_pins {u_lane*/cfg_lane_enable u_lane*/cfg_marker_period* u_lane*/cfg_lane_id*}]
  # Configuration inputs, not sampled in shift mode
  set_max_delay 800.0 -ignore_clock_latency -through $lane_configuration
  # Configuration inputs, not sampled in shift mode, so with no hold relation
  set_false_path -hold -through $lane_configuration

  # With scan_en at 1 every scan flop takes SI, so its D pin samples nothing in shift mode. The
  # lane's views time only the chain ports on scan_clk, which hides these checks at the top, and
  # flat they would pair the top's tree with the lanes' later scan clock on paths that shift
  # never uses.
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  set functional_inputs [get_pins [lmap flop $scan_flops {string cat [get_full_name $flop] /D}]]
  if {![llength $functional_inputs]} {
    lappend failures "no scan flop found for shift mode"
  }

  # Functional inputs of scan flops, not sampled while scan_en is 1
  set_false_path -hold -to $functional_inputs
}

# PORT PATHS
# Each level's sign-off holds the top's ports to their budgets against the mean clock arrival at
# that level's own registers. Flat, that mean also counts the lanes' registers, which in shift
# mode take scan_clk later than the top's, so the port paths would be judged against another
# reference. They are left to the sign-off, and this run times every path between registers.
# Port paths, held to the top's own budgets by its sign-off
set_false_path -from [all_inputs -no_clocks]
# Port paths, held to the top's own budgets by its sign-off
set_false_path -to [all_outputs]

# PARTITIONS
proc partition {name} {
  if {[regexp {^(u_lane\d+)/} $name -> lane]} {
    return $lane
  }
  return top
}

# The partitions that a path passes, in order.
proc crossing {path} {
  set passed {}
  foreach point [get_property $path points] {
    set here [partition [get_full_name [get_property $point pin]]]
    if {[lindex $passed end] ne $here} {
      lappend passed $here
    }
  }
  return [join $passed ">"]
}

# REPORT
set report [open $::env(REPORT) w]
puts $report "pcs_top flat $::env(MODE) $::env(CORNER_NAME)"
puts $report "lanes [llength $lanes], instances [llength [get_cells -hierarchical *]], loaded nets without parasitics [llength $bare]"
puts $report ""
puts $report [format "%-8s %10s %8s" check worst_ps failing]
foreach {check delay} {setup max hold min} {
  set worst [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $worst]} {
    lappend failures "no $check paths"
    puts $report [format "%-8s %10s" $check none]
    continue
  }
  set slack [get_property [lindex $worst 0] slack]
  set failing [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  puts $report [format "%-8s %10.1f %8d" $check $slack [llength $failing]]
  if {$slack < 0.0} {
    lappend failures "$check slack [format %.1f $slack] ps, [llength $failing] endpoints"
  }
  set ranked [lmap path [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1] {
    list [get_property $path slack] $path
  }]
  dict set worst_paths $check [lmap entry [lrange [lsort -real -index 0 $ranked] 0 9] {lindex $entry 1}]
}

foreach check {setup hold} {
  if {![dict exists $worst_paths $check]} continue
  puts $report ""
  puts $report "Worst $check paths"
  puts $report [format "%8s  %-24s %s" slack_ps partitions "startpoint -> endpoint"]
  foreach path [dict get $worst_paths $check] {
    puts $report [format "%8.1f  %-24s %s -> %s" [get_property $path slack] [crossing $path] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# VERDICT
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
if {[llength $failures]} {
  puts "check_flat_timing: FAIL $::env(MODE) $::env(CORNER_NAME) ([llength $failures]) [lindex $failures 0]"
  exit 1
}
puts "check_flat_timing: PASS $::env(MODE) $::env(CORNER_NAME)"
