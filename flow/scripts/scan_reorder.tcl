# SETTINGS
# The chains are stitched again once the clock tree stands, so that each link joins two flops on
# one leaf of the tree wherever it can. Such a link shares all but the last net of its clock path,
# so its hold check loses nothing to skew or to the derates, and needs no delay cell. The order
# runs domain by domain, then by the clock gate above the leaves, then leaf by leaf along
# columns, and flop by flop to the nearest one within a leaf.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAIN_COUNT)
set port_offset $::env(SCAN_PORT_OFFSET)
set band_size [ord::microns_to_dbu $::env(SCAN_REORDER_BAND_UM)]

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
  error "scan reorder: no clock gate or mux above [$net getName]"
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
  error "scan reorder: no clock source above [$net getName]"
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
  dict lappend groups [list [domain_root $net] [branch_root $net]] \
    [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ORDER
# Leaves of one branch are walked in column bands, each band opposite to the last. Branches and
# domains follow one another in the order of their names, as in the first stitch.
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

# RESTITCH
# As in the first stitch: equal lengths, a port buffer at each end, and no chain ending on the
# first stage of a synchronizer.
set total [llength $ordered]
set links_on_leaf 0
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
  set previous_leaf ""
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$leaf eq $previous_leaf} {
      incr links_on_leaf
    }
    set previous_leaf $leaf
    set previous [[$flop findITerm QN] getNet]
  }

  # The output port's buffer takes the new last flop
  set sink ""
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set sink [[$iterm getInst] findITerm A]
    }
  }
  if {$sink eq ""} {
    error "Scan chain $chain: scan_out\[$port_index\] has no buffer"
  }
  lappend old_nets [$sink getNet]
  $sink disconnect
  $sink connect $previous
  puts [format "Scan chain %d: %d flops from scan_in\[%d\], ending on %s" $chain [llength $members] $port_index [[lindex $members end] getName]]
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
puts "Scan reorder: $total flops, $links_on_leaf links within a leaf, $removed buffers removed"
