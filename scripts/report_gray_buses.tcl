# GRAY POINTER BUSES
# Each pointer bus of each asynchronous FIFO is timed bit by bit from its register to the first
# synchronizer stage, in the lane alone (ODB) or in the whole block (both levels' netlists and
# parasitics). Delay counts from the launching register's clock pin to the D pin of the first
# stage, clock to output included. Skew is the latest late arrival minus the earliest early
# arrival at those D pins, counted from the launching clock's edge at the block pin, so the
# launch tree is in it. Arrivals are read at the pins, where the hold cut of these paths does
# not reach.
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
set failures {}
if {[info exists ::env(TOP_NETLIST)]} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_verilog $::env(LANE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -hier pcs_top
  set lanes [lsearch -all -inline -regexp [lmap cell [get_cells -quiet u_lane*] {get_full_name $cell}] {^u_lane\d+$}]
  set prefixes [lmap lane [lsort -dictionary $lanes] {string cat $lane /}]
  if {[llength $prefixes] != 8} {
    lappend failures "[llength $prefixes] lane instances, 8 expected"
  }
  read_spef $::env(TOP_SPEF)
  foreach prefix $prefixes {
    read_spef -path [string trimright $prefix /] $::env(LANE_SPEF)
  }
  set level pcs_top
} else {
  read_db $::env(ODB)
  set prefixes {""}
  set level pcs_lane
}
set routed [expr {[info exists ::env(TOP_NETLIST)] || [info exists ::env(SPEF)]}]
set ::clock_tree_built $routed
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(TOP_NETLIST)]} {
  set_propagated_clock [all_clocks]
} elseif {[info exists ::env(SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# LIMITS (ps)
# The specification's bounds on every bus at both corners, unless a limit file tightens them.
set delay_limit 800.0
set skew_limit 250.0
set bus_bits [dict create u_elastic_buffer 4 u_tx_fifo 5]
if {[info exists ::env(LIMITS)] && $::env(LIMITS) ne ""} {
  source $::env(LIMITS)
}

proc by_bit {cells} {
  set found {}
  foreach cell $cells {
    if {[regexp {\[(\d+)\][^/]*$} [get_full_name $cell] -> bit]} {
      dict set found $bit $cell
    }
  }
  return $found
}

# Arrivals are read per clock edge, because the pin's own arrival properties can carry another
# edge's time. The launching clock is the one whose rising edge reaches the register's clock
# pin as a rise, and the D pin is read for the transitions that this edge launches.
proc edge_arrivals {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} [string trim $line] -> name rise_early rise_late fall_early fall_late]} continue
    if {$clock ne "" && $name ne $clock} continue
    foreach value [list $rise_early $rise_late $fall_early $fall_late] key {rise_early rise_late fall_early fall_late} {
      if {[string is double -strict $value]} {
        dict set found $key $value
      }
    }
    return [list $name $found]
  }
  error "Gray buses: [get_full_name $pin] has no arrival[expr {$clock eq "" ? "" : " of $clock"}]"
}

proc pin_of {cell pin} {
  set found [get_pins -quiet [get_full_name $cell]/$pin]
  if {$found eq ""} {
    error "Gray buses: [get_full_name $cell] has no pin $pin"
  }
  return $found
}

# REPORT
set corner [lindex [array get ::env CORNER_NAME] 1]
if {$corner eq "" && [regexp {_(SS|FF|TT)_} [lindex $::env(LIB_FILES) 0] -> code]} {
  set corner [dict get {SS slow FF fast TT typical} $code]
}
set report [open $::env(REPORT) w]
puts $report [format "%-6s %-44s %4s %9s %9s %9s %9s %12s %12s" corner bus bits delay_ps limit_ps \
  skew_ps limit_ps launch_ps capture_ps]
foreach prefix $prefixes {
  foreach fifo {u_elastic_buffer u_tx_fifo} {
    foreach {pointer synchronizer} {write_pointer_gray u_sync_write_pointer read_pointer_gray u_sync_read_pointer} {
      set bus $prefix$fifo.$pointer
      set launches [by_bit [get_cells -quiet $prefix$fifo.$pointer*]]
      set captures [by_bit [get_cells -quiet $prefix$fifo.$synchronizer.first_stage*]]
      set expected [dict get $bus_bits $fifo]
      if {[dict size $launches] != $expected || [dict size $captures] != $expected} {
        lappend failures "$corner $bus has [dict size $launches] launching and [dict size $captures] capturing bits, $expected expected"
        puts $report [format "%-6s %-44s %4d %9s" $corner $bus [dict size $launches] missing]
        continue
      }
      set delays {}
      set latest {}
      set earliest {}
      set launch_clock {}
      set capture_clock {}
      dict for {bit from} $launches {
        if {![dict exists $captures $bit]} {
          lappend failures "$corner $bus bit $bit has no first stage"
          continue
        }
        set to [dict get $captures $bit]
        lassign [edge_arrivals [pin_of $from CLK] ""] clock launch_times
        lassign [edge_arrivals [pin_of $to D] $clock] clock data_times
        set launch [dict get $launch_times rise_late]
        set late [tcl::mathfunc::max {*}[dict values [dict filter $data_times key *_late]]]
        set early [tcl::mathfunc::min {*}[dict values [dict filter $data_times key *_early]]]
        lappend delays [expr {$late - $launch}]
        lappend latest $late
        lappend earliest $early
        lappend launch_clock $launch
        lappend capture_clock [dict get [lindex [edge_arrivals [pin_of $to CLK] ""] 1] rise_late]
      }
      if {![llength $delays]} continue
      set delay [tcl::mathfunc::max {*}$delays]
      set skew [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$earliest]}]
      set launch_range [format "%.0f-%.0f" [tcl::mathfunc::min {*}$launch_clock] [tcl::mathfunc::max {*}$launch_clock]]
      set capture_range [format "%.0f-%.0f" [tcl::mathfunc::min {*}$capture_clock] [tcl::mathfunc::max {*}$capture_clock]]
      puts $report [format "%-6s %-44s %4d %9.1f %9.1f %9.1f %9.1f %12s %12s" $corner $bus [llength $delays] \
        $delay $delay_limit $skew $skew_limit $launch_range $capture_range]
      if {$delay >= $delay_limit} {
        lappend failures "$corner $bus delay [format %.1f $delay] ps, limit $delay_limit"
      }
      if {$skew >= $skew_limit} {
        lappend failures "$corner $bus skew [format %.1f $skew] ps, limit $skew_limit"
      }
    }
  }
}

# VERDICT
puts $report ""
puts $report "$level, $corner corner: launch_ps and capture_ps give the range of clock arrival at the"
puts $report "launching registers and at the first stages. Delay leaves out both, and skew includes the launch side."
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
if {[llength $failures]} {
  puts "check_gray_buses: FAIL $corner ([llength $failures]) [lindex $failures 0]"
  exit 1
}
puts "check_gray_buses: PASS $corner"
