# PORT DELAY CELLS
# An input whose minimum delay is 0 at the mean clock arrival reaches its capture register with
# only its port buffer's delay, so every bit needs about 60 ps of hold delay at FF against the
# skew and the derates of the capture clock path. The port buffers of such inputs become the
# kit's longest delay cell before the hold repair, which then adds about one cell a bit where it
# added two or three. It costs 70 to 120 ps at SS, which the setup budgets of these inputs
# leave.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(PORT_DELAY_CELL)]
if {$delay_master eq "NULL"} {
  error "port delay cells: no cell $::env(PORT_DELAY_CELL)"
}
set swapped 0
set skipped 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set name [$bterm getName]
  set matched 0
  foreach pattern $::env(PORT_DELAY_PORTS) {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched || [$bterm getNet] eq "NULL"} continue

  # Only a port buffer that drives its capture register's D pin or a hardened block's pin alone
  # becomes a delay cell. A port whose wire placement has rebuffered keeps its buffers, since a
  # delay cell can't drive it.
  set loads [[$bterm getNet] getITerms]
  set buffer [[lindex $loads 0] getInst]
  set direct [expr {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[$buffer getMaster] getName]]}]
  if {$direct} {
    set sinks [lmap term [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$term isInputSignal]} { set term } else continue
    }]
    if {[llength $sinks] != 1} {
      set direct 0
    } else {
      set sink [lindex $sinks 0]
      set master [[$sink getInst] getMaster]
      set direct [expr {([$master isSequential] && [[$sink getMTerm] getName] eq "D") || [$master isBlock]}]
    }
  }
  # A delay cell drives about 80 um of wire before its slew reaches the kit's limit, so a buffer
  # whose wire spans more than PORT_DELAY_SPAN_UM keeps its cell.
  if {$direct} {
    lassign [[$buffer findITerm Y] getAvgXY] found buffer_x buffer_y
    lassign [[lindex $sinks 0] getAvgXY] found sink_x sink_y
    set span [ord::dbu_to_microns [expr {abs($buffer_x - $sink_x) + abs($buffer_y - $sink_y)}]]
    set direct [expr {$span <= $::env(PORT_DELAY_SPAN_UM)}]
  }
  if {!$direct} {
    incr skipped
    continue
  }
  $buffer swapMaster $delay_master
  incr swapped
}
if {$swapped == 0} {
  error "port delay cells: no input of $::env(PORT_DELAY_PORTS) drives its register alone"
}
puts "Port delay cells: $swapped port buffers are $::env(PORT_DELAY_CELL), $skipped ports keep their buffers"
