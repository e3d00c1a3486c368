# TOP VIEWS
# The top's abstract and timing views are written from its routed database and extracted
# parasitics, one corner a session, against the routed lanes' views of the same corner. The SRAM
# has a typical view only, which every corner reads.
TOP_VIEWS := $(BUILD_DIR)/pcs_top/views_routed
TOP_VIEW_SDC := constraints/pcs_top_views.sdc
TOP_VIEW_INPUTS := $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.spef $(TOP_VIEW_SDC) $(TOP_SDC) \
  $(SHARED_SDC) constraints/pcs_top_crossings.tcl flow/scripts/write_views.tcl
TOP_VIEW_SETTINGS = DESIGN=pcs_top ODB=$(TOP_FINAL)/6_final.odb SPEF=$(TOP_FINAL)/6_final.spef SDC=$(TOP_VIEW_SDC) LIBERTY=$@

.PHONY: top-views
top-views: $(TOP_VIEWS)/pcs_top_slow.lib $(TOP_VIEWS)/pcs_top_typical.lib $(TOP_VIEWS)/pcs_top_fast.lib

# The slow session writes the abstract too. It names its Liberty itself, since the rule may
# run for the abstract alone.
$(TOP_VIEWS)/pcs_top_slow.lib $(TOP_VIEWS)/pcs_top.lef &: $(TOP_VIEW_INPUTS) $(LANE_VIEWS_FINAL)/pcs_lane_slow.lib
	mkdir -p $(@D)
	$(call layout_script,flow/scripts/write_views.tcl,LIB_FILES="$(SLOW_LIBS) $(SRAM_LIB) $(LANE_VIEWS_FINAL)/pcs_lane_slow.lib" CORNER_NAME=slow $(TOP_VIEW_SETTINGS) LIBERTY=$(TOP_VIEWS)/pcs_top_slow.lib LEF=$(TOP_VIEWS)/pcs_top.lef)

$(TOP_VIEWS)/pcs_top_typical.lib: $(TOP_VIEW_INPUTS) $(LANE_VIEWS_FINAL)/pcs_lane_typical.lib
	mkdir -p $(@D)
	$(call layout_script,flow/scripts/write_views.tcl,LIB_FILES="$(TYPICAL_LIBS) $(SRAM_LIB) $(LANE_VIEWS_FINAL)/pcs_lane_typical.lib" CORNER_NAME=typical $(TOP_VIEW_SETTINGS))

$(TOP_VIEWS)/pcs_top_fast.lib: $(TOP_VIEW_INPUTS) $(LANE_VIEWS_FINAL)/pcs_lane_fast.lib
	mkdir -p $(@D)
	$(call layout_script,flow/scripts/write_views.tcl,LIB_FILES="$(FAST_LIBS) $(SRAM_LIB) $(LANE_VIEWS_FINAL)/pcs_lane_fast.lib" CORNER_NAME=fast $(TOP_VIEW_SETTINGS))

# SHARES
# SLVT share at each level and over the whole block, and each level's utilization and outline
# against the plan. The lane's report is read back at the top, where every lane instance counts
# with the lane's own figures. A bad input is given on the command line (LANE_LAYOUT=file.def),
# and a DEF is read with the kit's LEFs, the SLVT cells' among them.
SHARES_DIR := $(BUILD_DIR)/shares
LANE_LAYOUT := $(LANE_FINAL)/6_final.odb
TOP_LAYOUT := $(TOP_FINAL)/6_final.odb
SHARE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(SRAM_LEF) \
  $(LANE_VIEWS_FINAL)/pcs_lane.lef
SLVT_LIMIT := 35 # percent of the cells, the specification's limit

.PHONY: shares ir-share pin-orders handoff
shares: $(LANE_LAYOUT) $(TOP_LAYOUT) scripts/report_shares.tcl
	mkdir -p $(SHARES_DIR)
	$(call layout_script,scripts/report_shares.tcl,LEVEL=pcs_lane LAYOUT=$(LANE_LAYOUT) LEF_FILES="$(SHARE_LEFS)" SLVT_LIMIT=$(SLVT_LIMIT) PLANNED_UTILIZATION=58 PLANNED_ASPECT=1:4.5 REPORT=$(SHARES_DIR)/pcs_lane_shares.txt)
	$(call layout_script,scripts/report_shares.tcl,LEVEL=pcs_top LAYOUT=$(TOP_LAYOUT) LEF_FILES="$(SHARE_LEFS)" SLVT_LIMIT=$(SLVT_LIMIT) PLANNED_UTILIZATION=52 PLANNED_ASPECT=1.7:1 LANE_SHARES=$(SHARES_DIR)/pcs_lane_shares.txt LANE_MASTER=pcs_lane REPORT=$(SHARES_DIR)/pcs_top_shares.txt)
	cat $(SHARES_DIR)/pcs_lane_shares.txt $(SHARES_DIR)/pcs_top_shares.txt

# IR SHARES
# The specification's 3% limit of static drop per rail is split into 0.5% inside the lane and
# 2.5% at the top. Each level's drop is read from its own sign-off report, which make signoff
# writes under $(BUILD_DIR)/signoff.
LANE_IR_REPORT := $(BUILD_DIR)/signoff/pcs_lane/report.json
TOP_IR_REPORT := $(BUILD_DIR)/signoff/pcs_top/report.json

ir-share: scripts/check_ir_share.tcl
	mkdir -p $(SHARES_DIR)
	LANE_IR_REPORT=$(LANE_IR_REPORT) TOP_IR_REPORT=$(TOP_IR_REPORT) IR_RAILS="VDD VSS" LANE_IR_SHARE=0.5 \
	  TOP_IR_SHARE=2.5 IR_TOTAL_SHARE=3.0 REPORT=$(SHARES_DIR)/ir_share.txt tclsh scripts/check_ir_share.tcl; \
	  status=$$?; cat $(SHARES_DIR)/ir_share.txt; exit $$status

# PIN ORDERS
PIN_ORDERS := $(BUILD_DIR)/pin_orders

pin-orders: $(PIN_ORDERS)/pcs_lane_pins.txt $(PIN_ORDERS)/pcs_top_pins.txt

$(PIN_ORDERS)/pcs_lane_pins.txt: $(LANE_FINAL)/6_final.odb scripts/write_pin_order.tcl
	mkdir -p $(@D)
	$(call layout_script,scripts/write_pin_order.tcl,LAYOUT=$< REPORT=$@)

$(PIN_ORDERS)/pcs_top_pins.txt: $(TOP_FINAL)/6_final.odb scripts/write_pin_order.tcl
	mkdir -p $(@D)
	$(call layout_script,scripts/write_pin_order.tcl,LAYOUT=$< REPORT=$@)

# SHIFT VIEWS
# The views above time the functional mode. The chip's scan timing reads a second set, written
# the same way from the shift constraints with scan_clk on every register, and with every
# scan_clk arc kept. The top's shift views are written against the lane's shift views.
LANE_SHIFT_VIEWS := $(LANE)/views_shift
TOP_SHIFT_VIEWS := $(TOP)/views_shift
LANE_SHIFT_SETTINGS = DESIGN=pcs_lane VIEW_MODE=shift ODB=$(LANE_FINAL)/6_final.odb SPEF=$(LANE_FINAL)/6_final.spef \
  SDC=constraints/pcs_lane_views_shift.sdc LIBERTY=$@
TOP_SHIFT_SETTINGS = DESIGN=pcs_top VIEW_MODE=shift ODB=$(TOP_FINAL)/6_final.odb SPEF=$(TOP_FINAL)/6_final.spef \
  SDC=constraints/pcs_top_views_shift.sdc LIBERTY=$@
LANE_SHIFT_INPUTS := $(LANE_FINAL)/6_final.odb $(LANE_FINAL)/6_final.spef constraints/pcs_lane_views_shift.sdc \
  constraints/pcs_lane_shift.sdc $(SHARED_SDC) flow/scripts/write_views.tcl
TOP_SHIFT_INPUTS := $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.spef constraints/pcs_top_views_shift.sdc \
  constraints/pcs_top_shift.sdc $(SHARED_SDC) flow/scripts/write_views.tcl

.PHONY: shift-views
shift-views: $(foreach corner,slow typical fast,$(LANE_SHIFT_VIEWS)/pcs_lane_shift_$(corner).lib $(TOP_SHIFT_VIEWS)/pcs_top_shift_$(corner).lib)

$(LANE_SHIFT_VIEWS)/pcs_lane_shift_slow.lib: $(LANE_SHIFT_INPUTS)
	mkdir -p $(@D)
	$(call layout_script,flow/scripts/write_views.tcl,LIB_FILES="$(SLOW_LIBS)" CORNER_NAME=shift_slow $(LANE_SHIFT_SETTINGS))

$(LANE_SHIFT_VIEWS)/pcs_lane_shift_typical.lib: $(LANE_SHIFT_INPUTS)
	mkdir -p $(@D)
	$(call layout_script,flow/scripts/write_views.tcl,LIB_FILES="$(TYPICAL_LIBS)" CORNER_NAME=shift_typical $(LANE_SHIFT_SETTINGS))

$(LANE_SHIFT_VIEWS)/pcs_lane_shift_fast.lib: $(LANE_SHIFT_INPUTS)
	mkdir -p $(@D)
	$(call layout_script,flow/scripts/write_views.tcl,LIB_FILES="$(FAST_LIBS)" CORNER_NAME=shift_fast $(LANE_SHIFT_SETTINGS))

$(TOP_SHIFT_VIEWS)/pcs_top_shift_slow.lib: $(TOP_SHIFT_INPUTS) $(LANE_SHIFT_VIEWS)/pcs_lane_shift_slow.lib
	mkdir -p $(@D)
	$(call layout_script,flow/scripts/write_views.tcl,LIB_FILES="$(SLOW_LIBS) $(SRAM_LIB) $(LANE_SHIFT_VIEWS)/pcs_lane_shift_slow.lib" CORNER_NAME=shift_slow $(TOP_SHIFT_SETTINGS))

$(TOP_SHIFT_VIEWS)/pcs_top_shift_typical.lib: $(TOP_SHIFT_INPUTS) $(LANE_SHIFT_VIEWS)/pcs_lane_shift_typical.lib
	mkdir -p $(@D)
	$(call layout_script,flow/scripts/write_views.tcl,LIB_FILES="$(TYPICAL_LIBS) $(SRAM_LIB) $(LANE_SHIFT_VIEWS)/pcs_lane_shift_typical.lib" CORNER_NAME=shift_typical $(TOP_SHIFT_SETTINGS))

$(TOP_SHIFT_VIEWS)/pcs_top_shift_fast.lib: $(TOP_SHIFT_INPUTS) $(LANE_SHIFT_VIEWS)/pcs_lane_shift_fast.lib
	mkdir -p $(@D)
	$(call layout_script,flow/scripts/write_views.tcl,LIB_FILES="$(FAST_LIBS) $(SRAM_LIB) $(LANE_SHIFT_VIEWS)/pcs_lane_shift_fast.lib" CORNER_NAME=shift_fast $(TOP_SHIFT_SETTINGS))

# HAND-OFF CONSTRAINTS
# The committed constraints set port budgets through the sign-off command's helper, which the
# package does not hold. Each level, mode and corner therefore gets constraints written by the
# timer from the routed database, with the clocks propagated and every port delay as a number
# that holds the clock's arrival at the port registers. The numbers differ by corner, so each
# corner has its own file, written in a session of its own.
HANDOFF_SDC := $(BUILD_DIR)/handoff_sdc
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
CORNER_LIBS_slow = $(SLOW_LIBS)
CORNER_LIBS_typical = $(TYPICAL_LIBS)
CORNER_LIBS_fast = $(FAST_LIBS)
handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC)/$(1)_$(mode)_$(corner).sdc))
# The stem of a constraint file is MODE_CORNER.
stem_mode = $(word 1,$(subst _, ,$*))
stem_corner = $(word 2,$(subst _, ,$*))

.PHONY: handoff-sdc
handoff-sdc: $(call handoff_sdc_files,pcs_lane) $(call handoff_sdc_files,pcs_top)

$(HANDOFF_SDC)/pcs_lane_%.sdc: $(LANE_FINAL)/6_final.odb $(LANE_FINAL)/6_final.spef constraints/pcs_lane_func.sdc \
  constraints/pcs_lane_shift.sdc constraints/pcs_lane_crossings.tcl $(SHARED_SDC) scripts/write_handoff_sdc.tcl
	mkdir -p $(@D)
	$(call layout_script,scripts/write_handoff_sdc.tcl,LIB_FILES="$(CORNER_LIBS_$(stem_corner))" \
	  ODB=$(LANE_FINAL)/6_final.odb SPEF=$(LANE_FINAL)/6_final.spef SDC=constraints/pcs_lane_$(stem_mode).sdc \
	  MODE=$(stem_mode) CORNER_NAME=$(stem_corner) HANDOFF_SDC=$@)

$(HANDOFF_SDC)/pcs_top_%.sdc: $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.spef constraints/pcs_top_func.sdc \
  constraints/pcs_top_shift.sdc constraints/pcs_top_crossings.tcl $(SHARED_SDC) scripts/write_handoff_sdc.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEWS_FINAL)/pcs_lane_$(corner).lib)
	mkdir -p $(@D)
	$(call layout_script,scripts/write_handoff_sdc.tcl,LIB_FILES="$(CORNER_LIBS_$(stem_corner)) $(SRAM_LIB) \
	  $(LANE_VIEWS_FINAL)/pcs_lane_$(stem_corner).lib" ODB=$(TOP_FINAL)/6_final.odb SPEF=$(TOP_FINAL)/6_final.spef \
	  SDC=constraints/pcs_top_$(stem_mode).sdc MODE=$(stem_mode) CORNER_NAME=$(stem_corner) HANDOFF_SDC=$@)

# HAND-OFF
# Each level's folder holds its GDS, abstract, timing views of both modes at SS, TT and FF,
# netlist, parasitics, pin order and the written constraints. The Gray pointer bus report
# covers the whole block and stands beside the two folders.
HANDOFF := $(BUILD_DIR)/handoff
GRAY_REPORT := $(FLAT_DIR)/gray_buses.txt
LANE_HANDOFF := $(LANE_FINAL)/6_final.gds $(LANE_FINAL)/6_final.v $(LANE_FINAL)/6_final.spef \
  $(LANE_VIEWS_FINAL)/pcs_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEWS_FINAL)/pcs_lane_$(corner).lib \
  $(LANE_SHIFT_VIEWS)/pcs_lane_shift_$(corner).lib) $(call handoff_sdc_files,pcs_lane)
TOP_HANDOFF := $(TOP_GDS) $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef $(TOP_VIEWS)/pcs_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/pcs_top_$(corner).lib $(TOP_SHIFT_VIEWS)/pcs_top_shift_$(corner).lib) \
  $(call handoff_sdc_files,pcs_top)

# collect(level, routed results, views folder, shift views folder, GDS)
define collect
	mkdir -p $(HANDOFF)/$(1)/constraints
	cp $(5) $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	cp $(3)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(3)/$(1)_$(corner).lib $(4)/$(1)_shift_$(corner).lib) $(HANDOFF)/$(1)/
	cp $(call handoff_sdc_files,$(1)) $(HANDOFF)/$(1)/constraints/
	cp $(PIN_ORDERS)/$(1)_pins.txt $(HANDOFF)/$(1)/
endef

handoff: $(LANE_HANDOFF) $(TOP_HANDOFF) pin-orders $(GRAY_REPORT) scripts/check_package.tcl
	rm -rf $(HANDOFF)
	$(call collect,pcs_lane,$(LANE_FINAL),$(LANE_VIEWS_FINAL),$(LANE_SHIFT_VIEWS),$(LANE_FINAL)/6_final.gds)
	$(call collect,pcs_top,$(TOP_FINAL),$(TOP_VIEWS),$(TOP_SHIFT_VIEWS),$(TOP_GDS))
	cp $(GRAY_REPORT) $(HANDOFF)/gray_buses.txt
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	PACKAGE=$(HANDOFF) LEVELS="pcs_lane pcs_top" CORNERS="$(HANDOFF_CORNERS)" MODES="$(HANDOFF_MODES)" \
	  GRAY_BUSES=32 GRAY_DELAY_LIMIT=800.0 GRAY_SKEW_LIMIT=250.0 tclsh scripts/check_package.tcl

# The Gray bus report has its own target. This rule only stands in where no other rule makes it.
%/gray_buses.txt:
	@echo "handoff: $@ is missing; make gray-buses writes it"
	@false

# HAND-OFF CHECK
# The package alone is read by the open timer, one level, mode and corner a session: netlist,
# parasitics, the written constraints, the kit's Liberty, the SRAM's and, at the top, the lane's
# functional view, which is what sign-off reads in both modes. Worst setup and hold must be
# positive and within the tolerance of the sign-off report's figures, and no endpoint may be
# unconstrained. HANDOFF_CASE names a bad input in tests/cases, which must make the target fail.
TIMER := sta
HANDOFF_CHECK_DIR := $(BUILD_DIR)/handoff_check
HANDOFF_CHECK_CORNERS := slow:SS fast:FF
handoff_check_sdc = $(HANDOFF)/$(1)/constraints/$(1)_$(2)_$(3).sdc
handoff_check_libs = $(CORNER_LIBS_$(2)) $(if $(filter pcs_top,$(1)),$(SRAM_LIB) $(HANDOFF)/pcs_lane/pcs_lane_$(2).lib)

# The package carries the router's parasitics and its port delays come from the router's delay
# calculation, while sign-off extracts and times on its own. On the top's worst shift path (R28)
# the two differ by 59 ps, 1.2% of the scan clock's period, because the router puts scan_clk's
# arrival at the port reference later. A figure may differ from the sign-off's by 2% of the
# mode's shortest period (18.8 ps in func mode, 100 ps in shift mode).
HANDOFF_TOLERANCE_SHARE := 0.02

# The kit's clock gates pass no rising clock edge in the timer while their test enable is tied
# high, so the check reads copies of the libraries that hold them without the gates' timing
# conditions. The copies are written under the check's folder and never into the package.
HANDOFF_GATE_CONDITIONS := remove
HANDOFF_GATE_LIBERTY := $(HANDOFF_CHECK_DIR)/liberty

# At the top in shift mode the lanes' functional clock pins are held at 0, so the lane view has
# no clock at its pins, in sign-off too. Those pins and the endpoints fed only from them are
# reported and not counted as unconstrained.
handoff_unclocked_blocks = $(if $(filter pcs_top_shift,$(1)_$(2)),pcs_lane)

ifneq ($(HANDOFF_CASE),)
include $(HANDOFF_CASE)
endif

# check_package_timing(level, mode, corner, sign-off corner)
define check_package_timing
	@LIB_FILES="$(call handoff_check_libs,$(1),$(3))" NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1).spef \
	  SDC=$(call handoff_check_sdc,$(1),$(2),$(3)) DESIGN=$(1) MODE=$(2) CORNER=$(4) \
	  TOLERANCE_SHARE=$(HANDOFF_TOLERANCE_SHARE) UNCLOCKED_BLOCKS="$(call handoff_unclocked_blocks,$(1),$(2))" \
	  GATE_CONDITIONS=$(HANDOFF_GATE_CONDITIONS) GATE_LIBERTY=$(HANDOFF_GATE_LIBERTY) \
	  SIGNOFF_REPORT=$(SIGNOFF_DIR)/$(1)/report.json REPORT=$(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3).txt \
	  $(TIMER) -no_init -no_splash -threads $(NUM_CORES) -exit scripts/read_handoff.tcl \
	  > $(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3).log 2>&1 || echo "$(1) $(2) $(3)" >> $(HANDOFF_CHECK_DIR)/failed
	@grep -h "^check_handoff" $(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3).log || echo "$(1) $(2) $(3): no result" \
	  | tee -a $(HANDOFF_CHECK_DIR)/failed

endef

.PHONY: handoff-check
handoff-check: scripts/read_handoff.tcl
	rm -rf $(HANDOFF_CHECK_DIR)
	mkdir -p $(HANDOFF_CHECK_DIR)
	$(foreach level,pcs_lane pcs_top,$(foreach mode,$(HANDOFF_MODES),$(foreach pair,$(HANDOFF_CHECK_CORNERS),\
	  $(call check_package_timing,$(level),$(mode),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))))
	@if [ -s $(HANDOFF_CHECK_DIR)/failed ]; then echo "handoff-check: failed:"; cat $(HANDOFF_CHECK_DIR)/failed; false; \
	  else echo "handoff-check: every level, mode and corner agrees with sign-off"; fi
