# The lane's functional constraints at SS with the port delays counted from the clock edge at the
# pin, as the timer writes them with the reference pins left out
handoff_check_sdc = $(if $(filter pcs_lane_func_slow,$(1)_$(2)_$(3)),$(HANDOFF_SDC)/pcs_lane_func_slow_edge.sdc,$(HANDOFF)/$(1)/constraints/$(1)_$(2)_$(3).sdc)

handoff-check: $(HANDOFF_SDC)/pcs_lane_func_slow_edge.sdc

$(HANDOFF_SDC)/pcs_lane_func_slow_edge.sdc: $(HANDOFF_SDC)/pcs_lane_func_slow.sdc
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $<.timer > $@
