# RELEASE 1.1: ELASTIC BUFFER RESET ECO OF THE LANE
# The lane's fix is a patch in eco/elastic_reset, applied with the top's patches to the copy in
# the build folder. The lane's ECO starts from the released routed lane, with the same stages as
# the top's: synthesis of the patched lane, the patch list of the changed register's cone, the
# patch on the routed database, and the flow variant elastic_reset for the final report and GDS.
RESET_DIR := $(BUILD_DIR)/elastic_reset
RESET_SYNTH := $(RESET_DIR)/synth/pcs_lane.v
RESET_LANE_RTL := $(patsubst %,$(EPOCH_SOURCE)/%,$(LANE_RTL))
RESET_RESULTS := $(LANE)/results/asap7/pcs_lane/elastic_reset
RESET_VIEWS := $(RESET_DIR)/views_routed
RESET_SHIFT_VIEWS := $(RESET_DIR)/views_shift

.PHONY: reset-synth reset-eco reset-views
reset-synth: $(RESET_SYNTH)
reset-eco: $(RESET_RESULTS)/6_final.gds
reset-views: $(foreach corner,slow typical fast,$(RESET_VIEWS)/pcs_lane_$(corner).lib)

$(RESET_SYNTH): $(RESET_LANE_RTL) $(LANE_SDC) constraints/pcs_lane_crossings.tcl $(SHARED_SDC) tools/synthesize.tcl
	$(call synthesize,pcs_lane,$(RESET_LANE_RTL),$(LANE_SDC),$(RESET_DIR)/synth)

# PATCH LIST
# The changed registers must be exactly those in flow/elastic_reset/registers.txt.
$(RESET_DIR)/eco/released.v: $(LANE_RESULTS)/6_final.odb flow/link_epoch/export_layout.tcl flow/scripts/write_netlist.tcl
	mkdir -p $(@D)
	$(call layout_script,flow/link_epoch/export_layout.tcl,ODB=$< DROP_PORTS= NETLIST=$@ PLACES=$(RESET_DIR)/eco/released_places.txt)

$(RESET_DIR)/eco/patch.txt: $(RESET_DIR)/eco/released.v $(LANE)/synth/pcs_lane.v $(RESET_SYNTH) scripts/eco_cones.py flow/elastic_reset/registers.txt
	python3 scripts/eco_cones.py --liberty $(SLOW_LIBS) --lef $(CELL_LEFS) \
	  --released $(LANE)/synth/pcs_lane.v --patched $(RESET_SYNTH) --layout $< --places $(RESET_DIR)/eco/released_places.txt \
	  --prefix eco_reset_ --expect flow/elastic_reset/registers.txt --output $@.new > $(RESET_DIR)/eco/eco_cones.log \
	  || (tail -3 $(RESET_DIR)/eco/eco_cones.log; false)
	mv $@.new $@
	cat $(RESET_DIR)/eco/eco_cones.log

# PATCH ON THE ROUTED LANE
# The lane's own margins, corners, fill cells and top routing layer.
RESET_SETTINGS := SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FILL_CELLS="$(ECO_FILL_CELLS)" \
  ECO_FUNC_SDC=$(LANE_SDC) ECO_SHIFT_SDC=constraints/pcs_lane_shift.sdc ECO_TOP_LAYER=M6 \
  ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=15 ECO_SHIFT_HOLD_MARGIN=15 ECO_HOLD_OPTIONS="$(LAYOUT_HOLD_OPTIONS)"

$(RESET_RESULTS)/6_1_fill.odb: $(LANE_RESULTS)/6_final.odb $(RESET_DIR)/eco/patch.txt flow/link_epoch/apply_patch.tcl
	mkdir -p $(@D)
	rm -f $(@D)/*
	$(call layout_script,flow/link_epoch/apply_patch.tcl,$(RESET_SETTINGS) ECO_REPORTS=$(RESET_RESULTS) ECO_PATCH=$(RESET_DIR)/eco/patch.txt ECO_INPUT=$< ECO_OUTPUT=$@)
	cp $(LANE_RESULTS)/6_1_fill.sdc $(@D)/6_1_fill.sdc
	grep -h "^ECO" $(BUILD_DIR)/apply_patch.tcl.log

$(RESET_RESULTS)/6_final.odb: $(RESET_RESULTS)/6_1_fill.odb
	$(call layout,pcs_lane,do-6_report do-gds,BACK_END=1 FLOW_VARIANT=elastic_reset $(LANE_BACK_END_SETTINGS))

$(RESET_RESULTS)/6_final.gds $(RESET_RESULTS)/6_final.spef $(RESET_RESULTS)/6_final.def: $(RESET_RESULTS)/6_final.odb

# VIEWS OF THE PATCHED LANE
# Written as the released lane's, one corner to a session, for the top of release 1.1.
RESET_VIEW_INPUTS := $(RESET_RESULTS)/6_final.odb $(LANE_ROUTED_SDC) $(LANE_VIEW_SDC) $(LANE_SDC) $(SHARED_SDC) flow/scripts/write_views.tcl
RESET_VIEW_SETTINGS = DESIGN=pcs_lane ODB=$< SPEF=$(RESET_RESULTS)/6_final.spef SDC=$(LANE_ROUTED_SDC) LIBERTY=$@

$(RESET_VIEWS)/pcs_lane_slow.lib $(RESET_VIEWS)/pcs_lane.lef &: $(RESET_VIEW_INPUTS)
	mkdir -p $(RESET_VIEWS)
	$(call layout_script,flow/scripts/write_views.tcl,LIB_FILES="$(SLOW_LIBS)" CORNER_NAME=slow DESIGN=pcs_lane ODB=$< SPEF=$(RESET_RESULTS)/6_final.spef SDC=$(LANE_ROUTED_SDC) LIBERTY=$(RESET_VIEWS)/pcs_lane_slow.lib LEF=$(RESET_VIEWS)/pcs_lane.lef)

$(RESET_VIEWS)/pcs_lane_typical.lib: $(RESET_VIEW_INPUTS)
	mkdir -p $(@D)
	$(call layout_script,flow/scripts/write_views.tcl,LIB_FILES="$(TYPICAL_LIBS)" CORNER_NAME=typical $(RESET_VIEW_SETTINGS))

$(RESET_VIEWS)/pcs_lane_fast.lib: $(RESET_VIEW_INPUTS)
	mkdir -p $(@D)
	$(call layout_script,flow/scripts/write_views.tcl,LIB_FILES="$(FAST_LIBS)" CORNER_NAME=fast $(RESET_VIEW_SETTINGS))
