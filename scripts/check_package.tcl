set package $::env(PACKAGE)
set failures {}

proc fail {text} { lappend ::failures $text }

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# FILES
set expected {gray_buses.txt SHA256SUMS}
foreach level $::env(LEVELS) {
  foreach suffix {.gds .lef .v .spef _pins.txt} {
    lappend expected $level/$level$suffix
  }
  foreach corner $::env(CORNERS) {
    lappend expected $level/${level}_$corner.lib $level/${level}_shift_$corner.lib
    foreach mode $::env(MODES) {
      lappend expected $level/constraints/${level}_${mode}_$corner.sdc
    }
  }
}
foreach name $expected {
  if {![file exists $package/$name] || [file size $package/$name] == 0} {
    fail "$name is missing or empty"
  }
}

# STAND-ALONE CONSTRAINTS
# The package is read without the sign-off installation, so no constraint file may source a
# file or count from a reference pin.
foreach path [glob -nocomplain $package/*/constraints/*] {
  set text [read_file $path]
  foreach pattern {{^\s*source\s} reference_pin /opt/signoff} {
    if {[regexp -line $pattern $text]} {
      fail "[file tail $path] holds '$pattern'"
    }
  }
}

# SHIFT VIEWS
# A shift view is timed on scan_clk alone.
foreach path [glob -nocomplain $package/*/*_shift_*.lib] {
  set related [lsort -unique [regexp -all -inline {related_pin : "[^"]+"} [read_file $path]]]
  if {$related ne {{related_pin : "scan_clk"}}} {
    fail "[file tail $path] has arcs related to [join $related {, }]"
  }
}

# GRAY POINTER BUSES
# Every bus is listed once at each corner, against the specification's limits, and meets them.
set rows {}
foreach line [split [read_file $package/gray_buses.txt] "\n"] {
  if {[string match FAIL* $line]} { fail "Gray report: $line" }
  if {[regexp {^(slow|fast)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s} $line -> corner bus bits delay delay_limit skew skew_limit]} {
    dict lappend rows $corner $bus
    if {$delay_limit != $::env(GRAY_DELAY_LIMIT) || $skew_limit != $::env(GRAY_SKEW_LIMIT)} {
      fail "Gray report: $corner $bus is held to $delay_limit and $skew_limit ps"
    }
    if {![string is double -strict $delay] || $delay >= $delay_limit || $skew >= $skew_limit} {
      fail "Gray report: $corner $bus delay $delay ps, skew $skew ps"
    }
  }
}
foreach corner {slow fast} {
  set buses [expr {[dict exists $rows $corner] ? [dict get $rows $corner] : {}}]
  if {[llength [lsort -unique $buses]] != $::env(GRAY_BUSES) || [llength $buses] != $::env(GRAY_BUSES)} {
    fail "Gray report: [llength $buses] buses at the $corner corner, $::env(GRAY_BUSES) expected"
  }
}

# CHECKSUMS
set listed {}
foreach line [split [string trim [read_file $package/SHA256SUMS]] "\n"] {
  lappend listed [string range [lindex $line 1] 2 end]
}
foreach name $expected {
  if {$name ne "SHA256SUMS" && $name ni $listed} { fail "SHA256SUMS does not list $name" }
}
if {[catch {exec sh -c "cd $package && sha256sum --quiet -c SHA256SUMS"} message]} {
  fail "SHA256SUMS: $message"
}

puts "check_package: [llength $expected] files expected"
foreach failure $failures { puts "check_package: FAIL $failure" }
if {[llength $failures]} { exit 1 }
