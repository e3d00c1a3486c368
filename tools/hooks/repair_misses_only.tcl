# HOLD REPAIR OF MISSES ONLY
# laypnr's hold repair keeps slack in hand at ends that already meet the hold margin, even with a
# margin under 0, unless -hold_missed_only is given. On the top of release 1.2 (R50) every hold
# cell that the tree and route stages had added lay on paths with 20 ps or more of hold slack at
# FF after routing. The stock flow calls repair_timing through its own helper, so every call of
# the stage that repairs hold gets the option here; power recovery calls are left as they are.
if {[info commands ::repair_timing_all_ends] eq ""} {
  rename ::repair_timing ::repair_timing_all_ends
  proc ::repair_timing {args} {
    if {[lsearch -exact $args -recover_power] < 0 && [lsearch -exact $args -setup] < 0} {
      lappend args {*}$::env(LAYOUT_HOLD_OPTIONS)
    }
    ::repair_timing_all_ends {*}$args
  }
  puts "hold repair: $::env(LAYOUT_HOLD_OPTIONS) on every hold repair of this stage"
}
