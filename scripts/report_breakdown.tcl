read_db $::env(ODB)
set block [ord::get_db_block]
set design [$block getName]

# HOLD CELL LIST
# A stage database is read in a session of its own, which lists its hold cells and stops.
if {[info exists ::env(HOLD_LIST)] && $::env(HOLD_LIST) ne ""} {
  set list [open $::env(HOLD_LIST) w]
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      puts $list [$inst getName]
    }
  }
  close $list
  puts "check_breakdown: hold cells of $::env(ODB) listed in $::env(HOLD_LIST)"
  exit
}

proc output_nets {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  return $nets
}

proc hold_number {name} {
  return [string range $name 4 end]
}

proc fold_lane {name} {
  regsub {^u_lane[0-9]+$} $name u_laneN name
  return $name
}

# The unit that a cell's own name gives, or nothing for a name made by the flow
proc name_unit {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    return [fold_lane [lindex [split $name ./] 0]]
  }
  if {[regexp {^([^./]+)[./]} $name -> head]} {
    return [fold_lane $head]
  }
  if {[string first {$} $name] >= 0} {
    return $::design
  }
  return ""
}

# UNIT BY OUTPUT CONE
# A cell without a unit of its own takes the unit of the named cells, macro pins and output
# ports that its output cone reaches first. Where several are reached at the same depth, the
# most frequent unit wins, and ties go to the first name in order.
proc cone_unit {inst} {
  set frontier [output_nets $inst]
  set seen [dict create]
  for {set depth 0} {$depth < 200 && [llength $frontier]} {incr depth} {
    set found [dict create]
    set next {}
    foreach net $frontier {
      set key [$net getId]
      if {[dict exists $seen $key]} continue
      dict set seen $key 1
      if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} continue
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set sink [$term getInst]
        set unit [name_unit $sink]
        if {$unit ne ""} {
          dict incr found $unit
        } else {
          lappend next {*}[output_nets $sink]
        }
      }
      foreach port [$net getBTerms] {
        if {[$port getIoType] ne "INPUT"} {
          regsub {\[[0-9]+\]$} [$port getName] {} bus
          dict incr found "port $bus"
        }
      }
    }
    if {[dict size $found]} {
      set ranked [lsort -stride 2 -index 0 [dict get $found]]
      set ranked [lsort -stride 2 -index 1 -integer -decreasing $ranked]
      return [lindex $ranked 0]
    }
    set frontier $next
  }
  return none
}

# OLD HOLD GROUPING
# As in report_cell_classes.tcl: a hold chain, followed through repair buffers, that ends at a
# scan input pin, a lane's scan input or a scan output port counts as a scan path.
proc is_repair_buffer {name} {
  return [regexp {^(hold|rebuffer|load_slew|max_length|max_cap|wire|input|output|eco_port|split)} $name]
}

proc hold_path_kind {inst} {
  set frontier [output_nets $inst]
  for {set step 0} {$step < 200 && [llength $frontier]} {incr step} {
    set next {}
    foreach net $frontier {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set sink [$term getInst]
        if {[is_repair_buffer [$sink getName]]} {
          lappend next {*}[output_nets $sink]
        } elseif {[regexp {^(SI|scan_in.*)$} [[$term getMTerm] getName]]} {
          return scan
        }
      }
      foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          return scan
        }
      }
    }
    set frontier $next
  }
  return functional
}

# HOLD REPAIR STEPS
# Every repair names its hold cells hold<N> from one counter that only grows, also across
# stages. A hold cell therefore belongs to the first stage database that lists it, and within a
# stage the steps take the new cells in counter order, each as many as its log line reports
# (RSZ-0032). A step whose log gives no count (a repair that was taken back, or a hold cell
# inserted by a slew repair) is marked rest and takes what the logged steps leave.
proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

set hold_step [dict create]
set hold_mode [dict create]
set listed [dict create]
set highest -1
set stages $::env(HOLD_STAGES)
foreach stage $stages {
  lassign $stage names_file log steps
  set names [read_lines $names_file]
  set new {}
  foreach name $names {
    if {$name ne "" && ![dict exists $listed $name]} {
      lappend new $name
    }
  }
  set new [lsort -command {apply {{a b} {expr {[hold_number $a] - [hold_number $b]}}}} $new]
  if {[llength $new] && [hold_number [lindex $new 0]] <= $highest} {
    error "breakdown: [lindex $new 0] in $names_file is numbered below the cells of earlier stages"
  }

  set inserted {}
  if {$log ne "-"} {
    foreach line [read_lines $log] {
      if {[regexp {Inserted ([0-9]+) hold buffers} $line -> count]} {
        lappend inserted $count
      }
    }
  }
  set logged 0
  set rest_steps 0
  foreach step $steps {
    lassign $step label mode line
    if {$line eq "rest"} {
      incr rest_steps
    } elseif {$line > [llength $inserted]} {
      error "breakdown: $log has no hold repair number $line"
    } else {
      incr logged [lindex $inserted [expr {$line - 1}]]
    }
  }
  set rest [expr {[llength $new] - $logged}]
  if {$rest < 0 || ($rest > 0 && $rest_steps != 1) || $rest_steps > 1} {
    error "breakdown: $names_file has [llength $new] new hold cells, the log reports $logged"
  }
  set first 0
  foreach step $steps {
    lassign $step label mode line
    set count [expr {$line eq "rest" ? $rest : [lindex $inserted [expr {$line - 1}]]}]
    foreach name [lrange $new $first [expr {$first + $count - 1}]] {
      dict set hold_step $name $label
      dict set hold_mode $name $mode
    }
    puts "check_breakdown: $label ($mode) [format %5d $count] hold cells from [file tail $names_file]"
    incr first $count
  }

  # A name that leaves a stage and comes back would have been given twice
  set present [dict create]
  foreach name $names {
    if {[dict exists $listed $name] && [dict get $listed $name] == -1} {
      error "breakdown: $name is missing from a stage and listed again in $names_file"
    }
    dict set present $name 1
    set highest [expr {max($highest, [hold_number $name])}]
  }
  foreach name [dict keys $listed] {
    dict set listed $name -1
  }
  dict for {name value} $present {
    dict set listed $name 1
  }
}

# SCAN ENABLE TREE
set scan_enable_cells [dict create]
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
  error "breakdown: the design has no scan_en port"
}
set frontier [list [$port getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach term [$net getITerms] {
      set sink [$term getInst]
      if {[$term isInputSignal] && [regexp {^BUF} [[$sink getMaster] getName]]
          && ![dict exists $scan_enable_cells [$sink getName]]} {
        dict set scan_enable_cells [$sink getName] 1
        lappend next {*}[output_nets $sink]
      }
    }
  }
  set frontier $next
}

# CLASSES
set report [open $::env(REPORT) w]
puts $report [join {instance master class unit area_um2 hold_step hold_ends} \t]
set rows 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  set step -
  set ends -
  if {[$master isBlock]} {
    set class macros
  } elseif {[regexp {^(FILLER|DECAP)} $master_name]} {
    set class fill
  } elseif {[regexp {^TAP} $name] || [regexp {^TAPCELL} $master_name]} {
    set class "taps and end caps"
  } elseif {[dict exists $scan_enable_cells $name]} {
    set class "scan enable tree"
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    if {![dict exists $hold_step $name] || [dict get $listed $name] != 1} {
      error "breakdown: $name is not in the last stage database listed"
    }
    set class "hold repair, [dict get $hold_mode $name]"
    set step [dict get $hold_step $name]
    set ends [hold_path_kind $inst]
  } elseif {[regexp {^(clkbuf|clkload|clknet|cts|clk|mux_select)} $name] || [regexp {^[a-z_]+_clk_input} $name]} {
    set class "clock tree"
  } elseif {[regexp {^(input|output|eco_port|scan_input|scan_output)} $name]} {
    set class "port buffers"
  } elseif {[regexp {^(rebuffer|load_slew|max_length|max_cap|wire|split)} $name]} {
    set class "placement buffers"
  } elseif {[regexp {^(remap|clone|gate_clone|resize)} $name]} {
    set class "logic rebuilt by repair"
  } elseif {[regexp {^eco_} $name]} {
    set class "ECO cells"
  } elseif {[regexp {^TIE} $master_name]} {
    set class ties
  } elseif {[regexp {^(DLL|DHL)} $master_name]} {
    set class "lock-up latches"
  } elseif {[regexp {^ICG} $master_name]} {
    set class "clock gates"
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $master_name]} {
    set class registers
  } elseif {[regexp {^_[0-9]+_$} $name] || [string first . $name] >= 0 || [string first {$} $name] >= 0} {
    set class "synthesized logic"
  } else {
    set class other
  }

  if {$class in {fill "taps and end caps"}} {
    set unit none
  } else {
    set unit [name_unit $inst]
    if {$unit eq ""} {
      set unit [cone_unit $inst]
    }
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  puts $report [join [list [string map {\\ {}} $name] $master_name $class $unit [format %.5f $area] $step $ends] \t]
  incr rows
}

# The count closes the table, so that a table cut short at a line end is still found out
puts $report "# $rows instances"
close $report
if {$rows == 0} {
  error "breakdown: no instances in $::env(ODB)"
}
puts "check_breakdown: $rows instances of $design written to $::env(REPORT)"
