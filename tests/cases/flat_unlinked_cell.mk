# One cell of the top's netlist is given a master that no library holds
FLAT_TOP_NETLIST = $(FLAT_DIR)/pcs_top_unlinked.v

flat-func-slow: $(FLAT_DIR)/pcs_top_unlinked.v

$(FLAT_DIR)/pcs_top_unlinked.v: $(ROUTED_TOP)/6_final.v | $(FLAT_DIR)
	sed '0,/^ BUFx2_ASAP7_75t_R /s// BUFx2_ASAP7_75t_UNKNOWN /' $< > $@
