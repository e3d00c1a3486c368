# SETTINGS
# The chains are stitched again once the clock tree stands, leaf by leaf as in release 1.1's top.
# Where a link must leave its clock branch (another clock gate or another domain) or jump to a
# distant leaf, the launching flop's data passes a lock-up latch on the launching flop's own
# leaf, transparent while that clock is low. The capturing flop then sees the new bit half a
# scan period after the launching edge, so the skew between the two branches needs no hold
# delay cells.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAIN_COUNT)
set port_offset $::env(SCAN_PORT_OFFSET)
set band_size [ord::microns_to_dbu $::env(SCAN_REORDER_BAND_UM)]
set lockup_distance [ord::microns_to_dbu $::env(SCAN_LOCKUP_DISTANCE_UM)]
set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
if {$lockup_master eq "NULL"} {
  error "scan restitch: no cell $::env(SCAN_LOCKUP_CELL)"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The first clock gate or clock mux above a leaf, through the tree's buffers
proc branch_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set master_name [[$driver getMaster] getName]
    if {![regexp {^(BUF|CKINV|INV)} $master_name]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "scan restitch: no clock gate or mux above [$net getName]"
}

# The clock mux of the domain, through gates and buffers
proc domain_root {net} {
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^(BUF|CKINV|INV)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [$driver getName]
    }
  }
  error "scan restitch: no clock source above [$net getName]"
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# GROUPS
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  dict lappend leaves [$clock_net getName] $inst
}

set groups [dict create]
set leaf_branch [dict create]
set leaf_center [dict create]
foreach leaf [dict keys $leaves] {
  set net [$block findNet $leaf]
  set members [dict get $leaves $leaf]
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [location $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members]
  set center [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set key [list [domain_root $net] [branch_root $net]]
  dict set leaf_branch $leaf $key
  dict set leaf_center $leaf $center
  dict lappend groups $key [list $leaf {*}$center]
}

# ORDER
# Leaves of one branch are walked in column bands, each band opposite to the last, and flop by
# flop to the nearest within a leaf.
set ordered {}
set here {0 0}
foreach key [lsort [dict keys $groups]] {
  set leaf_list {}
  foreach leaf [dict get $groups $key] {
    lassign $leaf name x y
    lappend leaf_list [list $name [expr {$x / $band_size}] $y]
  }
  set bands [lsort -integer -unique [lmap leaf $leaf_list {lindex $leaf 1}]]
  set forward 1
  foreach band $bands {
    set in_band [lsort -integer -index 2 [lsearch -all -inline -index 1 -exact $leaf_list $band]]
    if {!$forward} {
      set in_band [lreverse $in_band]
    }
    set forward [expr {!$forward}]
    foreach leaf $in_band {
      set pending [dict get $leaves [lindex $leaf 0]]
      while {[llength $pending] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach inst $pending {
          lassign [location $inst] x y
          set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        set inst [lindex $pending $best]
        set pending [lreplace $pending $best $best]
        lappend ordered $inst
        set here [location $inst]
      }
    }
  }
}

# SYNCHRONIZERS
# A link into a synchronizer stage from a flop of another clock counts as a crossing into that
# stage, so such a stage changes places with the next flop of its own domain.
proc domain_of {flop} {
  upvar leaf_branch leaf_branch
  return [lindex [dict get $leaf_branch [[[$flop findITerm CLK] getNet] getName]] 0]
}
proc is_sync_stage {flop} {
  return [regexp {u_sync_[^.]*\.(first|second)_stage} [$flop getName]]
}
for {set index 1} {$index < [llength $ordered]} {incr index} {
  set flop [lindex $ordered $index]
  if {![is_sync_stage $flop] || [domain_of [lindex $ordered [expr {$index - 1}]]] eq [domain_of $flop]} continue
  for {set other [expr {$index + 1}]} {$other < [llength $ordered]} {incr other} {
    set candidate [lindex $ordered $other]
    if {[domain_of $candidate] ne [domain_of $flop]} {
      set other [llength $ordered]
      break
    }
    if {![is_sync_stage $candidate]} break
  }
  if {$other >= [llength $ordered]} {
    error "scan restitch: no flop of its own domain can stand before [$flop getName]"
  }
  set ordered [lreplace $ordered $index $index $candidate]
  set ordered [lreplace $ordered $other $other $flop]
}

# UNHOOK
# Every scan input loses its link, and the buffers that fed only scan inputs go with it.
set old_nets {}
foreach inst $ordered {
  set si [$inst findITerm SI]
  set net [$si getNet]
  if {$net ne "NULL"} {
    lappend old_nets $net
  }
  $si disconnect
}

# LEAF ARRIVALS
# Inside one branch the leaves of one clock gate or mux still differ in arrival, and a link from
# an early leaf to a late one needs hold delay however near the two leaves are. Each leaf's clock
# arrival is read at the slow corner from the built tree on placement estimates.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_arrival [dict create]
foreach leaf [dict keys $leaves] {
  set flop [lindex [dict get $leaves $leaf] 0]
  set pin [get_pins -of_objects [get_cells [$flop getName]] -filter "direction == input && is_clock"]
  dict set leaf_arrival $leaf [get_property $pin arrival_max_rise]
}
set lockup_skew $::env(SCAN_LOCKUP_SKEW_PS)

# A link needs a lock-up latch where it leaves its branch, jumps to a distant leaf, or reaches a
# leaf that the clock reaches more than SCAN_LOCKUP_SKEW_PS later. A stage of a synchronizer must
# feed nothing but its next stage and the chain, and its link to a latch of another clock would
# count as a crossing, so a link from or to one gets no latch.
proc needs_lockup {from to} {
  upvar leaf_branch leaf_branch leaf_center leaf_center lockup_distance lockup_distance
  upvar leaf_arrival leaf_arrival lockup_skew lockup_skew
  if {[is_sync_stage $from] || [is_sync_stage $to]} {
    return 0
  }
  set from_leaf [[[$from findITerm CLK] getNet] getName]
  set to_leaf [[[$to findITerm CLK] getNet] getName]
  if {$from_leaf eq $to_leaf} {
    return 0
  }
  if {[dict get $leaf_branch $from_leaf] ne [dict get $leaf_branch $to_leaf]} {
    return 1
  }
  if {[dict get $leaf_arrival $to_leaf] - [dict get $leaf_arrival $from_leaf] > $lockup_skew} {
    return 1
  }
  lassign [dict get $leaf_center $from_leaf] from_x from_y
  lassign [dict get $leaf_center $to_leaf] to_x to_y
  return [expr {abs($from_x - $to_x) + abs($from_y - $to_y) > $lockup_distance}]
}

# RESTITCH
# As in the first stitch: equal lengths, a port buffer at each end, and no chain ending on the
# first stage of a synchronizer.
set total [llength $ordered]
set links_on_leaf 0
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lrange $ordered $first $last]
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
  set previous [$scan_in getNet]
  foreach iterm [$previous getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set previous [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set previous_flop ""
  set chain_lockups 0
  foreach flop $members {
    if {$previous_flop ne "" && [needs_lockup $previous_flop $flop]} {
      set name "scan_lockup_${chain}_$chain_lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      lassign [location $previous_flop] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous
      incr chain_lockups
    }
    [$flop findITerm SI] connect $previous
    if {$previous_flop ne "" && [[$previous_flop findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} {
      incr links_on_leaf
    }
    set previous_flop $flop
    set previous [[$flop findITerm QN] getNet]
  }
  incr lockups $chain_lockups

  # The output port's buffer takes the new last flop. Where the port's net also feeds logic (a
  # chain end that the tree stage buffered apart from its logic, or a port that placement left
  # unbuffered), that logic stays with the old flop, and the port gets a buffer of its own.
  set port_net [$scan_out getNet]
  set sink ""
  set other_loads 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set sink [[$iterm getInst] findITerm A]
      }
    } else {
      incr other_loads
    }
  }
  if {$sink ne "" && $other_loads == 0} {
    # A buffer that the tree stage placed by hand is kept as placed, so it is released for the
    # new connection only.
    lappend old_nets [$sink getNet]
    set kept [[$sink getInst] isDoNotTouch]
    [$sink getInst] setDoNotTouch 0
    $sink disconnect
    $sink connect $previous
    [$sink getInst] setDoNotTouch $kept
  } else {
    set name "scan_output_end_$chain"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    lassign [location [lindex $members end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    $scan_out disconnect
    set port_net [odb::dbNet_create $block ${name}_q]
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
  }
  puts [format "Scan chain %d: %d flops and %d lock-up latches from scan_in\[%d\], ending on %s" \
    $chain [llength $members] $chain_lockups $port_index [[lindex $members end] getName]]
}

# CLEAN UP
# Buffers left driving nothing are removed, back along the old links.
set removed 0
set pending [lsort -unique $old_nets]
while {[llength $pending] > 0} {
  set next {}
  foreach net $pending {
    if {[llength [$net getBTerms]] > 0} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} continue
    if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      incr removed
      if {$input ne "NULL"} {
        lappend next $input
      }
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set pending [lsort -unique $next]
}

# The latches take their supplies from the grid's connection rules
global_connect
puts "Scan restitch: $total flops, $links_on_leaf links within a leaf, $lockups lock-up latches, $removed buffers removed"
