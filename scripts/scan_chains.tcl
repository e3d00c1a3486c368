read_db $::env(ODB)
set block [ord::get_db_block]

# LINKS
# The next element of a chain is found behind a net through any buffers and inverters that
# placement repair put on it, and through lock-up latches: a scan flop's SI, a lane's scan_in
# pin, or a scan_out port.
# Returns the element and the number of inverters passed.
proc next_link {net} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current inverters]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverters]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master_name] && $pin eq "SI"} {
        lappend found [list flop $iterm $inverters]
      } elseif {$master_name eq "pcs_lane" && [string match scan_in* $pin]} {
        lappend found [list lane $iterm $inverters]
      } elseif {[regexp {^(BUF|HB)} $master_name]} {
        lappend pending [[$inst findITerm Y] getNet] $inverters
      } elseif {[string match DLL* $master_name] && $pin eq "D"} {
        # A lock-up latch holds the bit for half a period and passes it on uninverted
        lappend pending [[$inst findITerm Q] getNet] $inverters
      } elseif {[regexp {^(INV|CKINV)} $master_name]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {$inverters + 1}]
      }
    }
  }
  return $found
}

# LANE CHAINS
# At the top, each lane's chain counts as one element with the length and inversion that the
# lane's own listing gives.
set lane_chains [dict create]
set lane_flops 0
if {[info exists ::env(LANE_CHAINS)]} {
  set listing [open $::env(LANE_CHAINS)]
  while {[gets $listing line] >= 0} {
    lassign $line port length inverts
    dict set lane_chains $port [list $length $inverts]
    incr lane_flops $length
  }
  close $listing
}

# TRACE
# A chain that runs longer than every flop of the level and its eight lanes together has closed
# a loop.
set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
set longest [expr {$scan_flops + 8 * $lane_flops}]
set report [open $::env(REPORT) w]
set chains [open $::env(CHAINS) w]
set own_flops 0
set broken 0

set inputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend inputs [$bterm getName]
  }
}

foreach scan_in [lsort -dictionary $inputs] {
  regexp {\[(\d+)\]} $scan_in -> port
  set net [[$block findBTerm $scan_in] getNet]
  if {$net eq "NULL"} {
    puts "Scan chain $port: $scan_in is not connected"
    incr broken
    continue
  }
  set length 0
  set own 0
  set inverts 0
  set lanes {}
  set end ""

  while {$end eq ""} {
    if {$length > $longest} {
      puts "Scan chain $port: no end after $length flops"
      incr broken
      break
    }
    set links [next_link $net]
    if {[llength $links] != 1} {
      set names [lmap link $links {[lindex $link 1] getName}]
      puts "Scan chain $port: [llength $links] next elements after $length flops on net [$net getName] ($names)"
      incr broken
      break
    }
    lassign [lindex $links 0] kind target inverters
    set inverts [expr {($inverts + $inverters) % 2}]
    switch $kind {
      flop {
        incr length
        incr own
        set inverts [expr {1 - $inverts}]
        set flop [$target getInst]
        puts $report [format "%d %d %d %s" $port $length $inverts [$flop getName]]
        set net [[$flop findITerm QN] getNet]
      }
      lane {
        set lane [$target getInst]
        regexp {\[(\d+)\]} [[$target getMTerm] getName] -> lane_port
        if {![dict exists $lane_chains $lane_port]} {
          error "Scan chain $port enters [$lane getName] at scan_in\[$lane_port\], which the lane listing lacks"
        }
        lassign [dict get $lane_chains $lane_port] lane_length lane_inverts
        incr length $lane_length
        set inverts [expr {($inverts + $lane_inverts) % 2}]
        lappend lanes "[$lane getName] chain $lane_port"
        puts $report [format "%d %d %d %s/chain%d" $port $length $inverts [$lane getName] $lane_port]
        set net [[$lane findITerm "scan_out\[$lane_port\]"] getNet]
      }
      port {
        set end [$target getName]
      }
    }
  }

  if {$end eq ""} continue
  if {$end ne "scan_out\[$port\]"} {
    puts "Scan chain $port: ends on $end"
    incr broken
    continue
  }
  incr own_flops $own
  puts $chains [format "%d %d %d %d" $port $length $inverts [llength $lanes]]
  puts [format "Scan chain %d: %d flops, %s, %s" $port $length \
    [expr {$inverts ? "inverting" : "not inverting"}] \
    [expr {[llength $lanes] ? "through [join $lanes {, }]" : "own flops"}]]
}
close $chains
close $report

# COVERAGE
puts "Scan flops on chains: $own_flops of $scan_flops"
if {$broken > 0 || $own_flops != $scan_flops} {
  error "Scan chains: $broken broken, [expr {$scan_flops - $own_flops}] scan flops off every chain"
}
