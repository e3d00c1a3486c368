# The first scan input buffer of the lane netlist is given an AND gate's master, so one chain
# link in every lane passes a gate
FLAT_LANE_NETLIST = $(FLAT_DIR)/pcs_lane_gated_link.v

flat-shift-slow flat-shift-fast: $(FLAT_DIR)/pcs_lane_gated_link.v

$(FLAT_DIR)/pcs_lane_gated_link.v: $(ROUTED_LANE)/6_final.v | $(FLAT_DIR)
	sed '0,/^ BUFx2_ASAP7_75t_L scan_input/s// AND2x2_ASAP7_75t_L scan_input/' $< > $@
