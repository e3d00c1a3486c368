# CORNERS
# Repairs after the clock tree see SS and FF together, because hold is signed off at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# MARGINS (ps)
# Flat timing at the top reads hold inside a hardened block a few ps worse than the block alone.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# CLOCK TREE
# All three trees come from one call, because only then are the branches behind the clock gates
# balanced against the rest. Each domain gets its own layers in the hook.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pcs_lane/cts.tcl
# LAYOUT_CTS_OPTIONS holds the tree builder's own options, which tools/ sets.
export CTS_ARGS = -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} $(LAYOUT_CTS_OPTIONS)

# The port budgets follow the tree, so the constraints are read again before the repair, which
# also sees the shift constraints for hold.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/pcs_lane/cts_repair.tcl
export CTS_REPAIR_SDC = $(PROJECT_DIR)/constraints/pcs_lane_func.sdc
export CTS_SHIFT_SDC = $(PROJECT_DIR)/constraints/pcs_lane_shift.sdc

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pcs_lane/route.tcl
