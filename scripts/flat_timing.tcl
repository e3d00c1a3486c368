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
# The top's budgets are read flat, so each counts from the mean clock arrival at every register
# of its clock in the block, the lanes' included. In func mode each interface is judged as a
# group. The reset inputs are asynchronous and carry only their 800 ps bound, so they are judged
# for setup alone.
set port_groups {}
if {$::env(MODE) eq "func"} {
  set port_groups {
    phy_rx_data {phy_rx_data*} {setup hold}
    phy_tx_data {phy_tx_data*} {setup hold}
    rx_flit {rx_flit_*} {setup hold}
    tx_flit {tx_flit_*} {setup hold}
    pt_in {pt_in_*} {setup hold}
    pt_out {pt_out_*} {setup hold}
    s_axi {s_axi_*} {setup hold}
    resets {core_rst_n cfg_rst_n tx_rst_n rx_rst_n*} {setup}
  }

  # Clocks, and the scan ports that func mode holds low or cuts
  set still_ports [lmap port [get_ports {rx_clk* tx_clk core_clk cfg_clk scan_*}] {get_full_name $port}]
}

# In shift mode the chain ports are judged as the first and last links of each chain. The
# tester's budgets on the other ports are left to each level's sign-off.
if {$::env(MODE) eq "shift"} {
  set other_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_in* [get_full_name $port]]} {
      lappend other_inputs $port
    }
  }
  set other_outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend other_outputs $port
    }
  }
  # Ports outside the chains, held to the tester's budgets by each level's sign-off
  set_false_path -from $other_inputs
  # Ports outside the chains, held to the tester's budgets by each level's sign-off
  set_false_path -to $other_outputs
}

# PARTITIONS
proc partition {name} {
  if {[regexp {^(u_lane\d+)/} $name -> lane]} {
    return $lane
  }
  return top
}

# Lane pins by the nets on both their sides. A net inside a lane has its pin's name.
set lane_edges {}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    set name [get_full_name $pin]
    dict set lane_edges $name $name
    foreach net [get_nets -quiet -of_objects $pin] {
      dict set lane_edges [get_full_name $net] $name
    }
  }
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

# PORT GROUPS
# An input that nothing reads, or an output tied to a constant, has no path. Any other port
# without a path in a check that its group needs is unconstrained.
proc carries_signal {port} {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    return 0
  }
  if {[dict exists $::lane_edges [get_full_name $net]]} {
    return 1
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[get_property $port direction] eq "input"} {
    return [expr {[llength $pins] > 0}]
  }
  foreach pin $pins {
    if {![string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      return 1
    }
  }
  return 0
}

# A path's ends as text, since path objects go stale at the next search.
proc path_line {path} {
  return "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

set port_rows {}
set port_worst {}
set grouped {}
set idle_ports {}
foreach {group patterns checks} $port_groups {
  set ports [get_ports $patterns]
  set inputs {}
  set outputs {}
  foreach port $ports {
    lappend grouped [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set row [list $group [llength $ports]]
  foreach {check delay} {setup max hold min} {
    if {$check ni $checks} {
      lappend row - -
      continue
    }
    set count 0
    set worst ""
    foreach {side objects} [list -from $inputs -to $outputs] {
      if {![llength $objects]} continue
      foreach path [find_timing_paths $side $objects -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        incr count
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [path_line $path]]
        }
      }
    }
    if {$worst eq ""} {
      lappend failures "port group $group: no $check paths"
      lappend row 0 none
      continue
    }
    set slack [lindex $worst 0]
    lappend row $count [format %.1f $slack]
    dict set port_worst $group $check $worst
    if {$slack < 0.0} {
      lappend failures "port group $group: $check slack [format %.1f $slack] ps"
    }

    set unconstrained {}
    foreach port $ports {
      set port_slack [get_property $port slack_$delay]
      if {![string match -nocase *inf* $port_slack] && abs($port_slack) < 1e20} continue
      if {[carries_signal $port]} {
        lappend unconstrained [get_full_name $port]
      } else {
        dict set idle_ports [get_full_name $port] 1
      }
    }
    if {[llength $unconstrained]} {
      lappend failures "port group $group: [llength $unconstrained] ports without a $check check, first [lindex $unconstrained 0]"
    }
  }
  lappend port_rows $row
}

if {[llength $port_groups]} {
  set strays {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $grouped && $name ni $still_ports} {
      lappend strays $name
    }
  }
  if {[llength $strays]} {
    lappend failures "[llength $strays] ports in no group, first [lindex $strays 0]"
  }
}

# CHAIN LINKS
# A link runs from scan_in or a scan flop's QN to the next SI or to scan_out, through buffers
# and inverters only. Each is judged by its worst path, which must start at the link's own
# source, so that every source and every end belongs to exactly one link. Path points are not
# read here, because their objects go stale after a few thousand paths.
proc link_kind {start end} {
  set from [partition $start]
  set to [partition $end]
  if {$from eq "top" && [string match u_lane* $to]} {
    return [expr {[string match scan_in* $start] ? "scan_in to lane" : "top to lane"}]
  }
  if {[string match u_lane* $from] && $to eq "top"} {
    return [expr {[string match scan_out* $end] ? "lane to scan_out" : "lane to top"}]
  }
  if {$from ne $to} {
    return "lane to lane"
  }
  if {[string match scan_in* $start]} {
    return "scan_in to top"
  }
  if {[string match scan_out* $end]} {
    return "top to scan_out"
  }
  return [expr {$from eq "top" ? "inside the top" : "inside a lane"}]
}

set link_kinds {}
set link_counts {}
set link_failing {}
set link_sources {}
if {$::env(MODE) eq "shift"} {
  set chain_inputs [lmap port [get_ports scan_in*] {get_full_name $port}]
  set chain_outputs [get_ports scan_out*]
  set link_ends [concat [get_pins [lmap flop $scan_flops {string cat [get_full_name $flop] /SI}]] $chain_outputs]

  # A lock-up latch on a chain ends the link from its flop and starts the link to the next one
  set lockups [get_cells -quiet -hierarchical -filter "ref_name =~ DLL*"]
  set lockup_names [lmap latch $lockups {get_full_name $latch}]
  if {[llength $lockups]} {
    lappend link_ends {*}[get_pins [lmap latch $lockups {string cat [get_full_name $latch] /D}]]
  }

  # Each end is traced back through the netlist to its source, a scan flop or a scan_in port.
  # The trace stops at a lane's edge, and goes on from the lane pin whose net it reached. A link
  # that passes any other cell than a buffer or an inverter is no plain link.
  set link_source {}
  set tangled {}
  foreach end $link_ends {
    set end_name [get_full_name $end]
    set own [expr {[string match scan_out* $end_name] ? "" : [get_full_name [get_cells -of_objects $end]]}]
    set found {}
    set gates {}
    set crossed {}
    set pending [list $end]
    while {[llength $pending]} {
      set pending [lassign $pending here]
      foreach pin [get_fanin -to $here -trace_arcs all] {
        set name [get_full_name $pin]
        if {$name eq $end_name || [dict exists $lane_edges $name]} continue
        if {[string first / $name] < 0} {
          dict set found $name 1
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [dict exists $lane_edges [get_full_name $net]]} {
          set edge [dict get $lane_edges [get_full_name $net]]
          if {![dict exists $crossed $edge]} {
            dict set crossed $edge 1
            lappend pending [get_pins $edge]
          }
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match SDFH* $master] || [string match DLL* $master]} {
          if {[get_full_name $cell] ne $own} {
            dict set found [get_full_name $cell] 1
          }
        } elseif {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
          dict set gates [get_full_name $cell] $master
        }
      }
    }
    dict for {cell master} $gates {
      lappend tangled "$end_name passes $master $cell"
    }
    # The timer traces through a transparent latch, so behind a lock-up latch the flop before it
    # is found too, and the latch is the link's source.
    set latches {}
    foreach name [dict keys $found] {
      if {$name in $lockup_names} {
        lappend latches $name
      }
    }
    if {[llength $latches] == 1 && [dict size $found] == 2} {
      set found [dict create [lindex $latches 0] 1]
    }
    if {[dict size $found] != 1} {
      lappend tangled "$end_name has [dict size $found] sources"
    }
    dict set link_source $end_name [lindex [dict keys $found] 0]
  }
  if {[llength $tangled]} {
    lappend failures "[llength $tangled] chain links are not plain links, first [lindex $tangled 0]"
  }

  foreach {check delay} {setup max hold min} {
    set ended {}
    set sources {}
    set strange {}
    foreach path [find_timing_paths -to $link_ends -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
      set start_pin [get_property $path startpoint]
      set end_pin [get_property $path endpoint]
      set start [get_full_name $start_pin]
      set end [get_full_name $end_pin]
      dict set ended $end 1

      if {$start in $chain_inputs} {
        set source $start
      } elseif {[string first / $start] < 0} {
        lappend strange "$start -> $end starts at a port outside the chains"
        continue
      } else {
        set source [get_full_name [get_cells -of_objects $start_pin]]
      }
      if {[dict exists $sources $source]} {
        lappend strange "$source starts two links, to [dict get $sources $source] and $end"
      }
      if {[dict exists $link_source $end] && [dict get $link_source $end] ne $source} {
        lappend strange "$start -> $end, whose link starts at [dict get $link_source $end]"
      }
      set target [expr {[string match scan_out* $end] ? $end : [get_full_name [get_cells -of_objects $end_pin]]}]
      dict set sources $source $target

      foreach clock_side {startpoint_clock endpoint_clock} {
        set clock [get_property $path $clock_side]
        if {$clock eq "" || [get_full_name $clock] ne "scan_clk"} {
          lappend strange "$start -> $end is timed on [expr {$clock eq "" ? "no clock" : [get_full_name $clock]}]"
        }
      }

      set kind [link_kind $start $end]
      set slack [get_property $path slack]
      if {![dict exists $link_kinds $kind $check] || $slack < [lindex [dict get $link_kinds $kind $check] 0]} {
        dict set link_kinds $kind $check [list $slack "$start -> $end"]
      }
      dict incr link_counts "$kind $check"
      if {$slack < 0.0} {
        dict incr link_failing "$kind $check"
      }
    }

    set untimed {}
    foreach end $link_ends {
      if {![dict exists $ended [get_full_name $end]]} {
        lappend untimed [get_full_name $end]
      }
    }
    if {[llength $untimed]} {
      lappend failures "[llength $untimed] chain links without a $check check, first into [lindex $untimed 0]"
    }
    if {[llength $strange]} {
      lappend failures "[llength $strange] chain links not judged as links for $check, first [lindex $strange 0]"
    }
    dict set link_sources $check $sources
  }

  dict for {key count} $link_failing {
    set check [lindex $key end]
    set kind [lrange $key 0 end-1]
    set slack [lindex [dict get $link_kinds $kind $check] 0]
    lappend failures "chain links $kind: $check slack [format %.1f $slack] ps, $count links"
  }

  # Each chain is followed from its scan_in, and must reach its own scan_out after taking every
  # scan flop once over all chains.
  set sources [dict get $link_sources setup]
  set visited 0
  set lane_chains {}
  foreach scan_in $chain_inputs {
    regexp {\[(\d+)\]} $scan_in -> index
    set here $scan_in
    set length 0
    while {[dict exists $sources $here] && $length <= [llength $scan_flops]} {
      set here [dict get $sources $here]
      if {[string match scan_out* $here]} break
      if {$here in $lockup_names} continue
      incr length
      if {[regexp {^(u_lane\d+)/} $here -> lane] && $length == 1} {
        dict incr lane_chains $lane
      }
    }
    incr visited $length
    if {$here ne "scan_out\[$index\]"} {
      lappend failures "chain from $scan_in ends at $here after $length flops"
    }
  }
  if {$visited != [llength $scan_flops]} {
    lappend failures "chains from scan_in take $visited of [llength $scan_flops] scan flops"
  }
}

# REPORT
set report [open $::env(REPORT) w]
puts $report "pcs_top flat $::env(MODE) $::env(CORNER_NAME)"
puts $report "lanes [llength $lanes], instances [llength [get_cells -hierarchical *]], loaded nets without parasitics [llength $bare]"
puts $report ""
puts $report "All paths"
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
    list [get_property $path slack] [crossing $path] [path_line $path]
  }]
  dict set worst_paths $check [lrange [lsort -real -index 0 $ranked] 0 9]
}

foreach check {setup hold} {
  if {![dict exists $worst_paths $check]} continue
  puts $report ""
  puts $report "Worst $check paths"
  puts $report [format "%8s  %-24s %s" slack_ps partitions "startpoint -> endpoint"]
  foreach entry [dict get $worst_paths $check] {
    puts $report [format "%8.1f  %-24s %s" {*}$entry]
  }
}

if {[llength $port_rows]} {
  puts $report ""
  puts $report "Port paths"
  puts $report [format "%-12s %6s %12s %9s %11s %8s" group ports setup_paths setup_ps hold_paths hold_ps]
  foreach row $port_rows {
    puts $report [format "%-12s %6s %12s %9s %11s %8s" {*}$row]
  }
  set idle [lsort -dictionary [dict keys $idle_ports]]
  puts $report "Ports without a signal: [llength $idle][expr {[llength $idle] ? ", [join $idle {, }]" : ""}]"
  puts $report ""
  puts $report "Worst port paths"
  puts $report [format "%-12s %-6s %8s  %s" group check slack_ps "startpoint -> endpoint"]
  dict for {group checks} $port_worst {
    dict for {check entry} $checks {
      puts $report [format "%-12s %-6s %8.1f  %s" $group $check {*}$entry]
    }
  }
}

if {[dict size $link_kinds]} {
  puts $report ""
  puts $report "Chain links"
  puts $report [format "%-18s %8s %9s %8s" links count setup_ps hold_ps]
  set kinds {}
  foreach kind {"scan_in to lane" "inside a lane" "lane to scan_out" "scan_in to top" "inside the top" "top to scan_out"} {
    if {[dict exists $link_kinds $kind]} {
      lappend kinds $kind
    }
  }
  foreach kind [dict keys $link_kinds] {
    if {$kind ni $kinds} {
      lappend kinds $kind
    }
  }
  set total 0
  foreach kind $kinds {
    set count [expr {[dict exists $link_counts "$kind setup"] ? [dict get $link_counts "$kind setup"] : 0}]
    incr total $count
    set slacks [lmap check {setup hold} {
      expr {[dict exists $link_kinds $kind $check] ? [format %.1f [lindex [dict get $link_kinds $kind $check] 0]] : "none"}
    }]
    puts $report [format "%-18s %8d %9s %8s" $kind $count {*}$slacks]
  }
  puts $report [format "%-18s %8d" all $total]
  set through [lmap lane $lanes {expr {[dict exists $lane_chains $lane] ? [dict get $lane_chains $lane] : 0}}]
  puts $report "Chains: [llength $chain_inputs], of which through each lane: [join $through { }]"
  puts $report ""
  puts $report "Worst chain links"
  puts $report [format "%-18s %-6s %8s  %s" links check slack_ps "startpoint -> endpoint"]
  foreach kind $kinds {
    foreach check {setup hold} {
      if {![dict exists $link_kinds $kind $check]} continue
      lassign [dict get $link_kinds $kind $check] slack line
      puts $report [format "%-18s %-6s %8.1f  %s" $kind $check $slack $line]
    }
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
