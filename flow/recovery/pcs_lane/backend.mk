# MARGINS (ps)
# At 10 ps of setup in hand, the hold repairs of the tree and global route stages spent the
# deskew release input's setup on two delay cells that the routed lane did not need for hold
# (R56: +14.9 ps, against release 1.1's +21.6 ps). With 25 ps neither goes onto that path.
export SETUP_SLACK_MARGIN = 25

# CLOCK TREE
# The released tree script runs first, then the scan clock's feed to the south muxes is buffered.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/recovery/pcs_lane/cts.tcl
export RELEASED_CTS_TCL = $(PROJECT_DIR)/flow/pcs_lane/cts.tcl

# SCAN CHAINS BY LEAF
# The chains are stitched again by the leaves of the built tree, with lock-up latches between
# branches and into leaves that the clock reaches more than 10 ps later (at SS), before any hold
# repair. 10 ps at SS is about 6 ps at FF, which the flop's 40 ps from clock to QN covers with
# the hold margin. The lane is 29.7 um wide, so its leaves are walked in
# columns of 10.8 um.
export SCAN_RESTITCH_TCL = $(PROJECT_DIR)/flow/recovery/scan_restitch.tcl
export SCAN_REORDER_BAND_UM = 10.8
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_LOCKUP_DISTANCE_UM = 40
export SCAN_LOCKUP_SKEW_PS = 10
export POST_CTS_TCL = $(PROJECT_DIR)/flow/recovery/pcs_lane/cts_repair.tcl
export RELEASED_CTS_REPAIR_TCL = $(PROJECT_DIR)/flow/pcs_lane/cts_repair.tcl

# PORT DELAY CELLS
# The PHY data and the top's transmit words are captured by registers next to their pins, with
# a minimum delay of 0, so their port buffers become delay cells before the hold repair.
export PORT_DELAY_CELLS_TCL = $(PROJECT_DIR)/flow/recovery/port_delay_cells.tcl
export PORT_DELAY_CELL = HB4xp67_ASAP7_75t_R
export PORT_DELAY_SPAN_UM = 40
export PORT_DELAY_PORTS = phy_rx_data* tx_lane_data*

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/recovery/pcs_lane/route.tcl
export RELEASED_ROUTE_TCL = $(PROJECT_DIR)/flow/pcs_lane/route.tcl
