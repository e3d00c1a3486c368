# CLOCK TREES
# Insertion delay and skew of each clock domain at one corner, in the lane alone (ODB) or in the
# whole block (both levels' netlists and parasitics), and the spread of the registers on port
# paths around their clock's mean arrival, against which the port budgets count. A register's
# arrival is taken midway between its early and late arrival, as for the budgets, and insertion
# is the latest late arrival, derates included. In the block, skew is given within each
# partition (each lane instance and the top's own registers) and for core_clk across all.
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
set platform $::env(FLOW_HOME)/platforms/asap7
set block [info exists ::env(TOP_NETLIST)]
if {$block} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_verilog $::env(LANE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -hier pcs_top
  set lanes [lsearch -all -inline -regexp [lmap cell [get_cells -quiet u_lane*] {get_full_name $cell}] {^u_lane\d+$}]
  read_spef $::env(TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
  set source [file tail $::env(TOP_NETLIST)]
} else {
  read_db $::env(ODB)
  set source [file tail $::env(ODB)]
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

if {!$block && [info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {!$block} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# LIMITS (ps)
set insertion_limit [dict create rx_clk 350.0 tx_clk 600.0 core_clk 600.0]
set skew_limit 80.0
set block_skew_limit 100.0
set port_limit 30.0
if {[info exists ::env(LIMITS)] && $::env(LIMITS) ne ""} {
  source $::env(LIMITS)
}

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

# PARTITIONS
proc partition {register} {
  if {[regexp {^(u_lane\d+)/} $register -> lane]} {
    return $lane
  }
  return top
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# REPORT
# A domain holds the clocks of its name: the eight rx clocks in the block, one in the lane.
set report [open $::env(REPORT) w]
set corner [lindex [array get ::env CORNER_NAME] 1]
puts $report "$source $corner [lindex $::env(LIB_FILES) 0]"
puts $report [format "%-10s %-10s %9s %14s %10s %9s %10s %15s %8s" domain partition registers insertion_ps \
  limit_ps skew_ps mean_ps port_registers worst_ps]
set failures {}
foreach domain {rx_clk tx_clk core_clk cfg_clk} {
  set clocks [lmap clock [get_clocks -quiet "$domain $domain\_*"] {get_name $clock}]
  if {![llength $clocks]} {
    if {$domain ne "cfg_clk" || $block} {
      lappend failures "$domain has no clock"
    }
    continue
  }

  # Arrivals of every register by partition, and the worst port register of each clock
  # against that clock's mean over the whole design.
  set middles {}
  set latest {}
  set worst 0.0
  set worst_register ""
  set port_count 0
  foreach clock $clocks {
    set arrivals [register_arrivals $clock]
    if {![dict size $arrivals]} {
      lappend failures "$clock reaches no register"
      continue
    }
    set clock_middles {}
    dict for {register times} $arrivals {
      lassign $times early late
      set middle [expr {($early + $late) / 2.0}]
      dict set clock_middles $register $middle
      dict lappend middles [partition $register] $middle
      dict lappend latest [partition $register] $late
    }
    set values [dict values $clock_middles]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set ports [port_registers $clock]
    incr port_count [dict size $ports]
    dict for {register side} $ports {
      if {![dict exists $clock_middles $register]} continue
      set offset [expr {[dict get $clock_middles $register] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_register $register
      }
    }
  }
  if {![dict size $middles]} continue

  set limit [expr {[dict exists $insertion_limit $domain] ? [dict get $insertion_limit $domain] : ""}]
  set all_middles {}
  set all_latest {}
  foreach part [lsort -dictionary [dict keys $middles]] {
    set values [dict get $middles $part]
    lappend all_middles {*}$values
    lappend all_latest {*}[dict get $latest $part]
    set insertion [tcl::mathfunc::max {*}[dict get $latest $part]]
    set skew [spread $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set name [expr {$block ? $part : "pcs_lane"}]
    puts $report [format "%-10s %-10s %9d %14.1f %10s %9.1f %10.1f" $domain $name [llength $values] \
      $insertion [expr {$limit eq "" ? "-" : [format %.1f $limit]}] $skew $mean]
    if {$skew > $skew_limit} {
      lappend failures "$domain skew in $name [format %.1f $skew] ps over $skew_limit"
    }
  }
  set insertion [tcl::mathfunc::max {*}$all_latest]
  set skew [spread $all_middles]
  set mean [expr {[tcl::mathop::+ {*}$all_middles] / [llength $all_middles]}]
  puts $report [format "%-10s %-10s %9d %14.1f %10s %9.1f %10.1f %15d %8.1f" $domain all [llength $all_middles] \
    $insertion [expr {$limit eq "" ? "-" : [format %.1f $limit]}] $skew $mean $port_count $worst]
  if {$worst_register ne ""} {
    puts $report [format "%-10s worst port register %s" "" $worst_register]
  }
  if {$limit ne "" && $insertion > $limit} {
    lappend failures "$domain insertion [format %.1f $insertion] ps over $limit"
  }
  if {$block && $domain eq "core_clk" && $skew > $block_skew_limit} {
    lappend failures "core_clk skew across the block [format %.1f $skew] ps over $block_skew_limit"
  }
  if {abs($worst) > $port_limit} {
    lappend failures "$domain port register $worst_register [format %+.1f $worst] ps from the mean, over $port_limit"
  }
}

# VERDICT
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
if {[llength $failures]} {
  puts "check_clocks: FAIL $corner ([llength $failures]) [lindex $failures 0]"
  exit 1
}
puts "check_clocks: PASS $corner"
