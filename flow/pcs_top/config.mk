export DESIGN_NAME = pcs_top
export DESIGN_NICKNAME = pcs_top
export PLATFORM = asap7

export VERILOG_FILES = $(wildcard $(PROJECT_DIR)/rtl/common/*.v) $(wildcard $(PROJECT_DIR)/rtl/top/*.v)
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/pcs_top/synth/pcs_top.v
export SDC_FILE = $(PROJECT_DIR)/constraints/pcs_top_func.sdc
export PROJECT_SDC = $(SDC_FILE)

# LIBRARIES
# The lanes come in as the abstract and slow view of the lane's latest saved stage.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(BUILD_DIR)/pcs_lane/views/pcs_lane.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(BUILD_DIR)/pcs_lane/views/pcs_lane_slow.lib

# FLOORPLAN
# The first synthesis gives 6,905 um2 of the top's own cells once its flops are scan flops.
# With the eight lanes (33,176 um2) and eight SRAMs (11,236 um2) that is 51,317 um2, which at 52%
# needs 98,700 um2 of core. At 1.7:1 that is 409.6 x 240.9 um, rounded to 7,611 sites by 895
# rows. The die adds 4.32 um on the south, west and north sides, so the lanes and SRAMs sit on
# whole tracks, and ends at x = 419.63 um on the east, which gives the outline fixed at RTL freeze
# (419.63 x 250.29 um, 105,029 um2).
export CORE_AREA = 4.32 4.32 415.314 245.97
export DIE_AREA = 0 0 419.63 250.29
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pcs_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pcs_top/macros.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pcs_top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SCAN
# 11,395 flops of the top's own need twelve chains of at most 1,000. Their ports follow the
# lanes' 40.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export SCAN_CHAIN_COUNT = 12
export SCAN_PORT_OFFSET = 40
export SCAN_BAND_UM = 10.8
export SCAN_BANDS = columns

# PLACEMENT
# Macro keep-outs stay at 1 um, so the 7.8 um strip between the lanes and the SRAMs holds
# cells. The channels between the lanes are blocked in the macro placement hook.
export MACRO_PLACE_HALO = 1.0 1.0
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/dont_use.tcl

# LATER STAGES
# The clock tree, routing and finishing settings join only for those stages, so that the placed
# database stays the one that the checks and the early sign-off read.
ifdef BACK_END
include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk
endif
