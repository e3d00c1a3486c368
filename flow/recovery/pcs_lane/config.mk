# RELEASE 1.2 LANE
# The released lane's settings, with the changes of release 1.2 from the clock tree on. The
# netlist is the patched synthesis of release 1.1.
include $(PROJECT_DIR)/flow/pcs_lane/config.mk

# LATER STAGES
# The settings of release 1.2 from the clock tree on join only for those stages, so that the
# placed database is built as the released one is.
ifdef BACK_END
include $(PROJECT_DIR)/flow/recovery/pcs_lane/backend.mk
endif
