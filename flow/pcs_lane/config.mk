export DESIGN_NAME = pcs_lane
export DESIGN_NICKNAME = pcs_lane
export PLATFORM = asap7

export VERILOG_FILES = $(wildcard $(PROJECT_DIR)/rtl/common/*.v) $(wildcard $(PROJECT_DIR)/rtl/lane/*.v)
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/pcs_lane/synth/pcs_lane.v
export SDC_FILE = $(PROJECT_DIR)/constraints/pcs_lane_func.sdc
export PROJECT_SDC = $(SDC_FILE)

# LIBRARIES
# Low threshold for flops and clock buffers, regular for the rest where timing allows.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC

# FLOORPLAN
# The first synthesis gives 2,300 um2 of cells once the flops are scan flops and the taps are in.
# At 58% that needs 3,966 um2 of core, which at 1:4.5 is 29.7 x 133.6 um, rounded to 550 sites
# by 495 rows. The die adds 0.54 um on every side.
export CORE_AREA = 0.54 0.54 30.24 134.19
export DIE_AREA = 0 0 30.78 134.73
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pcs_lane/pins.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pcs_lane/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# SCAN
# 4,547 flops need five chains of at most 1,000.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export SCAN_CHAIN_COUNT = 5
export SCAN_PORT_OFFSET = 0
export SCAN_BAND_UM = 5.4
export SCAN_BANDS = rows

# PLACEMENT
export PLACE_DENSITY = 0.68
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/dont_use.tcl

# LATER STAGES
# The clock tree, routing and finishing settings join only for those stages, so that the placed
# database stays the one that the checks and the top were built on.
ifdef BACK_END
include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk
endif
