# PORT DELAY CELLS
# An input whose minimum delay is 0 at the mean clock arrival reaches its capture register with
# only its port buffer's delay, so every bit needs about 60 ps of hold delay at FF against the
# skew and the derates of the capture clock path. The port buffers of such inputs become the
# kit's longest delay cell before the hold repair, which then adds about one cell a bit where it
# added two or three. The setup budgets of these inputs leave over 300 ps at SS.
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

  # Only a port buffer that drives its capture register's D pin alone becomes a delay cell. A
  # port whose wire placement has rebuffered keeps its buffers, since a delay cell can't drive it.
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
      set direct [expr {[[[$sink getInst] getMaster] isSequential] && [[$sink getMTerm] getName] eq "D"}]
    }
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
