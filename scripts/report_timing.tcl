# TIMING
set platform $::env(FLOW_HOME)/platforms/asap7
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
puts $report "$::env(DESIGN) [file tail $::env(ODB)]"
puts $report [format "%-14s %12s %10s %8s" group worst_ps tns_ps failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst_path [find_timing_paths -path_group $name -group_path_count 1]
  set worst [expr {[llength $worst_path] ? [get_property [lindex $worst_path 0] slack] : 0.0}]
  set failing [find_timing_paths -path_group $name -group_path_count 100000 -slack_max 0.0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts $report [format "%-14s %12.1f %10.1f %8d" $name $worst $total [llength $failing]]
}
set hold_path [find_timing_paths -path_delay min -group_path_count 1]
puts $report [format "%-14s %12.1f" hold [get_property [lindex $hold_path 0] slack]]
puts $report ""
puts $report "Worst endpoints"
foreach path [find_timing_paths -group_path_count 20 -endpoint_path_count 1] {
  puts $report [format "%8.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
