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

$(TOP_VIEWS)/pcs_top_slow.lib $(TOP_VIEWS)/pcs_top.lef &: $(TOP_VIEW_INPUTS) $(LANE_ROUTED_VIEWS)/pcs_lane_slow.lib
	mkdir -p $(@D)
	$(call layout_script,flow/scripts/write_views.tcl,LIB_FILES="$(SLOW_LIBS) $(SRAM_LIB) $(LANE_ROUTED_VIEWS)/pcs_lane_slow.lib" CORNER_NAME=slow $(TOP_VIEW_SETTINGS) LEF=$(TOP_VIEWS)/pcs_top.lef)

$(TOP_VIEWS)/pcs_top_typical.lib: $(TOP_VIEW_INPUTS) $(LANE_ROUTED_VIEWS)/pcs_lane_typical.lib
	mkdir -p $(@D)
	$(call layout_script,flow/scripts/write_views.tcl,LIB_FILES="$(TYPICAL_LIBS) $(SRAM_LIB) $(LANE_ROUTED_VIEWS)/pcs_lane_typical.lib" CORNER_NAME=typical $(TOP_VIEW_SETTINGS))

$(TOP_VIEWS)/pcs_top_fast.lib: $(TOP_VIEW_INPUTS) $(LANE_ROUTED_VIEWS)/pcs_lane_fast.lib
	mkdir -p $(@D)
	$(call layout_script,flow/scripts/write_views.tcl,LIB_FILES="$(FAST_LIBS) $(SRAM_LIB) $(LANE_ROUTED_VIEWS)/pcs_lane_fast.lib" CORNER_NAME=fast $(TOP_VIEW_SETTINGS))

# SHARES
# SLVT share at each level and over the whole block, and each level's utilization and outline
# against the plan. The lane's report is read back at the top, where every lane instance counts
# with the lane's own figures. A bad input is given on the command line (LANE_LAYOUT=file.def),
# and a DEF is read with the kit's LEFs, the SLVT cells' among them.
SHARES_DIR := $(BUILD_DIR)/shares
LANE_LAYOUT := $(LANE_RESULTS)/6_final.odb
TOP_LAYOUT := $(TOP_FINAL)/6_final.odb
SHARE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(SRAM_LEF) \
  $(LANE_ROUTED_VIEWS)/pcs_lane.lef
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

$(PIN_ORDERS)/pcs_lane_pins.txt: $(LANE_RESULTS)/6_final.odb scripts/write_pin_order.tcl
	mkdir -p $(@D)
	$(call layout_script,scripts/write_pin_order.tcl,LAYOUT=$< REPORT=$@)

$(PIN_ORDERS)/pcs_top_pins.txt: $(TOP_FINAL)/6_final.odb scripts/write_pin_order.tcl
	mkdir -p $(@D)
	$(call layout_script,scripts/write_pin_order.tcl,LAYOUT=$< REPORT=$@)

# HAND-OFF
# Each level's folder holds its GDS, abstract, timing views at SS, TT and FF, netlist, parasitics
# and the committed constraints of both modes, with the Tcl that they source beside them. The
# constraints also source the sign-off command's port budget procedures, which are not copied.
HANDOFF := $(BUILD_DIR)/handoff
GRAY_REPORT := $(FLAT_DIR)/gray_buses.txt
LANE_HANDOFF := $(LANE_RESULTS)/6_final.gds $(LANE_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.spef \
  $(LANE_ROUTED_VIEWS)/pcs_lane.lef $(LANE_ROUTED_VIEWS)/pcs_lane_slow.lib \
  $(LANE_ROUTED_VIEWS)/pcs_lane_typical.lib $(LANE_ROUTED_VIEWS)/pcs_lane_fast.lib
TOP_HANDOFF := $(TOP_GDS) $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef \
  $(TOP_VIEWS)/pcs_top.lef $(TOP_VIEWS)/pcs_top_slow.lib $(TOP_VIEWS)/pcs_top_typical.lib \
  $(TOP_VIEWS)/pcs_top_fast.lib
LANE_CONSTRAINTS := constraints/pcs_lane_func.sdc constraints/pcs_lane_shift.sdc $(SHARED_SDC) \
  constraints/pcs_lane_crossings.tcl
TOP_CONSTRAINTS := constraints/pcs_top_func.sdc constraints/pcs_top_shift.sdc $(SHARED_SDC) \
  constraints/pcs_top_crossings.tcl

# collect(level, routed results, views folder, constraints, GDS)
define collect
	mkdir -p $(HANDOFF)/$(1)/constraints
	cp $(5) $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	cp $(3)/$(1).lef $(3)/$(1)_slow.lib $(3)/$(1)_typical.lib $(3)/$(1)_fast.lib $(HANDOFF)/$(1)/
	cp $(4) $(HANDOFF)/$(1)/constraints/
	cp $(PIN_ORDERS)/$(1)_pins.txt $(HANDOFF)/$(1)/
endef

handoff: $(LANE_HANDOFF) $(TOP_HANDOFF) $(LANE_CONSTRAINTS) $(TOP_CONSTRAINTS) pin-orders $(GRAY_REPORT)
	rm -rf $(HANDOFF)
	$(call collect,pcs_lane,$(LANE_RESULTS),$(LANE_ROUTED_VIEWS),$(LANE_CONSTRAINTS),$(LANE_RESULTS)/6_final.gds)
	$(call collect,pcs_top,$(TOP_FINAL),$(TOP_VIEWS),$(TOP_CONSTRAINTS),$(TOP_GDS))
	cp $(GRAY_REPORT) $(HANDOFF)/pcs_lane/gray_buses.txt
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	cd $(HANDOFF) && find . -type f | sort

# The Gray bus report has its own target. This rule only stands in where no other rule makes it.
%/gray_buses.txt:
	@echo "handoff: $@ is missing; make gray-buses writes it"
	@false
