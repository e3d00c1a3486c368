FLAT_FUNC_SDC = tests/cases/flat_unconstrained_port.sdc
