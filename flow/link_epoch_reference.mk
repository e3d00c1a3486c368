# REFERENCE NETLIST OF THE ECO
# The released synthesis with the cone patch of the ECO applied: the changed registers take
# their new cones from the patched synthesis, the new registers are added, and the gates that
# then drive nothing are removed. Its unchanged logic is the released synthesis, which the routed
# top holds, so the equivalence check of the ECO layout can match every register against it.
include tools/epoch_reference.mk

EPOCH_REFERENCE := $(EPOCH_DIR)/reference

.PHONY: epoch-reference epoch-reference-equiv
epoch-reference: $(EPOCH_REFERENCE)/pcs_top.v

$(EPOCH_REFERENCE)/pcs_top.v: $(TOP)/synth/pcs_top.v $(EPOCH_SYNTH) $(LANE_ROUTED_VIEWS)/pcs_lane.lef \
  scripts/eco_cones.py flow/link_epoch/registers.txt
	mkdir -p $(@D)
	python3 scripts/eco_cones.py --liberty $(SLOW_LIBS) --lef $(SRAM_LEF) $(LANE_ROUTED_VIEWS)/pcs_lane.lef \
	  --released $(TOP)/synth/pcs_top.v --patched $(EPOCH_SYNTH) --layout $(TOP)/synth/pcs_top.v \
	  --prefix eco_epoch_ --expect flow/link_epoch/registers.txt --netlist $@.new > $(@D)/eco_cones.log \
	  || (tail -3 $(@D)/eco_cones.log; false)
	mv $@.new $@
	cat $(@D)/eco_cones.log

# EQUIVALENCE OF THE REFERENCE
# The reference against the patched RTL, with the lanes and the SRAM macros at their pins.
# EPOCH_REFERENCE_NETLIST puts another netlist to the same check. The released synthesis lacks
# the change, and the check must then fail.
EPOCH_REFERENCE_NETLIST ?= $(EPOCH_REFERENCE)/pcs_top.v
EPOCH_TOP_CLOCKS := core_clk cfg_clk tx_clk scan_clk $(foreach lane,0 1 2 3 4 5 6 7,rx_clk[$(lane)])

epoch-reference-equiv: $(EPOCH_REFERENCE_NETLIST) $(EPOCH_SOURCE)/design.json
	$(call boxed_equivalence,pcs_top,$(EPOCH_TOP_RTL),$<,$(EPOCH_REFERENCE)/equiv,$(EPOCH_TOP_CLOCKS),pcs_lane,$(SRAM_LIB))
