# BLOCK VIEWS
# The abstract and one corner's timing view are written in a session of their own.
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)

# The view must not carry the driving cell of the block's own ports into every arc, since the
# top drives them with its own cells. The other constraints are read as they stand.
rename set_driving_cell set_driving_cell_of_block
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_of_block set_driving_cell

# A routed block is timed on its extracted parasitics, a placed one on estimates.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER_NAME) $::env(LIBERTY)

# SCAN ARCS
# With the scan clock let through, every input also gets a check on scan_clk, which the top's
# functional mode would see as a check on an unclocked pin. Only the chain ports keep their
# scan_clk arcs, since the shift paths through the lane begin and end there. A shift mode view
# (VIEW_MODE=shift) is timed on scan_clk alone and keeps every arc.
set shift_view [expr {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) eq "shift"}]
set channel [open $::env(LIBERTY)]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set pin ""
set index 0
while {$index < [llength $lines]} {
  set line [lindex $lines $index]
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  }
  if {!$shift_view && [regexp {^\s*timing\(\)\s*\{} $line] && ![string match scan_* $pin]} {
    set group {}
    set depth 0
    while {1} {
      set line [lindex $lines $index]
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      incr index
      if {$depth == 0} break
    }
    if {![regexp {related_pin : "scan_clk"} [join $group "\n"]]} {
      lappend kept {*}$group
    }
    continue
  }
  lappend kept $line
  incr index
}
set channel [open $::env(LIBERTY) w]
puts -nonewline $channel [join $kept "\n"]
close $channel
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
