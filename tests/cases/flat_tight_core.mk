FLAT_FUNC_SDC = tests/cases/flat_tight_core.sdc
