read_db $::env(ODB)
set block [ord::get_db_block]

# CLASSES
# Cells are classed by the names that each step of the flow gives its own cells, and by their
# masters where no name tells. Hold cells are classed by the pins that their chain ends at: a scan
# input pin, a lane's scan input or a scan output port makes a shift-mode repair.
proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

proc is_buffer_name {name} {
  return [regexp {^(hold|rebuffer|load_slew|max_length|wire|input|output|eco_port|split)} $name]
}

proc group_name {name} {
  regsub -all {\\} $name {} name
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub {\$_[A-Z_]+_} $name {} name
  regsub {^_[0-9]+_$} $name {logic} name
  regsub {^u_lane[0-9]} $name {u_laneN} name
  regsub {^_[0-9]+_/} $name {logic/} name
  return $name
}

# The sinks behind a repair cell, through any chain of other repair cells
proc chain_ends {inst} {
  set ends {}
  set frontier [list [output_net $inst]]
  for {set step 0} {$step < 200 && [llength $frontier]} {incr step} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set sink [$term getInst]
        if {[is_buffer_name [$sink getName]]} {
          lappend next [output_net $sink]
        } else {
          lappend ends [group_name "[$sink getName]/[[$term getMTerm] getName]"]
        }
      }
      foreach port [$net getBTerms] {
        lappend ends "port [group_name [$port getName]]"
      }
    }
    set frontier $next
  }
  return [lsort -unique $ends]
}

# The nets of the scan enable tree, from the port through buffers
set scan_enable_cells {}
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
  error "cell classes: the design has no scan_en port"
}
set frontier [list [$port getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach term [$net getITerms] {
      set sink [$term getInst]
      if {[$term isInputSignal] && [regexp {^BUF} [[$sink getMaster] getName]]} {
        lappend scan_enable_cells [$sink getName]
        lappend next [output_net $sink]
      }
    }
  }
  set frontier $next
}
set scan_enable_cells [lsort -unique $scan_enable_cells]

set counts [dict create]
set areas [dict create]
set hold_groups [dict create]
# A cell's area is its master's outline
set macros 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $master_name]} continue
  if {[lsearch -sorted -exact $scan_enable_cells $name] >= 0} {
    set class "scan enable tree"
  } elseif {[regexp {^hold} $name]} {
    set ends [chain_ends $inst]
    set class "hold repair, functional paths"
    foreach end $ends {
      if {[regexp {/SI$|/scan_in|^port scan_out} $end]} {
        set class "hold repair, scan paths"
      }
    }
    dict incr hold_groups "$class|[lindex $ends 0][expr {[llength $ends] > 1 ? " and [expr {[llength $ends] - 1}] more" : ""}]"
  } elseif {[regexp {^(clkbuf|clkload|clknet|cts)} $name] || [regexp {^clk} $name]} {
    set class "clock tree"
  } elseif {[regexp {^(input|output|eco_port)} $name]} {
    set class "port buffers"
  } elseif {[regexp {^(rebuffer|load_slew|max_length|wire|split)} $name]} {
    set class "placement buffers (slew, load, wire length)"
  } elseif {[regexp {^(remap|clone|gate_clone|resize)} $name]} {
    set class "logic rebuilt by repair"
  } elseif {[regexp {^eco_} $name]} {
    set class "ECO cells"
  } elseif {[regexp {^TAP} $name] || [regexp {^TAPCELL} $master_name]} {
    set class "taps and end caps"
  } elseif {[regexp {^TIE} $master_name]} {
    set class "ties"
  } elseif {[regexp {^_[0-9]+_$} $name] || [string first . $name] >= 0 || [regexp {\$} $name]} {
    set class "synthesized logic and registers"
  } else {
    set class "other"
  }
  dict incr counts $class
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] + $area : $area}]
}

# REPORT
set report [open $::env(REPORT) w]
puts $report [format "%-46s %8s %10s" class cells "area um2"]
set total 0
set total_area 0.0
foreach class [lsort [dict keys $counts]] {
  puts $report [format "%-46s %8d %10.1f" $class [dict get $counts $class] [dict get $areas $class]]
  incr total [dict get $counts $class]
  set total_area [expr {$total_area + [dict get $areas $class]}]
}
puts $report [format "%-46s %8d %10.1f" "all cells but fill and macros" $total $total_area]
puts $report [format "%-46s %8d" "macros (lanes and SRAMs)" $macros]
puts $report ""
puts $report "Hold cells by the first pin their chain ends at (top 30)"
set ranked [lsort -stride 2 -index 1 -integer -decreasing $hold_groups]
foreach {key count} [lrange $ranked 0 59] {
  lassign [split $key |] class end
  puts $report [format "%6d  %-30s %s" $count [lindex [split $class ,] 1] $end]
}
close $report
if {[dict size $counts] == 0} {
  error "cell classes: no cells found in $::env(ODB)"
}
puts "check_cell_classes: $total cells written to $::env(REPORT)"
