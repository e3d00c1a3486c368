# NEW LAYOUT OF BOTH LEVELS
# Release 1.2 laid release 1.1's function out again in the released outlines and pins, with the
# settings and scripts under flow/recovery. Release 1.3 is the same flow on the netlists of
# flow/port_fixes.mk. Release 1.0 and 1.1 stay as built above.
RECOVERY_DIR := $(BUILD_DIR)/recovery
RECOVERY_LANE := $(RECOVERY_DIR)/pcs_lane
RECOVERY_LANE_RESULTS := $(RECOVERY_LANE)/results/asap7/pcs_lane/base
RECOVERY_TOP := $(RECOVERY_DIR)/pcs_top
RECOVERY_TOP_RESULTS := $(RECOVERY_TOP)/results/asap7/pcs_top/base

.PHONY: recovery-place-lane recovery-cts-lane recovery-route-lane

# LANE
# The lane's netlist is the synthesis of release 1.3's patched copy.
$(RECOVERY_LANE_RESULTS)/1_2_yosys.v: $(FIXES_LANE_SYNTH)
	mkdir -p $(@D)
	rm -f $(@D)/[1-6]_*
	cp $< $@
	echo "source $(PROJECT_DIR)/$(LANE_SDC)" > $(@D)/1_2_yosys.sdc

RECOVERY_LANE_FLOW := flow/recovery/pcs_lane/config.mk $(LANE_FLOW)
RECOVERY_LANE_BACK_END := $(LANE_BACK_END) flow/recovery/pcs_lane/backend.mk $(wildcard flow/recovery/pcs_lane/*.tcl) \
  flow/recovery/scan_restitch.tcl flow/recovery/port_delay_cells.tcl

# The later stages take the placed database as made. The flow's processed libraries follow the
# barred cells, which differ from the tree on, and would otherwise redo the placement.
placed_as_made = -o $(abspath $(1))/3_place.odb -o $(abspath $(1))/3_place.sdc

recovery-place-lane: $(RECOVERY_LANE_RESULTS)/$(PLACED).odb
recovery-cts-lane: $(RECOVERY_LANE_RESULTS)/4_cts.odb
recovery-route-lane: $(RECOVERY_LANE_RESULTS)/6_final.odb

$(RECOVERY_LANE_RESULTS)/$(PLACED).odb: $(RECOVERY_LANE_RESULTS)/1_2_yosys.v $(RECOVERY_LANE_FLOW)
	rm -f $(RECOVERY_LANE_RESULTS)/[2-6]_*
	$(call layout_in,pcs_lane,flow/recovery/pcs_lane,$(RECOVERY_LANE),place place_repair_timing)

$(RECOVERY_LANE_RESULTS)/4_cts.odb: $(RECOVERY_LANE_RESULTS)/$(PLACED).odb $(RECOVERY_LANE_BACK_END)
	rm -f $(RECOVERY_LANE_RESULTS)/[4-6]_*
	$(call layout_in,pcs_lane,flow/recovery/pcs_lane,$(RECOVERY_LANE),cts,BACK_END=1 $(LANE_RECOVERY_BACK_END_SETTINGS) $(call placed_as_made,$(RECOVERY_LANE_RESULTS)))

$(RECOVERY_LANE_RESULTS)/6_final.odb: $(RECOVERY_LANE_RESULTS)/4_cts.odb
	rm -f $(RECOVERY_LANE_RESULTS)/5_* $(RECOVERY_LANE_RESULTS)/6_*
	$(call layout_in,pcs_lane,flow/recovery/pcs_lane,$(RECOVERY_LANE),finish,BACK_END=1 $(LANE_RECOVERY_BACK_END_SETTINGS) $(call placed_as_made,$(RECOVERY_LANE_RESULTS)))

# LANE VIEWS
# As for the released lane: the placed lane's abstract and slow view for the top's placement,
# and the routed lane's three corners for the top's later stages, one corner to a session.
RECOVERY_LANE_VIEWS := $(RECOVERY_LANE)/views
RECOVERY_LANE_ROUTED_VIEWS := $(RECOVERY_LANE)/views_routed

$(RECOVERY_LANE_VIEWS)/pcs_lane_slow.lib $(RECOVERY_LANE_VIEWS)/pcs_lane.lef &: $(RECOVERY_LANE_RESULTS)/$(PLACED).odb $(LANE_VIEW_SDC) $(LANE_SDC) $(SHARED_SDC) flow/scripts/write_views.tcl
	mkdir -p $(RECOVERY_LANE_VIEWS)
	$(call layout_script,flow/scripts/write_views.tcl,LIB_FILES="$(SLOW_LIBS)" DESIGN=pcs_lane CORNER_NAME=slow ODB=$< SDC=$(LANE_VIEW_SDC) LIBERTY=$(RECOVERY_LANE_VIEWS)/pcs_lane_slow.lib LEF=$(RECOVERY_LANE_VIEWS)/pcs_lane.lef)

RECOVERY_ROUTED_VIEW_INPUTS := $(RECOVERY_LANE_RESULTS)/6_final.odb $(LANE_ROUTED_SDC) $(LANE_VIEW_SDC) $(LANE_SDC) $(SHARED_SDC) flow/scripts/write_views.tcl
RECOVERY_ROUTED_VIEW_SETTINGS = DESIGN=pcs_lane ODB=$(RECOVERY_LANE_RESULTS)/6_final.odb SPEF=$(RECOVERY_LANE_RESULTS)/6_final.spef SDC=$(LANE_ROUTED_SDC)

$(RECOVERY_LANE_ROUTED_VIEWS)/pcs_lane_slow.lib $(RECOVERY_LANE_ROUTED_VIEWS)/pcs_lane.lef &: $(RECOVERY_ROUTED_VIEW_INPUTS)
	mkdir -p $(RECOVERY_LANE_ROUTED_VIEWS)
	$(call layout_script,flow/scripts/write_views.tcl,LIB_FILES="$(SLOW_LIBS)" CORNER_NAME=slow $(RECOVERY_ROUTED_VIEW_SETTINGS) LIBERTY=$(RECOVERY_LANE_ROUTED_VIEWS)/pcs_lane_slow.lib LEF=$(RECOVERY_LANE_ROUTED_VIEWS)/pcs_lane.lef)

$(RECOVERY_LANE_ROUTED_VIEWS)/pcs_lane_typical.lib: $(RECOVERY_ROUTED_VIEW_INPUTS)
	mkdir -p $(@D)
	$(call layout_script,flow/scripts/write_views.tcl,LIB_FILES="$(TYPICAL_LIBS)" CORNER_NAME=typical $(RECOVERY_ROUTED_VIEW_SETTINGS) LIBERTY=$@)

$(RECOVERY_LANE_ROUTED_VIEWS)/pcs_lane_fast.lib: $(RECOVERY_ROUTED_VIEW_INPUTS)
	mkdir -p $(@D)
	$(call layout_script,flow/scripts/write_views.tcl,LIB_FILES="$(FAST_LIBS)" CORNER_NAME=fast $(RECOVERY_ROUTED_VIEW_SETTINGS) LIBERTY=$@)

.PHONY: recovery-lane-views recovery-place-top recovery-cts-top recovery-grt-top recovery-route-top
recovery-lane-views: $(foreach corner,slow typical fast,$(RECOVERY_LANE_ROUTED_VIEWS)/pcs_lane_$(corner).lib)

# TOP
# The top's netlist is the synthesis of release 1.3's patched copy.
$(RECOVERY_TOP_RESULTS)/1_2_yosys.v: $(FIXES_TOP_SYNTH)
	mkdir -p $(@D)
	rm -f $(@D)/[1-6]_*
	cp $< $@
	echo "source $(PROJECT_DIR)/$(TOP_SDC)" > $(@D)/1_2_yosys.sdc

RECOVERY_TOP_FLOW := flow/recovery/pcs_top/config.mk flow/recovery/pcs_top/repeaters.tcl $(filter-out $(LANE_ABSTRACT),$(TOP_FLOW)) $(RECOVERY_LANE_VIEWS)/pcs_lane.lef $(RECOVERY_LANE_VIEWS)/pcs_lane_slow.lib
RECOVERY_TOP_BACK_END := $(TOP_BACK_END) flow/recovery/pcs_top/backend.mk $(wildcard flow/recovery/pcs_top/*.tcl) $(RECOVERY_TOP_BACK_END_HOOKS) \
  flow/recovery/scan_restitch.tcl flow/recovery/port_delay_cells.tcl \
  $(RECOVERY_LANE_ROUTED_VIEWS)/pcs_lane_slow.lib $(RECOVERY_LANE_ROUTED_VIEWS)/pcs_lane_fast.lib

recovery-place-top: $(RECOVERY_TOP_RESULTS)/$(PLACED).odb
recovery-cts-top: $(RECOVERY_TOP_RESULTS)/4_cts.odb
recovery-grt-top: $(RECOVERY_TOP_RESULTS)/5_1_grt.odb
recovery-route-top: $(RECOVERY_TOP_RESULTS)/6_final.odb

$(RECOVERY_TOP_RESULTS)/$(PLACED).odb: $(RECOVERY_TOP_RESULTS)/1_2_yosys.v $(RECOVERY_TOP_FLOW)
	rm -f $(RECOVERY_TOP_RESULTS)/[2-6]_*
	$(call layout_in,pcs_top,flow/recovery/pcs_top,$(RECOVERY_TOP),place place_repair_timing)

$(RECOVERY_TOP_RESULTS)/4_cts.odb: $(RECOVERY_TOP_RESULTS)/$(PLACED).odb $(RECOVERY_TOP_BACK_END)
	rm -f $(RECOVERY_TOP_RESULTS)/[4-6]_*
	$(call layout_in,pcs_top,flow/recovery/pcs_top,$(RECOVERY_TOP),cts,BACK_END=1 $(RECOVERY_TOP_BACK_END_SETTINGS) $(call placed_as_made,$(RECOVERY_TOP_RESULTS)))

$(RECOVERY_TOP_RESULTS)/5_1_grt.odb: $(RECOVERY_TOP_RESULTS)/4_cts.odb
	rm -f $(RECOVERY_TOP_RESULTS)/5_* $(RECOVERY_TOP_RESULTS)/6_*
	$(call layout_in,pcs_top,flow/recovery/pcs_top,$(RECOVERY_TOP),grt,BACK_END=1 $(RECOVERY_TOP_BACK_END_SETTINGS) $(call placed_as_made,$(RECOVERY_TOP_RESULTS)))

$(RECOVERY_TOP_RESULTS)/6_final.odb: $(RECOVERY_TOP_RESULTS)/5_1_grt.odb $(RECOVERY_LANE_RESULTS)/6_final.gds
	rm -f $(RECOVERY_TOP_RESULTS)/5_[2-9]_* $(RECOVERY_TOP_RESULTS)/6_*
	$(call layout_in,pcs_top,flow/recovery/pcs_top,$(RECOVERY_TOP),finish,BACK_END=1 $(RECOVERY_TOP_BACK_END_SETTINGS) $(call placed_as_made,$(RECOVERY_TOP_RESULTS)))

# TOP ECO
# The last violations of the routed top are repaired by the released ECO script on the routed
# database, against the new lanes, and finished as the flow variant eco.
RECOVERY_ECO_RESULTS := $(RECOVERY_TOP)/results/asap7/pcs_top/eco
# Release 1.3 closes the rx_flit port by the register rx_port_open, which the rebuilt output gate
# enable of flow/pcs_top/eco_enable.tcl must take.
RECOVERY_ECO_SETTINGS := $(subst $(LANE_ROUTED_VIEWS)/,$(RECOVERY_LANE_ROUTED_VIEWS)/,$(subst ECO_REPORTS=$(ECO_RESULTS),ECO_REPORTS=$(RECOVERY_ECO_RESULTS),$(ECO_SETTINGS))) \
  ECO_PORT_OPEN='rx_port_open$$*' ECO_BUFFER_AT_DRIVER=1
RECOVERY_TOP_GDS := $(RECOVERY_ECO_RESULTS)/pcs_top.gds

.PHONY: recovery-eco-top recovery-layouts
recovery-eco-top: $(RECOVERY_TOP_GDS)
recovery-layouts: recovery-route-lane recovery-lane-views $(RECOVERY_TOP_GDS) recovery-top-views

$(RECOVERY_ECO_RESULTS)/6_1_fill.odb: $(RECOVERY_TOP_RESULTS)/6_final.odb flow/pcs_top/eco.tcl flow/pcs_top/eco_enable.tcl \
  flow/recovery/pcs_top/release_repeaters.tcl
	mkdir -p $(@D)
	rm -f $(@D)/*
	$(call layout_script,flow/recovery/pcs_top/release_repeaters.tcl,ODB=$(RECOVERY_TOP_RESULTS)/6_1_fill.odb RELEASED_ODB=$(@D)/6_1_released.odb)
	$(call layout_script,flow/pcs_top/eco.tcl,$(RECOVERY_ECO_SETTINGS) ECO_INPUT=$(@D)/6_1_released.odb ECO_OUTPUT=$@)
	rm -f $(@D)/6_1_released.odb
	cp $(BUILD_DIR)/eco.tcl.log $(@D)/eco.log
	cp $(RECOVERY_TOP_RESULTS)/6_1_fill.sdc $(RECOVERY_ECO_RESULTS)/6_1_fill.sdc

$(RECOVERY_ECO_RESULTS)/6_final.odb: $(RECOVERY_ECO_RESULTS)/6_1_fill.odb
	$(call layout_in,pcs_top,flow/recovery/pcs_top,$(RECOVERY_TOP),do-6_report do-gds,BACK_END=1 FLOW_VARIANT=eco $(RECOVERY_TOP_BACK_END_SETTINGS))

$(RECOVERY_ECO_RESULTS)/6_final.def $(RECOVERY_ECO_RESULTS)/6_final.spef: $(RECOVERY_ECO_RESULTS)/6_final.odb

# The top's GDS holds the routed lane's own GDS in the lanes' cell.
$(RECOVERY_TOP_GDS): $(RECOVERY_ECO_RESULTS)/6_final.odb $(RECOVERY_LANE_RESULTS)/6_final.gds flow/scripts/merge_block.py
	$(PYTHON_EXE) flow/scripts/merge_block.py $(RECOVERY_ECO_RESULTS)/6_final.gds $(RECOVERY_LANE_RESULTS)/6_final.gds pcs_lane $@

# SIGN-OFF OF THE NEW LAYOUT
.PHONY: signoff-recovery-lane signoff-recovery-top
signoff-recovery-lane: fixes-source
	signoff run signoff/pcs_lane_recovery.toml -D build=$(BUILD_DIR) --out $(SIGNOFF_DIR)/pcs_lane_recovery $(SIGNOFF_FLAGS)

signoff-recovery-top: fixes-source
	signoff run signoff/pcs_top_recovery.toml -D build=$(BUILD_DIR) --out $(SIGNOFF_DIR)/pcs_top_recovery $(SIGNOFF_FLAGS)

# CHECKS OF THE NEW LAYOUT
# Each check of the new layouts is the release target with the layout, the views and the result
# folders pointed at the new layout, as for release 1.1. The hand-off check finds each level's
# sign-off report under one folder.
RECOVERY_SIGNOFF_DIR = $(RECOVERY_DIR)/signoff
RECOVERY_SETTINGS = TOP_FINAL=$(RECOVERY_ECO_RESULTS) TOP_GDS=$(RECOVERY_TOP_GDS) ROUTED_TOP=$(RECOVERY_ECO_RESULTS) \
  TOP_LAYOUT=$(RECOVERY_ECO_RESULTS)/6_final.odb TOP_VIEWS=$(RECOVERY_TOP)/views_routed TOP_SHIFT_VIEWS=$(RECOVERY_TOP)/views_shift \
  FLAT_DIR=$(RECOVERY_DIR)/flat SHARES_DIR=$(RECOVERY_DIR)/shares PIN_ORDERS=$(RECOVERY_DIR)/pin_orders \
  HANDOFF_SDC=$(RECOVERY_DIR)/handoff_sdc HANDOFF=$(RECOVERY_DIR)/handoff HANDOFF_CHECK_DIR=$(RECOVERY_DIR)/handoff_check \
  SIGNOFF_DIR=$(RECOVERY_SIGNOFF_DIR) TOP_IR_REPORT=$(SIGNOFF_DIR)/pcs_top_recovery/report.json \
  LANE_FINAL=$(RECOVERY_LANE_RESULTS) ROUTED_LANE=$(RECOVERY_LANE_RESULTS) SCAN_LANE_RESULTS=$(RECOVERY_LANE_RESULTS) \
  LANE_VIEWS_FINAL=$(RECOVERY_LANE_ROUTED_VIEWS) LANE_SHIFT_VIEWS=$(RECOVERY_LANE)/views_shift \
  LANE_IR_REPORT=$(SIGNOFF_DIR)/pcs_lane_recovery/report.json
recovery_make = $(MAKE) --no-print-directory $(RECOVERY_SETTINGS) $(1)

.PHONY: recovery-top-views scan-shift-recovery four-state-recovery block-checks-recovery gray-buses-recovery
.PHONY: shares-recovery ir-share-recovery handoff-recovery handoff-check-recovery abstract-check-recovery cell-classes-recovery
recovery-top-views:
	$(call recovery_make,top-views)

scan-shift-recovery:
	$(call recovery_make,scan-shift SCAN_STAGE=6_final SCAN_TOP_RESULTS=$(RECOVERY_ECO_RESULTS) SCAN_DIR=$(RECOVERY_DIR)/scan_final)

four-state-recovery: fixes-source
	$(MAKE) --no-print-directory four-state FOUR_STATE_DESIGN=$(FIXES_SOURCE)/design.json FOUR_STATE_DIR=$(RECOVERY_DIR)/four_state

block-checks-recovery gray-buses-recovery shares-recovery ir-share-recovery handoff-recovery:
	$(call recovery_make,$(patsubst %-recovery,%,$@))

handoff-check-recovery:
	mkdir -p $(RECOVERY_SIGNOFF_DIR)
	ln -sfn ../../signoff/pcs_lane_recovery $(RECOVERY_SIGNOFF_DIR)/pcs_lane
	ln -sfn ../../signoff/pcs_top_recovery $(RECOVERY_SIGNOFF_DIR)/pcs_top
	$(call recovery_make,handoff-check)

# Both levels of the new layout keep release 1.0's abstracts and pin orders. ABSTRACT_CASE damages
# a copy of the new layout's files, and the target must then fail.
# Release 1.0 is built here in its own order (make views), so that its top is placed after the
# routed lane's views are written. Taken as prerequisites, the views came after the placement,
# the top's back-end call then placed it again with the back-end settings, and release 1.0's ECO
# stopped on that layout (R54).
RECOVERY_ABSTRACT_DIR = $(RECOVERY_DIR)/abstract
abstract-check-recovery:
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory $(PIN_ORDERS)/pcs_top_pins.txt $(PIN_ORDERS)/pcs_lane_pins.txt
	$(call recovery_make,$(RECOVERY_TOP)/views_routed/pcs_top.lef $(RECOVERY_DIR)/pin_orders/pcs_top_pins.txt $(RECOVERY_DIR)/pin_orders/pcs_lane_pins.txt)
	$(MAKE) --no-print-directory $(RECOVERY_LANE_ROUTED_VIEWS)/pcs_lane.lef
	mkdir -p $(RECOVERY_ABSTRACT_DIR)
	sed -f $(or $(ABSTRACT_CASE),/dev/null) $(RECOVERY_TOP)/views_routed/pcs_top.lef > $(RECOVERY_ABSTRACT_DIR)/pcs_top.lef
	sed -f $(or $(ABSTRACT_CASE),/dev/null) $(RECOVERY_DIR)/pin_orders/pcs_top_pins.txt > $(RECOVERY_ABSTRACT_DIR)/pcs_top_pins.txt
	sed -f $(or $(ABSTRACT_CASE),/dev/null) $(RECOVERY_LANE_ROUTED_VIEWS)/pcs_lane.lef > $(RECOVERY_ABSTRACT_DIR)/pcs_lane.lef
	sed -f $(or $(ABSTRACT_CASE),/dev/null) $(RECOVERY_DIR)/pin_orders/pcs_lane_pins.txt > $(RECOVERY_ABSTRACT_DIR)/pcs_lane_pins.txt
	REFERENCE_LEF=$(TOP_VIEWS)/pcs_top.lef LEF=$(RECOVERY_ABSTRACT_DIR)/pcs_top.lef \
	  REFERENCE_PINS=$(PIN_ORDERS)/pcs_top_pins.txt PINS=$(RECOVERY_ABSTRACT_DIR)/pcs_top_pins.txt tclsh scripts/compare_abstracts.tcl
	REFERENCE_LEF=$(LANE_ROUTED_VIEWS)/pcs_lane.lef LEF=$(RECOVERY_ABSTRACT_DIR)/pcs_lane.lef \
	  REFERENCE_PINS=$(PIN_ORDERS)/pcs_lane_pins.txt PINS=$(RECOVERY_ABSTRACT_DIR)/pcs_lane_pins.txt tclsh scripts/compare_abstracts.tcl

# CELL CLASSES
# Cells, area and workload power of both levels of the new layout by class, unit and hold repair
# step, against the sign-off power runs. The hold repair steps are those of the flow's stage
# logs: at the tree the functional repair, then the shift repair (the lane's setup repair after
# the tree also logs one functional hold cell); at global routing one repair;
# the top's ECO repairs shift hold, then functional hold, and logs a count only where it
# inserted cells (RECOVERY_ECO_HOLD_STEPS names them for a given run).
RECOVERY_BREAKDOWN_STAGES = $(RECOVERY_DIR)/breakdown/stages
RECOVERY_ECO_HOLD_STEPS ?= {ECO func 1}
cell-classes-recovery:
	$(MAKE) --no-print-directory breakdown BREAKDOWN_RELEASE=$(RECOVERY_DIR) \
	  BREAKDOWN_TOP_ODB=$(RECOVERY_ECO_RESULTS)/6_final.odb BREAKDOWN_LANE_ODB=$(RECOVERY_LANE_RESULTS)/6_final.odb \
	  BREAKDOWN_TOP_ECO_LOG=$(RECOVERY_ECO_RESULTS)/eco.log \
	  BREAKDOWN_TOP_POWER=$(SIGNOFF_DIR)/pcs_top_recovery/power/instances.tsv \
	  BREAKDOWN_LANE_POWER=$(SIGNOFF_DIR)/pcs_lane_recovery/power/instances.tsv \
	  BREAKDOWN_TOP_REPORT=$(SIGNOFF_DIR)/pcs_top_recovery/report.json \
	  BREAKDOWN_LANE_REPORT=$(SIGNOFF_DIR)/pcs_lane_recovery/report.json BREAKDOWN_DIR=$(RECOVERY_DIR)/breakdown \
	  BREAKDOWN_TOP_STAGES="{$(RECOVERY_BREAKDOWN_STAGES)/pcs_top_base_3_place.holds - {{placement func rest}}} \
	    {$(RECOVERY_BREAKDOWN_STAGES)/pcs_top_base_4_1_cts.holds $(RECOVERY_TOP)/logs/asap7/pcs_top/base/4_1_cts.log {{tree func 1} {tree shift 2}}} \
	    {$(RECOVERY_BREAKDOWN_STAGES)/pcs_top_base_5_1_grt.holds $(RECOVERY_TOP)/logs/asap7/pcs_top/base/5_1_grt.log {{{global route} func 1}}} \
	    {$(RECOVERY_BREAKDOWN_STAGES)/pcs_top_eco_6_final.holds $(RECOVERY_ECO_RESULTS)/eco.log {$(RECOVERY_ECO_HOLD_STEPS)}}" \
	  BREAKDOWN_LANE_STAGES="{$(RECOVERY_BREAKDOWN_STAGES)/pcs_lane_base_3_place.holds - {{placement func rest}}} \
	    {$(RECOVERY_BREAKDOWN_STAGES)/pcs_lane_base_4_1_cts.holds $(RECOVERY_LANE)/logs/asap7/pcs_lane/base/4_1_cts.log {{tree func 1} {tree func 2} {tree shift 3}}} \
	    {$(RECOVERY_BREAKDOWN_STAGES)/pcs_lane_base_5_1_grt.holds $(RECOVERY_LANE)/logs/asap7/pcs_lane/base/5_1_grt.log {{{global route} func 1}}} \
	    {$(RECOVERY_BREAKDOWN_STAGES)/pcs_lane_elastic_reset_6_final.holds - {}}"
	@echo "cell-classes-recovery: $(RECOVERY_DIR)/breakdown/breakdown.txt is runs/recovery_breakdown.rst's table"

# PICTURE
# The routed top of the new layout, drawn as the released tops are.
doc/images/pcs_top_recovery_routed.png: $(RECOVERY_ECO_RESULTS)/6_final.def scripts/draw_layout.tcl
	mkdir -p $(@D)
	$(call draw,$<,$@,$(KIT_LEFS) $(SRAM_LEF) $(RECOVERY_LANE_ROUTED_VIEWS)/pcs_lane.lef)
