# SETTINGS
# The chains are stitched by the locations of the first global placement. Repair and detailed
# placement follow, and keep the links short, since they join neighbours.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAIN_COUNT)
set port_offset $::env(SCAN_PORT_OFFSET)
set band_size [ord::microns_to_dbu $::env(SCAN_BAND_UM)]

# CLOCK DOMAINS
# A flop's domain is the first driver on its clock net that is neither a clock gate nor a
# buffer: a clock mux of this level, or a port.
proc clock_source {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master_name [[$driver getMaster] getName]
    if {[regexp {^(ICG|BUF|CKINV|INV)} $master_name]} {
      set input [expr {[string match ICG* $master_name] ? "CLK" : "A"}]
      return [clock_source [[$driver findITerm $input] getNet]]
    }
    return [$driver getName]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# ORDER
# Flops are taken domain by domain. Within a domain they are walked in bands (rows in the tall
# lane, columns in the wide top), each band in the direction opposite to the last, and each
# domain starts where the one before it ended, so that neighbours on a chain are neighbours on
# the die.
set columns [expr {$::env(SCAN_BANDS) eq "columns"}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {$columns} {
    lappend flops [list [clock_source [[$inst findITerm CLK] getNet]] [expr {$x / $band_size}] $y $inst]
  } else {
    lappend flops [list [clock_source [[$inst findITerm CLK] getNet]] [expr {$y / $band_size}] $x $inst]
  }
}

set ordered {}
set reverse 0
set domains [lsort -unique [lmap flop $flops {lindex $flop 0}]]
foreach domain $domains {
  set members [lsearch -all -inline -index 0 -exact $flops $domain]
  set bands [lsort -integer -unique [lmap flop $members {lindex $flop 1}]]
  if {$reverse} {
    set bands [lreverse $bands]
  }
  set forward 1
  foreach band $bands {
    set in_band [lsort -integer -index 2 [lsearch -all -inline -index 1 -exact $members $band]]
    if {!$forward} {
      set in_band [lreverse $in_band]
    }
    lappend ordered {*}$in_band
    set forward [expr {!$forward}]
  }
  set reverse [expr {!$reverse}]
}
set flops $ordered

# STITCH
# Chains are cut to equal lengths. A chain must not end on the first stage of a synchronizer,
# whose output may then reach only the second stage. The bits of a pointer's first stage stand
# side by side, so the last flop of the chain that is no first stage moves to its end.
set total [llength $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lmap flop [lrange $flops $first $last] {lindex $flop 3}]
  set index [expr {[llength $members] - 1}]
  while {$index >= 0 && [regexp {u_sync_[^.]*\.first_stage} [[lindex $members $index] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    error "Scan chain $chain: every flop is a synchronizer's first stage"
  }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

  set port_index [expr {$port_offset + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port_index\]"]
  set scan_out [$block findBTerm "scan_out\[$port_index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "Scan chain $chain: the design has no scan_in\[$port_index\] or scan_out\[$port_index\]"
  }
  # The flow has put a buffer on each port, so the chain starts behind the input buffer and
  # ends in front of the output buffer.
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port_index\]"]
    $scan_in connect $previous
  }
  foreach iterm [$previous getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set previous [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL ties each scan output low. The tie cell goes, and the output takes the last QN.
  set sink $scan_out
  set tied [$scan_out getNet]
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set sink [[$iterm getInst] findITerm A]
      set tied [$sink getNet]
    }
  }
  $sink disconnect
  foreach iterm [$tied getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  $sink connect $previous

  puts [format "Scan chain %d: %d flops from scan_in\[%d\], ending on %s" $chain [llength $members] $port_index [[lindex $members end] getName]]
}
