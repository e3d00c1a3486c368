# The tree stage of release 1.2's top: hold repairs of misses only, then the top's tree hook.
source [file join [file dirname [info script]] repair_misses_only.tcl]
source [file join [file dirname [info script]] top_cts.tcl]
