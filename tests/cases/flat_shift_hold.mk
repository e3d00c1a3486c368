FLAT_SHIFT_SDC = tests/cases/flat_shift_hold.sdc
