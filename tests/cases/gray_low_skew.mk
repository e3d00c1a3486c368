FLAT_LIMITS = tests/cases/gray_low_skew.tcl
