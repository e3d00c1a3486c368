# GRAY POINTER BUSES
# Each pointer bus of each asynchronous FIFO is timed bit by bit from its register to the first
# synchronizer stage, and the skew between bits is the spread of those delays, shortest against
# longest. Hold is cut on these paths, so the cut is taken back here to find the shortest.
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Point arrivals count from the launching edge, so the last one is the delay from the clock pin
# while clocks are ideal, clock to output included.
proc path_delay {path} {
  return [get_property [lindex [get_property $path points] end] arrival]
}

proc by_bit {cells} {
  set found {}
  foreach cell $cells {
    if {[regexp {\[(\d+)\]} [get_full_name $cell] -> bit]} { dict set found $bit $cell }
  }
  return $found
}

set report [open $::env(REPORT) w]
puts $report [format "%-40s %5s %10s %10s %10s" bus bits longest_ps shortest_ps skew_ps]
foreach fifo {u_elastic_buffer u_tx_fifo} {
  foreach {pointer synchronizer} {write_pointer_gray u_sync_write_pointer read_pointer_gray u_sync_read_pointer} {
    set longest {}
    set shortest {}
    set launches [by_bit [get_cells $fifo.$pointer*]]
    set captures [by_bit [get_cells $fifo.$synchronizer.first_stage*]]
    dict for {bit from} $launches {
      set to [dict get $captures $bit]
      lappend longest [path_delay [lindex [find_timing_paths -from $from -to $to -path_delay max] 0]]
      unset_path_exceptions -hold -from $from -to $to
      lappend shortest [path_delay [lindex [find_timing_paths -from $from -to $to -path_delay min] 0]]
    }
    set bits [dict size $launches]
    set high [tcl::mathfunc::max {*}$longest]
    set low [tcl::mathfunc::min {*}$shortest]
    puts $report [format "%-40s %5d %10.1f %10.1f %10.1f" $fifo.$pointer $bits $high $low [expr {$high - $low}]]
  }
}
close $report
