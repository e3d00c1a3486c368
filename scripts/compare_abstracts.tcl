# The abstract and the pin order of a changed layout are held to those of the release it
# replaces, line by line. Comment lines of the LEF (the writer's name and version) are left out.
set failures {}

proc content {path skip_comments} {
  if {![file readable $path]} {
    return -code error "missing file $path"
  }
  set channel [open $path]
  set lines {}
  foreach line [split [read $channel] \n] {
    set line [string trimright $line]
    if {$line eq ""} continue
    if {$skip_comments && [string match #* [string trimleft $line]]} continue
    lappend lines $line
  }
  close $channel
  return $lines
}

proc compare {what reference changed skip_comments} {
  global failures
  if {[catch {
    set old [content $reference $skip_comments]
    set new [content $changed $skip_comments]
  } message]} {
    lappend failures "$what: $message"
    return
  }
  if {[llength $old] == 0} {
    lappend failures "$what: $reference is empty"
    return
  }
  set differ 0
  set count [expr {max([llength $old], [llength $new])}]
  for {set index 0} {$index < $count} {incr index} {
    set before [lindex $old $index]
    set after [lindex $new $index]
    if {$before ne $after} {
      if {$differ < 5} {
        puts "compare_abstracts: $what line [expr {$index + 1}]: release '$before', now '$after'"
      }
      incr differ
    }
  }
  puts "compare_abstracts: $what: [llength $old] lines in the release, [llength $new] now, $differ differ"
  if {$differ} {
    lappend failures "$what differs in $differ lines"
  }
}

compare "abstract" $::env(REFERENCE_LEF) $::env(LEF) 1
compare "pin order" $::env(REFERENCE_PINS) $::env(PINS) 0

foreach failure $failures {
  puts "compare_abstracts: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "compare_abstracts: pass"
