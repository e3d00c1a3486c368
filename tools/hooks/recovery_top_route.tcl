# The global route stage of release 1.2's top: hold repairs of misses only, then the top's
# routing settings.
source [file join [file dirname [info script]] repair_misses_only.tcl]
source $::env(TOP_ROUTE_TCL)
