# CHECKS
# The design and the flow's settings are held to the floorplan and scan targets, and any miss
# ends the run with exit 1.
set level $::env(LEVEL)
set stage $::env(STAGE)
set failures {}
set notes {}

proc fail {text} { lappend ::failures $text }
proc note {text} { lappend ::notes $text }

# FLOW SETTINGS
set settings {}
set channel [open $::env(CONFIG)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $channel

# TARGETS
# Utilization is counted at the floorplan over standard cells and taps, and at the top over
# lanes and SRAMs too. It may lie within 1.5 points of the target.
if {$level eq "pcs_lane"} {
  set target_utilization 58.0
  set target_aspect [expr {1.0 / 4.5}]
  set top_signal_layer M6
  set supply_pin_layers {M6}
} else {
  set target_utilization 52.0
  set target_aspect 1.7
  set top_signal_layer M7
  set supply_pin_layers {M8 M9}
}
set longest_chain 1000

if {[dict get $settings MAX_ROUTING_LAYER] ne $top_signal_layer} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not $top_signal_layer"
}

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)

# A bad input from tests/cases edits the database before it is checked.
if {[info exists ::env(LAYOUT_CASE)] && $::env(LAYOUT_CASE) ne ""} {
  source $::env(LAYOUT_CASE)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { ord::dbu_to_microns $value }

# OUTLINE
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
note [format "die %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect]
if {abs($aspect / $target_aspect - 1.0) > 0.1} {
  fail [format "die aspect %.3f against %.3f" $aspect $target_aspect]
}
set outline [lmap value [dict get $settings DIE_AREA] {ord::microns_to_dbu $value}]
if {$outline ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
  fail "die differs from DIE_AREA"
}

# UTILIZATION
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $instance_area / $core_area}]
note [format "%s utilization %.1f%% (%.0f of %.0f um2)" $stage $utilization $instance_area $core_area]
if {$stage eq "floorplan" && abs($utilization - $target_utilization) > 1.5} {
  fail [format "floorplan utilization %.1f%% against %.1f%%" $utilization $target_utilization]
}

# PINS
# Each port's edge and layer follow from its name. Signal pins lie on M5, except the top's
# pass-through pins on M4, and supply pins lie on the supply layers.
proc expected_layer {level name} {
  if {$level eq "pcs_top" && [regexp {^pt_(in|out)_} $name]} { return M4 }
  return M5
}

proc expected_edge {level name} {
  if {$level eq "pcs_lane"} {
    if {[regexp {^(phy_|rx_clk$|rx_rst_n$|tx_clk$)} $name]} { return south }
    return north
  }
  if {[regexp {^(phy_|rx_clk|rx_rst_n|tx_clk$|tx_rst_n$)} $name]} { return south }
  if {[string match pt_in* $name]} { return west }
  if {[string match pt_out* $name]} { return east }
  return north
}

proc pin_edge {box die} {
  set gaps [list \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  set nearest {}
  foreach {edge gap} $gaps { lappend nearest [list $edge $gap] }
  return [lindex [lsort -integer -index 1 $nearest] 0 0]
}

set layer_order {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend layer_order [$layer getName] }
}
set top_signal_index [lsearch $layer_order $top_signal_layer]
set pin_positions {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] ni {POWER GROUND} && ![llength [$port getBPins]]} {
    fail "pin $name has no shape"
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$port getSigType] in {POWER GROUND}} {
        if {$layer ni $supply_pin_layers} { fail "supply pin $name on $layer" }
        continue
      }
      if {[lsearch $layer_order $layer] > $top_signal_index} { fail "pin $name on $layer" }
      if {$layer ne [expected_layer $level $name]} { fail "pin $name on $layer, not [expected_layer $level $name]" }
      set edge [pin_edge $box $die]
      if {$edge ne [expected_edge $level $name]} { fail "pin $name on the $edge edge" }
      dict set pin_positions $name [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}

# MACROS AND KEEP-OUTS
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
if {$level eq "pcs_top"} {
  source [file join [file dirname [info script]] check_top_floorplan.tcl]
}

# SCAN CHAINS
# Each chain is traced from its scan input through SI and QN to its scan output, across the
# buffers and inverter pairs that placement and repair put on its nets.
proc chain_loads {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      if {!$inverted} { lappend loads $inst }
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      lappend loads {*}[chain_loads [[$inst findITerm Y] getNet] $inverted]
    } elseif {[regexp {^INV} $master_name]} {
      lappend loads {*}[chain_loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  return $loads
}

proc reaches_port {net port {inverted 0}} {
  if {!$inverted && [lsearch [$net getBTerms] $port] >= 0} { return 1 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master_name]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $port $inverted]} { return 1 }
    } elseif {[regexp {^INV} $master_name]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $port [expr {!$inverted}]]} { return 1 }
    }
  }
  return 0
}

if {$stage eq "place"} {
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops $inst 0 }
  }
  set chained 0
  set chain 0
  while {[set scan_in [$block findBTerm "scan_in\[[expr {[dict get $settings SCAN_PORT_OFFSET] + $chain}]\]"]] ne "NULL"} {
    set net [$scan_in getNet]
    set length 0
    set last ""
    while {$net ne "NULL"} {
      set next [chain_loads $net]
      if {[llength $next] == 0} break
      if {[llength $next] > 1} {
        fail "chain $chain forks after [$net getName]"
        break
      }
      if {![dict exists $scan_flops $next]} {
        fail "chain $chain reaches [$next getName], which is no scan flop"
        break
      }
      if {[dict get $scan_flops $next]} {
        fail "chain $chain meets [$next getName] a second time"
        break
      }
      dict set scan_flops $next 1
      incr length
      set last $next
      set net [[$next findITerm QN] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[[expr {[dict get $settings SCAN_PORT_OFFSET] + $chain}]\]"]
    if {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] $scan_out]} {
      fail "chain $chain does not end on its scan output"
    } elseif {[regexp {u_sync_[^.]*\.first_stage} [$last getName]]} {
      fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    if {$length > $longest_chain} { fail "chain $chain holds $length flops" }
    note "chain $chain: $length flops"
    incr chained $length
    incr chain
  }
  if {$chain != [dict get $settings SCAN_CHAIN_COUNT]} {
    fail "$chain chains against SCAN_CHAIN_COUNT [dict get $settings SCAN_CHAIN_COUNT]"
  }
  if {$chained != [dict size $scan_flops]} {
    fail "[expr {[dict size $scan_flops] - $chained}] scan flops are on no chain"
  }
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && ![regexp {_sync\.(first|second)_stage} [$inst getName]]} {
      fail "[$inst getName] is a plain flop outside the reset synchronizers"
    }
  }
}

# DOMAIN PLACEMENT
# In the lane the rx registers sit south of the core registers.
if {$stage eq "place" && $level eq "pcs_lane"} {
  read_sdc $::env(SDC)
  proc mean_height {clock} {
    set total 0.0
    set registers [all_registers -clock $clock -cells]
    foreach register $registers {
      set inst [[ord::get_db_block] findInst [get_full_name $register]]
      set total [expr {$total + [um [lindex [$inst getLocation] 1]]}]
    }
    return [expr {$total / [llength $registers]}]
  }
  set rx_height [mean_height rx_clk]
  set core_height [mean_height core_clk]
  note [format "mean register height: rx %.1f um, core %.1f um" $rx_height $core_height]
  if {$rx_height >= $core_height} { fail "rx registers are not south of the core registers" }
}

# RESULT
set report [open $::env(REPORT) w]
foreach line $notes { puts $report "NOTE $line" }
foreach line $failures { puts $report "FAIL $line" }
puts $report [expr {[llength $failures] ? "CHECK FAILED" : "CHECK PASSED"}]
close $report
puts "check_floorplan $level $stage: [llength $failures] failures, see $::env(REPORT)"
if {[llength $failures]} { exit 1 }
