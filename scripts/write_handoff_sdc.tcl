foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# EXCEPTION RECORD
# The timer writes exceptions without their comments and may merge or leave some out. Each
# exception is therefore recorded as the project's constraints set it, with the comment block
# above the line that set it, and matched against the written file below.
set tracked {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
  set_clock_groups set_disable_timing set_timing_derate set_logic_zero set_logic_one set_sense
  set_clock_sense}
set needs_reason {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
  set_clock_groups set_disable_timing set_logic_zero set_logic_one}
set role_flags {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through
  -fall_through -group}
set recorded {}
set failures {}

proc fail {text} { lappend ::failures $text }

# A comment block belongs to the statement below it when no blank line lies between them.
proc comment_above {file line} {
  if {![info exists ::source_lines($file)]} {
    set channel [open $file]
    set ::source_lines($file) [split [read $channel] "\n"]
    close $channel
  }
  set lines $::source_lines($file)
  set index [expr {$line - 2}]
  while {$index >= 0} {
    set text [string trim [lindex $lines $index]]
    if {$text eq "" || [string match #* $text]} break
    incr index -1
  }
  set block {}
  while {$index >= 0 && [string match #* [string trim [lindex $lines $index]]]} {
    set text [string trim [lindex $lines $index]]
    if {![regexp {^#\s*[A-Z0-9 ,/-]+$} $text]} {
      set block [linsert $block 0 $text]
    }
    incr index -1
  }
  return $block
}

proc call_site {} {
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
      return [list [dict get $frame file] [dict get $frame line]]
    }
  }
  return {}
}

proc object_word {word} {
  set names {}
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} { return "" }
    if {$type eq "Clock"} {
      lappend names "$type:[get_name $item]"
    } else {
      lappend names "$type:[get_full_name $item]"
    }
  }
  return $names
}

# A statement is its command with flags and values, and a set of atoms: each object with the
# role (-from, -to, ...) that it plays.
proc statement {command words converter} {
  set flags [list $command]
  set atoms {}
  set role objects
  set group 0
  foreach word $words {
    if {[string match -* $word] && ![string is double -strict $word]} {
      if {$word in $::role_flags} {
        set role $word
        if {$word eq "-group"} { set role "-group[incr group]" }
      } else {
        lappend flags $word
      }
      continue
    }
    set objects [{*}$converter $word]
    if {[llength $objects]} {
      foreach object $objects { dict set atoms "$role $object" 1 }
      set role objects
    } elseif {[string is double -strict $word]} {
      lappend flags [expr {double($word)}]
    } else {
      lappend flags $word
    }
  }
  return [list [lsort $flags] $atoms]
}

proc record {command words} {
  lassign [statement $command $words object_word] flags atoms
  set site [call_site]
  set reason [expr {[llength $site] ? [comment_above {*}$site] : {}}]
  if {$command in $::needs_reason && ![llength $reason]} {
    fail "no reason above $command at [join $site :]"
  }
  lappend ::recorded [dict create command $command words $words flags $flags atoms $atoms reason $reason]
}

foreach command $tracked {
  rename $command real_$command
  proc $command {args} [string map [list @ $command] {
    record @ $args
    real_@ {*}$args
  }]
}

# CONSTRAINTS
# Port budgets follow the clock tree, so the tree counts as built and every clock is propagated.
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
foreach command $tracked {
  rename $command {}
  rename real_$command $command
}
set written $::env(HANDOFF_SDC).timer
write_sdc -digits 4 $written

# WRITTEN STATEMENTS
# The written file is read statement by statement. Object queries are answered with names in a
# safe interpreter, so that each exception can be compared with the record.
set channel [open $written]
set text [read $channel]
close $channel
set statements {}
set pending ""
foreach line [split $text "\n"] {
  append pending $line "\n"
  if {[info complete $pending] && ![string match {*\\} $line]} {
    lappend statements [string trimright $pending]
    set pending ""
  }
}
if {[string trim $pending] ne ""} {
  fail "the written constraints end inside a statement"
}

set reader [interp create -safe]
foreach {query type} {get_cells Instance get_pins Pin get_ports Port get_nets Net get_clocks Clock
  get_lib_cells LibertyCell get_lib_pins LibertyPort} {
  $reader eval [list proc $query {args} [format {
    set names [lindex $args end]
    return [lmap name $names {string cat %s: $name}]
  } $type]]
}
foreach command $tracked {
  $reader eval [list proc $command {args} {set ::words $args}]
}

proc written_word {word} {
  set names {}
  foreach item [concat {*}$word] {
    if {![regexp {^[A-Za-z]+:} $item]} { return "" }
    lappend names $item
  }
  return $names
}

# CLOCK ARRIVAL AT THE REFERENCE PINS
# A port delay counts from the clock's arrival at the reference pin, late for setup and early
# for hold, as the timer takes it. The arrival is added to an input's delay and taken off an
# output's, whose outside register is clocked that much later.
proc arrival {pin clock} {
  if {[info exists ::arrivals($pin,$clock)]} { return $::arrivals($pin,$clock) }
  set edge [lindex [[get_clocks $clock] waveform] 0]
  with_output_to_variable report {report_arrival -digits 6 [get_pins $pin]}
  foreach line [split $report "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) } [string trim $line] -> name early late] && $name eq $clock} {
      set ::arrivals($pin,$clock) [list [expr {$early - $edge}] [expr {$late - $edge}]]
      return $::arrivals($pin,$clock)
    }
  }
  error "no rising arrival of $clock at $pin"
}

# A delay set for both sides is written as one statement, and becomes one for each side here.
proc numeric_delay {statement} {
  set pattern {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\]( -min| -max|) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
  if {![regexp $pattern $statement -> command delay clock side pin ports]} {
    fail "unparsed reference pin: $statement"
    return [list $statement]
  }
  lassign [arrival $pin $clock] early late
  set sides [expr {$side eq "" ? {-max -min} : [string trim $side]}]
  set lines {}
  foreach side $sides {
    set input [expr {$command eq "set_input_delay"}]
    set clock_arrival [expr {$side eq "-max" ? $late : $early}]
    set total [expr {$input ? $delay + $clock_arrival : $delay - $clock_arrival}]
    lappend lines [format "%s %.4f -clock \[get_clocks {%s}\] %s -add_delay %s" $command $total $clock $side $ports]
  }
  incr ::converted
  return $lines
}

# HAND-OFF CONSTRAINTS
# The timer merges exceptions that differ only in one list of objects, so a written statement
# is matched against every recorded one with the same flags that shares an object with it.
proc find_recorded {flags atoms} {
  set found {}
  set union {}
  set index 0
  foreach entry $::recorded {
    if {[dict get $entry flags] eq $flags} {
      set shared [expr {![dict size $atoms] && ![dict size [dict get $entry atoms]]}]
      foreach atom [dict keys $atoms] {
        if {[dict exists [dict get $entry atoms] $atom]} {
          set shared 1
          break
        }
      }
      if {$shared} {
        lappend found $index
        set union [dict merge $union [dict get $entry atoms]]
      }
    }
    incr index
  }
  foreach atom [dict keys $atoms] {
    if {![dict exists $union $atom]} { return {} }
  }
  return $found
}

proc expand {command flags} {
  if {$command ne "set_timing_derate" || [llength [lsearch -all -regexp $flags {^-(cell_delay|net_delay|cell_check)$}]]} {
    return [list $flags]
  }
  return [list [lsort [concat $flags -cell_delay]] [lsort [concat $flags -net_delay]]]
}

set converted 0
set output {}
set last_reason {}
foreach statement $statements {
  set command ""
  regexp {^\s*([A-Za-z_]+)} $statement -> command
  if {$command eq ""} {
    if {![regexp {generated-by|libraries:} $statement]} { lappend output $statement }
    continue
  }
  if {[string match {*-reference_pin*} $statement]} {
    lappend output {*}[numeric_delay $statement]
    continue
  }
  if {$command ni $tracked} {
    lappend output $statement
    continue
  }
  if {[catch {$reader eval $statement} message]} {
    fail "unparsed statement: [string range $statement 0 80] ($message)"
    continue
  }
  lassign [statement $command [$reader eval {set ::words}] written_word] flags atoms
  set reason {}
  foreach variant [expand $command $flags] {
    set matches [find_recorded $variant $atoms]
    if {![llength $matches]} {
      fail "written $command matches no recorded statement: [string range $statement 0 100]"
      continue
    }
    foreach match $matches {
      set covered($match,) 1
      foreach atom [dict keys $atoms] { set covered($match,$atom) 1 }
    }
    foreach match $matches {
      foreach line [dict get [lindex $recorded $match] reason] {
        if {$line ni $reason} { lappend reason $line }
      }
    }
  }
  if {[llength $reason] && $reason ne $last_reason} {
    lappend output {*}$reason
  }
  set last_reason $reason
  lappend output $statement
}

# LEFT OUT BY THE TIMER
# A recorded statement that no written statement covers, whole or in part, is written again
# from the record, with its reason.
proc query_text {objects} {
  set queries {}
  foreach {type query} {Instance get_cells Pin get_pins Port get_ports Net get_nets Clock get_clocks
    LibertyCell get_lib_cells LibertyPort get_lib_pins} {
    set names {}
    foreach object $objects {
      if {[string match $type:* $object]} { lappend names [string range $object [string length $type:] end] }
    }
    if {[llength $names]} { lappend queries "\[$query [list $names]\]" }
  }
  return [expr {[llength $queries] == 1 ? [lindex $queries 0] : "\[concat [join $queries]\]"}]
}

set restored 0
set index 0
foreach entry $recorded {
  set missing [expr {![info exists covered($index,)]}]
  foreach atom [dict keys [dict get $entry atoms]] {
    if {![info exists covered($index,$atom)]} { set missing 1 }
  }
  if {$missing} {
    set words {}
    foreach word [dict get $entry words] {
      set objects [object_word $word]
      lappend words [expr {[llength $objects] ? [query_text $objects] : $word}]
    }
    if {!$restored} { lappend output "" "# Restored from the constraints as read" }
    lappend output {*}[dict get $entry reason] "[dict get $entry command] [join $words]"
    puts "check_handoff_sdc: restored [dict get $entry command] [string range [join $words] 0 80]"
    incr restored
  }
  incr index
}

set header [format "# %s, %s mode, %s corner, clocks propagated; times in ps, loads in fF" \
  [[ord::get_db_block] getName] $::env(MODE) $::env(CORNER_NAME)]
set channel [open $::env(HANDOFF_SDC) w]
puts $channel [join [concat [list $header] $output] "\n"]
close $channel
foreach statement $output {
  if {[string match {*reference_pin*} $statement] || [string match {*/opt/signoff*} $statement]} {
    fail "the hand-off constraints still depend on the clock tree: [string range $statement 0 80]"
  }
}

puts "check_handoff_sdc: [llength $recorded] constraints recorded, $converted port delays made numeric, $restored restored"
foreach failure $failures {
  puts "check_handoff_sdc: FAIL $failure"
}
if {[llength $failures]} { exit 1 }
