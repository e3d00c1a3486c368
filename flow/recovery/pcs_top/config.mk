# RELEASE 1.2 TOP
# The released top's settings, with the lanes of release 1.2 and the changes of release 1.2 from
# the clock tree on. The netlist is the patched synthesis of release 1.1.
include $(PROJECT_DIR)/flow/pcs_top/config.mk

RECOVERY_LANE_VIEWS = $(BUILD_DIR)/recovery/pcs_lane/views
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(RECOVERY_LANE_VIEWS)/pcs_lane.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(RECOVERY_LANE_VIEWS)/pcs_lane_slow.lib

# PASS-THROUGH REPEATERS
# Each bit of the pass-through gets its planned repeaters ahead of the timing-driven placement
# (three BUFx4f a bit, one beside the first stage and two in the SRAM channels, derived in the
# release 1.2 plan).
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/recovery/pcs_top/repeaters.tcl
export PASS_REPEATER_CELL = BUFx4f_ASAP7_75t_R
export PASS_REPEATERS = 2

# LATER STAGES
# The settings of release 1.2 from the clock tree on join only for those stages, so that the
# placed database is built as the released one is.
ifdef BACK_END
include $(PROJECT_DIR)/flow/recovery/pcs_top/backend.mk
endif
