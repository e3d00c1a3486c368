# LANE VIEWS
LANE_ROUTED_VIEWS = $(BUILD_DIR)/recovery/pcs_lane/views_routed
export ADDITIONAL_LIBS = $(SRAM_VIEW) $(LANE_ROUTED_VIEWS)/pcs_lane_slow.lib

# SCAN CHAINS BY LEAF
# As in release 1.1, and with lock-up latches where a link leaves its clock branch, jumps more
# than 40 um between leaves, or reaches a leaf that the clock reaches more than 10 ps later at
# SS, as between some of the pass-through's leaves.
export SCAN_REORDER_TCL = $(PROJECT_DIR)/flow/recovery/scan_restitch.tcl
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_LOCKUP_DISTANCE_UM = 40
export SCAN_LOCKUP_SKEW_PS = 10

# PORT DELAY CELLS
# The flit and pass-through inputs are captured by registers next to their pins, and the PHY
# data by the lanes' registers behind their pins, with a minimum delay of 0, so their port
# buffers become delay cells before the hold repair. The PHY data keeps about 280 ps of setup
# slack at the top.
export PORT_DELAY_CELLS_TCL = $(PROJECT_DIR)/flow/recovery/port_delay_cells.tcl
export PORT_DELAY_CELL = HB4xp67_ASAP7_75t_R
export PORT_DELAY_SPAN_UM = 40
export PORT_DELAY_PORTS = tx_flit_data* tx_flit_valid tx_flit_last pt_in_data* pt_in_valid phy_rx_data*
export POST_CTS_TCL = $(PROJECT_DIR)/flow/recovery/pcs_top/cts_repair.tcl
export RELEASED_CTS_REPAIR_TCL = $(PROJECT_DIR)/flow/pcs_top/cts_repair.tcl

# SRAM LEAVES
# Each SRAM clock pin joins the leaf of its nearest register after the tree (flow/pcs_top/cts.tcl),
# and that leaf's buffer becomes the tree's largest, so that the registers on it keep their clock
# slew under 60 ps at TT.
export SRAM_LEAF_BUFFER = BUFx12_ASAP7_75t_L
