source $::env(PORT_DELAY_CELLS_TCL)

source $::env(RELEASED_CTS_REPAIR_TCL)
