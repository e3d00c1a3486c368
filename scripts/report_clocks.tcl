# CLOCK TREES
# Insertion delay and skew of each lane clock at one corner, and the spread of the registers on
# port paths around their clock's mean arrival, against which the port budgets count. A
# register's arrival is taken midway between its early and late arrival, as for the budgets,
# and insertion is the latest late arrival, derates included.
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# LIMITS (ps)
set insertion_limit [dict create rx_clk 350.0 tx_clk 600.0 core_clk 600.0]
set skew_limit 80.0
set port_limit 30.0

# ARRIVALS
# Clock gates are no sinks of the tree and are left out.
proc register_arrivals {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      error "Clocks: [get_full_name $pin] has no arrival of $clock"
    }
    dict set found [get_full_name [$pin instance]] [list $early $late]
  }
  return $found
}

# PORT REGISTERS
# Registers that capture an input or launch an output on the same clock as the port's budget.
# Crossings from a port into another clock are bounded by their own constraints instead.
proc port_registers {clock} {
  set found {}
  set inputs [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  foreach path $inputs {
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    if {$start_clock eq "" || $end_clock eq ""} continue
    if {[get_name $start_clock] eq $clock && [get_name $end_clock] eq $clock} {
      dict set found [get_full_name [[get_property $path endpoint] instance]] input
    }
  }
  set outputs [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1000 -unique_paths_to_endpoint]
  foreach path $outputs {
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    if {$start_clock eq "" || $end_clock eq ""} continue
    if {[get_name $start_clock] eq $clock && [get_name $end_clock] eq $clock} {
      dict set found [get_full_name [[get_property $path startpoint] instance]] output
    }
  }
  return $found
}

# REPORT
set report [open $::env(REPORT) w]
puts $report "[file tail $::env(ODB)] [lindex $::env(LIB_FILES) 0]"
puts $report [format "%-10s %9s %14s %14s %9s %10s %15s %8s" clock registers insertion_ps \
  limit_ps skew_ps mean_ps port_registers worst_ps]
set failures {}
foreach clock {rx_clk tx_clk core_clk} {
  set arrivals [register_arrivals $clock]
  set middles {}
  set latest 0.0
  dict for {register times} $arrivals {
    lassign $times early late
    dict set middles $register [expr {($early + $late) / 2.0}]
    set latest [expr {max($latest, $late)}]
  }
  set values [dict values $middles]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]

  set worst 0.0
  set worst_register ""
  set ports [port_registers $clock]
  dict for {register side} $ports {
    if {![dict exists $middles $register]} continue
    set offset [expr {[dict get $middles $register] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_register $register
    }
  }

  set limit [dict get $insertion_limit $clock]
  puts $report [format "%-10s %9d %14.1f %14.1f %9.1f %10.1f %15d %8.1f" $clock [dict size $arrivals] \
    $latest $limit $skew $mean [dict size $ports] $worst]
  if {$worst_register ne ""} {
    puts $report [format "%-10s worst port register %s" "" $worst_register]
  }
  if {$latest > $limit} {
    lappend failures "$clock insertion [format %.1f $latest] ps over $limit"
  }
  if {$skew > $skew_limit} {
    lappend failures "$clock skew [format %.1f $skew] ps over $skew_limit"
  }
  if {abs($worst) > $port_limit} {
    lappend failures "$clock port register $worst_register [format %+.1f $worst] ps from the mean, over $port_limit"
  }
}

# VERDICT
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
if {[llength $failures]} {
  puts "check_clocks: FAIL ([llength $failures]) [lindex $failures 0]"
  exit 1
}
puts "check_clocks: PASS"
