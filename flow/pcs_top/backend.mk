# LANE VIEWS
# From the clock tree on, the lanes come in as the views of their routed layout. Their clock pins
# carry the lane's own insertion delay (about 300 ps on core_clk at SS), which the tree balances
# against the top's registers.
LANE_ROUTED_VIEWS = $(BUILD_DIR)/pcs_lane/views_routed
SRAM_VIEW = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LIBS = $(SRAM_VIEW) $(LANE_ROUTED_VIEWS)/pcs_lane_slow.lib

# CORNERS
# Repairs after the clock tree see SS and FF together, because hold is signed off at both. The
# SRAM has a typical view only, so both corners take it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_VIEW) $(LANE_ROUTED_VIEWS)/pcs_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_VIEW) $(LANE_ROUTED_VIEWS)/pcs_lane_fast.lib

# MARGINS (ps)
# The hold margins of the tree and route stages come from tools/ with the top's other settings
# of the tree. The ECO adds the sign-off margin on extracted parasitics.
export SETUP_SLACK_MARGIN = 10

# CLOCK TREE
# One call builds every tree, with the lanes' clock pins as sinks. The SRAM clock pins are kept
# off the tree in the hook and joined to the register tree afterwards.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pcs_top/cts.tcl
# LAYOUT_CTS_OPTIONS holds the tree builder's own options, which tools/ sets.
export CTS_ARGS = -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} $(LAYOUT_CTS_OPTIONS)

# The port budgets follow the tree, so the constraints are read again before the repair, which
# also sees the shift constraints for hold.
export SKIP_CTS_REPAIR_TIMING = 1

# The chains are stitched again by the leaves of the built tree before any hold repair, so that
# a link joins two flops of one leaf wherever it can. Leaves are walked in columns twice as wide as
# those of the first stitch.
export SCAN_REORDER_TCL = $(PROJECT_DIR)/flow/scripts/scan_reorder.tcl
export SCAN_REORDER_BAND_UM = 21.6
export POST_CTS_TCL = $(PROJECT_DIR)/flow/pcs_top/cts_repair.tcl
export CTS_REPAIR_SDC = $(PROJECT_DIR)/constraints/pcs_top_func.sdc
export CTS_SHIFT_SDC = $(PROJECT_DIR)/constraints/pcs_top_shift.sdc

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pcs_top/route.tcl
export SKIP_REPORT_METRICS = 1

# FINISHING
# The flow streams the top with the lanes' cell left empty, and flow/scripts/merge_block.py then
# fills it from the routed lane's own GDS. The SRAM model has no layout.
export GDS_ALLOW_EMPTY = fakeram.*|pcs_lane
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/pcs_top/final_report.tcl
