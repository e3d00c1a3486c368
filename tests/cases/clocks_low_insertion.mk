FLAT_LIMITS = tests/cases/clocks_low_insertion.tcl
