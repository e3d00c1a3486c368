FLAT_FUNC_SDC = tests/cases/flat_tight_port.sdc
