FLAT_SHIFT_SDC = tests/cases/flat_untimed_link.sdc
