# RELEASE 1.1: LINK EPOCH ECO OF THE TOP

# SYNTHESIS OF THE PATCHED TOP
# The same script and settings as the released top, on the patched copy. Its registers carry
# the RTL's names, by which the ECO matches them to the routed database.
EPOCH_TOP_RTL := $(patsubst %,$(EPOCH_SOURCE)/%,$(filter rtl/%,$(TOP_RTL)))
EPOCH_SYNTH := $(EPOCH_DIR)/synth/pcs_top.v

.PHONY: epoch-synth
epoch-synth: $(EPOCH_SYNTH)

$(EPOCH_SYNTH): $(EPOCH_TOP_RTL) $(TOP_SDC) constraints/pcs_top_crossings.tcl $(SHARED_SDC) tools/synthesize.tcl $(LANE_VIEW)
	$(call synthesize,pcs_top,$(EPOCH_TOP_RTL),$(TOP_SDC),$(EPOCH_DIR)/synth,pcs_lane,$(SRAM_LIB) $(LANE_VIEW),$(SRAM_LEF) $(LANE_ABSTRACT))

# ECO OF THE ROUTED TOP
# The patched synthesis is compared with the released one and with a netlist of the released
# routed top. The changed registers must be exactly those listed in flow/link_epoch/registers.txt.
# Their new cones are copied into the routed database, the dead gates of the old cones are
# removed, and the result is finished as the flow variant link_epoch, as the release ECO is.
EPOCH_ECO := $(EPOCH_DIR)/eco
EPOCH_RESULTS := $(TOP)/results/asap7/pcs_top/link_epoch

.PHONY: epoch-eco
epoch-eco: $(EPOCH_RESULTS)/pcs_top.gds

$(EPOCH_ECO)/released.v: $(ECO_RESULTS)/6_final.odb flow/link_epoch/export_layout.tcl flow/scripts/write_netlist.tcl
	mkdir -p $(@D)
	$(call layout_script,flow/link_epoch/export_layout.tcl,ODB=$< DROP_PORTS= NETLIST=$@ PLACES=$(EPOCH_ECO)/released_places.txt)

$(EPOCH_ECO)/patch.txt: $(EPOCH_ECO)/released.v $(TOP)/synth/pcs_top.v $(EPOCH_SYNTH) $(LANE_ROUTED_VIEWS)/pcs_lane.lef \
  scripts/eco_cones.py flow/link_epoch/registers.txt
	python3 scripts/eco_cones.py --liberty $(SLOW_LIBS) --lef $(SRAM_LEF) $(LANE_ROUTED_VIEWS)/pcs_lane.lef \
	  --released $(TOP)/synth/pcs_top.v --patched $(EPOCH_SYNTH) --layout $< --places $(EPOCH_ECO)/released_places.txt \
	  --prefix eco_epoch_ --expect flow/link_epoch/registers.txt --output $@.new > $(EPOCH_ECO)/eco_cones.log \
	  || (tail -3 $(EPOCH_ECO)/eco_cones.log; false)
	mv $@.new $@
	cat $(EPOCH_ECO)/eco_cones.log

# The top's ECO and its final report time the lanes by the views of the lane's ECO, and its GDS
# holds the lane's ECO layout.
EPOCH_LANE_VIEWS := $(RESET_VIEWS)/pcs_lane_slow.lib $(RESET_VIEWS)/pcs_lane_fast.lib
EPOCH_ECO_SETTINGS := $(subst $(LANE_ROUTED_VIEWS)/,$(RESET_VIEWS)/,$(ECO_SETTINGS))

$(EPOCH_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.odb $(EPOCH_ECO)/patch.txt flow/link_epoch/apply_patch.tcl $(EPOCH_LANE_VIEWS)
	mkdir -p $(@D)
	rm -f $(@D)/*
	$(call layout_script,flow/link_epoch/apply_patch.tcl,$(EPOCH_ECO_SETTINGS) ECO_REPORTS=$(EPOCH_RESULTS) ECO_PATCH=$(EPOCH_ECO)/patch.txt ECO_TOP_LAYER=M7 ECO_INPUT=$< ECO_OUTPUT=$@)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(@D)/6_1_fill.sdc
	grep -h "^ECO" $(BUILD_DIR)/apply_patch.tcl.log

$(EPOCH_RESULTS)/6_final.odb: $(EPOCH_RESULTS)/6_1_fill.odb
	$(call layout,pcs_top,do-6_report do-gds,BACK_END=1 FLOW_VARIANT=link_epoch $(TOP_SETTINGS) $(TOP_BACK_END_SETTINGS) LANE_ROUTED_VIEWS=$(RESET_VIEWS))

$(EPOCH_RESULTS)/pcs_top.gds: $(EPOCH_RESULTS)/6_final.odb $(RESET_RESULTS)/6_final.gds flow/scripts/merge_block.py
	$(PYTHON_EXE) flow/scripts/merge_block.py $(EPOCH_RESULTS)/6_final.gds $(RESET_RESULTS)/6_final.gds pcs_lane $@
