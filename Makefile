BUILD_DIR ?= build
NUM_CORES ?= 8
PROJECT_DIR := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
export PROJECT_DIR BUILD_DIR FLOW_HOME

include tools/tools.mk
include tools/four_state.mk

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
# The kit holds a second, later FF view of the RVT SIMPLE cells. The platform reads the first,
# and so does every step here.
corner_libs = $(filter-out %_250407.lib.gz,$(foreach vt,LVT RVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)
SRAM_LIB := $(LIB_DIR)/fakeram_256x128.lib
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# SOURCES
COMMON_RTL := $(wildcard rtl/common/*.v)
LANE_RTL := $(filter-out rtl/common/sram_256x128.v,$(COMMON_RTL)) $(wildcard rtl/lane/*.v)
TOP_RTL := $(COMMON_RTL) $(wildcard rtl/top/*.v) $(wildcard rtl/lane/*.v)
LANE_SDC := constraints/pcs_lane_func.sdc
LANE_VIEW_SDC := constraints/pcs_lane_views.sdc
TOP_SDC := constraints/pcs_top_func.sdc
SHARED_SDC := constraints/cicada_clocks.tcl

CHECK_LIBS := LIB_FILES="$(SLOW_LIBS)"

LANE := $(BUILD_DIR)/pcs_lane
TOP := $(BUILD_DIR)/pcs_top
LANE_RESULTS := $(LANE)/results/asap7/pcs_lane/base
# The routed lane and its views that the checks and the hand-off read. The top's own flow always
# reads the released lane, and release 1.1 points these at the lane's ECO (flow/elastic_reset.mk).
LANE_FINAL := $(LANE_RESULTS)
LANE_VIEWS_FINAL = $(LANE_ROUTED_VIEWS)
LANE_VIEW := $(LANE)/views/pcs_lane_slow.lib
LANE_ABSTRACT := $(LANE)/views/pcs_lane.lef
TOP_RESULTS := $(TOP)/results/asap7/pcs_top/base
# The top's final layout is the result of its ECO stage, the flow variant eco.
TOP_FINAL_VARIANT := eco
TOP_FINAL := $(TOP)/results/asap7/pcs_top/$(TOP_FINAL_VARIANT)

.PHONY: all synth floorplan place model ci clean function function-epoch
.PHONY: synth-lane floorplan-lane place-lane synth-top floorplan-top place-top
.PHONY: lane-views check-lane check-top gray-lane equiv-lane early-lane early-top
.PHONY: figures-lane figures-top congestion-top pictures routed-pictures
.PHONY: route-lane

# The default target builds both levels to GDS and collects the hand-off views, the pin orders
# and the Gray pointer bus report, for release 1.0 and then for the ECO top of release 1.1.
all:
	$(MAKE) views
	$(MAKE) gray-buses
	$(MAKE) handoff
	$(MAKE) epoch-eco
	$(MAKE) gray-buses-epoch
	$(MAKE) handoff-epoch

synth: synth-lane synth-top
floorplan: floorplan-lane floorplan-top
place: place-lane place-top

# SYNTHESIS
synth-lane: $(LANE)/synth/pcs_lane.v
synth-top: $(TOP)/synth/pcs_top.v

$(LANE)/synth/pcs_lane.v: $(LANE_RTL) $(LANE_SDC) constraints/pcs_lane_crossings.tcl $(SHARED_SDC) tools/synthesize.tcl
	$(call synthesize,pcs_lane,$(LANE_RTL),$(LANE_SDC),$(LANE)/synth)

# The lanes are hardened, so the top is built with pcs_lane as a black box that its slow view
# times.
$(TOP)/synth/pcs_top.v: $(TOP_RTL) $(TOP_SDC) constraints/pcs_top_crossings.tcl $(SHARED_SDC) tools/synthesize.tcl $(LANE_VIEW)
	$(call synthesize,pcs_top,$(TOP_RTL),$(TOP_SDC),$(TOP)/synth,pcs_lane,$(SRAM_LIB) $(LANE_VIEW),$(SRAM_LEF) $(LANE_ABSTRACT))

PYTHON_EXE ?= /opt/eda/bin/python3

# LAYOUT
# The flow starts from the synthesized netlist, and its constraints are read from the
# repository so that the shared Tcl they source is found. Placement ends with a round of
# timing repair, whose database is the placed design. TOP_SETTINGS passes flow variables of
# the top on the command line.
PLACED := 3_6_place_repair_timing
$(LANE_RESULTS)/1_2_yosys.v: $(LANE)/synth/pcs_lane.v
	mkdir -p $(@D)
	rm -f $(@D)/[1-6]_*
	cp $< $@
	echo "source $(PROJECT_DIR)/$(LANE_SDC)" > $(@D)/1_2_yosys.sdc

$(TOP_RESULTS)/1_2_yosys.v: $(TOP)/synth/pcs_top.v
	mkdir -p $(@D)
	rm -f $(@D)/[1-6]_*
	cp $< $@
	echo "source $(PROJECT_DIR)/$(TOP_SDC)" > $(@D)/1_2_yosys.sdc

LANE_FLOW := flow/pcs_lane/config.mk $(wildcard flow/pcs_lane/*.tcl) $(wildcard flow/scripts/*.tcl)
TOP_FLOW := flow/pcs_top/config.mk $(wildcard flow/pcs_top/*.tcl) $(wildcard flow/scripts/*.tcl) $(LANE_ABSTRACT)

floorplan-lane: $(LANE_RESULTS)/1_2_yosys.v
	$(call layout,pcs_lane,floorplan)

place-lane: $(LANE_RESULTS)/$(PLACED).odb

$(LANE_RESULTS)/$(PLACED).odb: $(LANE_RESULTS)/1_2_yosys.v $(LANE_FLOW)
	rm -f $(LANE_RESULTS)/[2-6]_*
	$(call layout,pcs_lane,place place_repair_timing)

floorplan-top: $(TOP_RESULTS)/1_2_yosys.v
	$(call layout,pcs_top,floorplan,$(TOP_SETTINGS))

place-top: $(TOP_RESULTS)/$(PLACED).odb

$(TOP_RESULTS)/$(PLACED).odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_FLOW)
	rm -f $(TOP_RESULTS)/[2-6]_*
	$(call layout,pcs_top,place place_repair_timing,$(TOP_SETTINGS))

# SAVED STAGES
# Each stage is kept as a database and as a DEF, which the early sign-off reads.
$(LANE_RESULTS)/%.def: $(LANE_RESULTS)/%.odb
	$(call layout_script,flow/scripts/write_def.tcl,ODB=$< DEF=$@)

$(TOP_RESULTS)/%.def: $(TOP_RESULTS)/%.odb
	$(call layout_script,flow/scripts/write_def.tcl,ODB=$< DEF=$@)

# LANE VIEWS
# The top is built and placed against the lane's abstract and timing views, taken from the
# lane's placed design. Each corner's view is written in a session of its own, so that no
# corner's delays leak into another's. The views carry the arcs of both modes.
lane-views: $(LANE)/views/pcs_lane_slow.lib $(LANE)/views/pcs_lane_typical.lib $(LANE)/views/pcs_lane_fast.lib

VIEW_INPUTS := $(LANE_RESULTS)/$(PLACED).odb $(LANE_VIEW_SDC) $(LANE_SDC) $(SHARED_SDC) flow/scripts/write_views.tcl

$(LANE)/views/pcs_lane_slow.lib $(LANE_ABSTRACT): $(VIEW_INPUTS)
	mkdir -p $(LANE)/views
	$(call layout_script,flow/scripts/write_views.tcl,LIB_FILES="$(SLOW_LIBS)" DESIGN=pcs_lane CORNER_NAME=slow ODB=$< SDC=$(LANE_VIEW_SDC) LIBERTY=$(LANE)/views/pcs_lane_slow.lib LEF=$(LANE_ABSTRACT))

$(LANE)/views/pcs_lane_typical.lib: $(VIEW_INPUTS)
	$(call layout_script,flow/scripts/write_views.tcl,LIB_FILES="$(TYPICAL_LIBS)" DESIGN=pcs_lane CORNER_NAME=typical ODB=$< SDC=$(LANE_VIEW_SDC) LIBERTY=$@)

$(LANE)/views/pcs_lane_fast.lib: $(VIEW_INPUTS)
	$(call layout_script,flow/scripts/write_views.tcl,LIB_FILES="$(FAST_LIBS)" DESIGN=pcs_lane CORNER_NAME=fast ODB=$< SDC=$(LANE_VIEW_SDC) LIBERTY=$@)

# CHECKS
# The placed design is held to its constraints, floorplan and scan targets.
TOP_CHECK_LIBS := LIB_FILES="$(SLOW_LIBS) $(SRAM_LIB) $(LANE_VIEW)"

check-lane: $(LANE_RESULTS)/2_floorplan.def $(LANE_RESULTS)/$(PLACED).def
	$(call layout_script,scripts/report_timing.tcl,$(CHECK_LIBS) DESIGN=pcs_lane ODB=$(LANE_RESULTS)/$(PLACED).odb SDC=$(LANE_RESULTS)/3_place.sdc REPORT=$(LANE)/timing_place.txt)
	cat $(LANE)/timing_place.txt | head -8
	$(call layout_script,scripts/check_placed.tcl,$(CHECK_LIBS) ODB=$(LANE_RESULTS)/$(PLACED).odb SDC=$(LANE_SDC) REPORT=$(LANE)/check_placed.txt)
	$(call layout_script,scripts/check_floorplan.tcl,$(CHECK_LIBS) LEVEL=pcs_lane STAGE=floorplan CONFIG=flow/pcs_lane/config.mk ODB=$(LANE_RESULTS)/2_floorplan.odb SDC=$(LANE_SDC) REPORT=$(LANE)/check_floorplan.txt)
	$(call layout_script,scripts/check_floorplan.tcl,$(CHECK_LIBS) LEVEL=pcs_lane STAGE=place CONFIG=flow/pcs_lane/config.mk ODB=$(LANE_RESULTS)/$(PLACED).odb SDC=$(LANE_SDC) REPORT=$(LANE)/check_place.txt)

check-top: $(TOP_RESULTS)/2_floorplan.def $(TOP_RESULTS)/$(PLACED).def
	$(call layout_script,scripts/report_timing.tcl,$(TOP_CHECK_LIBS) DESIGN=pcs_top ODB=$(TOP_RESULTS)/$(PLACED).odb SDC=$(TOP_RESULTS)/3_place.sdc REPORT=$(TOP)/timing_place.txt)
	cat $(TOP)/timing_place.txt | head -16
	$(call layout_script,scripts/check_placed.tcl,$(TOP_CHECK_LIBS) ODB=$(TOP_RESULTS)/$(PLACED).odb SDC=$(TOP_SDC) REPORT=$(TOP)/check_placed.txt)
	$(call layout_script,scripts/check_floorplan.tcl,$(TOP_CHECK_LIBS) LEVEL=pcs_top STAGE=floorplan CONFIG=flow/pcs_top/config.mk ODB=$(TOP_RESULTS)/2_floorplan.odb SDC=$(TOP_SDC) REPORT=$(TOP)/check_floorplan.txt)
	$(call layout_script,scripts/check_floorplan.tcl,$(TOP_CHECK_LIBS) LEVEL=pcs_top STAGE=place CONFIG=flow/pcs_top/config.mk ODB=$(TOP_RESULTS)/$(PLACED).odb SDC=$(TOP_SDC) REPORT=$(TOP)/check_place.txt)

# GRAY POINTER BUSES
# Delay and bit-to-bit skew of every pointer bus at the slow and fast corners.
gray-lane: $(LANE_RESULTS)/$(PLACED).odb
	$(call layout_script,scripts/report_gray_buses.tcl,LIB_FILES="$(SLOW_LIBS)" ODB=$< SDC=$(LANE_SDC) REPORT=$(LANE)/gray_buses_slow.txt)
	$(call layout_script,scripts/report_gray_buses.tcl,LIB_FILES="$(FAST_LIBS)" ODB=$< SDC=$(LANE_SDC) REPORT=$(LANE)/gray_buses_fast.txt)
	cat $(LANE)/gray_buses_slow.txt $(LANE)/gray_buses_fast.txt

# FIGURES
# Cell counts, threshold shares and slack of the placed design in both modes, with hold also at
# the fast corner.
define figures
	$(call layout_script,scripts/report_design.tcl,LIB_FILES="$(SLOW_LIBS) $(3)" ODB=$(2)/$(PLACED).odb REPORT=$(1)/design_place.txt)
	$(call layout_script,scripts/report_timing.tcl,LIB_FILES="$(FAST_LIBS) $(4)" DESIGN=$(5) ODB=$(2)/$(PLACED).odb SDC=$(6) REPORT=$(1)/timing_place_fast.txt)
	$(call layout_script,scripts/report_timing.tcl,LIB_FILES="$(SLOW_LIBS) $(3)" DESIGN=$(5) ODB=$(2)/$(PLACED).odb SDC=$(7) REPORT=$(1)/timing_place_shift.txt)
	$(call layout_script,scripts/report_timing.tcl,LIB_FILES="$(FAST_LIBS) $(4)" DESIGN=$(5) ODB=$(2)/$(PLACED).odb SDC=$(7) REPORT=$(1)/timing_place_shift_fast.txt)
	cat $(1)/design_place.txt
	grep -h -A20 "^group" $(1)/timing_place_fast.txt $(1)/timing_place_shift.txt $(1)/timing_place_shift_fast.txt | grep -v "^Worst\|^ \|^$$"
endef

figures-lane: $(LANE_RESULTS)/$(PLACED).odb
	$(call figures,$(LANE),$(LANE_RESULTS),,,pcs_lane,$(LANE_SDC),constraints/pcs_lane_shift.sdc)

figures-top: $(TOP_RESULTS)/$(PLACED).odb lane-views
	$(call figures,$(TOP),$(TOP_RESULTS),$(SRAM_LIB) $(LANE_VIEW),$(SRAM_LIB) $(LANE)/views/pcs_lane_fast.lib,pcs_top,$(TOP_SDC),constraints/pcs_top_shift.sdc)

# CELL CLASSES
# The routed top's own cells by the step that placed them, with the hold cells by the pins that
# they pad.
.PHONY: cell-classes
cell-classes: $(TOP_FINAL)/6_final.odb scripts/report_cell_classes.tcl
	$(call layout_script,scripts/report_cell_classes.tcl,ODB=$< REPORT=$(TOP)/cell_classes.txt)
	cat $(TOP)/cell_classes.txt

# CONGESTION
# A global route of the placed top, in a session of its own, gives the overflow by layer before
# the clock tree is built.
congestion-top: $(TOP_RESULTS)/$(PLACED).odb
	$(call layout_script,scripts/global_route.tcl,ODB=$< MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 REPORT=$(TOP)/congestion_place.rpt)
	sed -n '/Final congestion report/,/^Total/p' $(BUILD_DIR)/global_route.tcl.log

# PICTURES
# The placed layouts in doc/images are drawn from the saved DEFs by the viewer, which renders
# without a display. The viewer leaves out cells narrower than a pixel, so the die is drawn at
# four times the size and then scaled to 900 pixels on its long side, in 32 colours.
VIEWER := openroad
KIT_LEFS := $(TECH_LEF) $(CELL_LEFS)

define draw
	rm -f $(2)
	LEF_FILES="$(3)" DEF=$(1) PIXELS=3600 IMAGE=$(BUILD_DIR)/$(notdir $(2)) QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -no_init -exit -threads 2 scripts/draw_layout.tcl > $(BUILD_DIR)/draw_layout.log 2>&1 \
	  || (tail -5 $(BUILD_DIR)/draw_layout.log; false)
	convert $(BUILD_DIR)/$(notdir $(2)) -resize 900x900 -colors 32 $(2)
endef

pictures: doc/images/pcs_lane_placed.png doc/images/pcs_top_placed.png
routed-pictures: doc/images/pcs_lane_routed.png doc/images/pcs_top_routed.png doc/images/pcs_top_link_epoch_routed.png

doc/images/pcs_lane_routed.png: $(LANE_RESULTS)/6_final.def scripts/draw_layout.tcl
	mkdir -p $(@D)
	$(call draw,$<,$@,$(KIT_LEFS))

doc/images/pcs_top_routed.png: $(TOP_FINAL)/6_final.def scripts/draw_layout.tcl
	mkdir -p $(@D)
	$(call draw,$<,$@,$(KIT_LEFS) $(SRAM_LEF) $(LANE_ROUTED_VIEWS)/pcs_lane.lef)

# The ECO top of release 1.1, drawn the same way
doc/images/pcs_top_link_epoch_routed.png: $(TOP)/results/asap7/pcs_top/link_epoch/6_final.def scripts/draw_layout.tcl
	mkdir -p $(@D)
	$(call draw,$<,$@,$(KIT_LEFS) $(SRAM_LEF) $(LANE_ROUTED_VIEWS)/pcs_lane.lef)

doc/images/pcs_lane_placed.png: $(LANE_RESULTS)/$(PLACED).def scripts/draw_layout.tcl
	mkdir -p $(@D)
	$(call draw,$<,$@,$(KIT_LEFS))

doc/images/pcs_top_placed.png: $(TOP_RESULTS)/$(PLACED).def scripts/draw_layout.tcl
	mkdir -p $(@D)
	$(call draw,$<,$@,$(KIT_LEFS) $(SRAM_LEF) $(LANE_ABSTRACT))

# EQUIVALENCE
# The placed lane, scan flops and buffers included, against its RTL.
equiv-lane: $(LANE_RESULTS)/$(PLACED).odb
	$(call layout_script,flow/scripts/write_netlist.tcl,ODB=$< DROP_PORTS="scan_out*" NETLIST=$(LANE)/$(PLACED).v)
	$(call equivalence,pcs_lane,$(LANE_RTL),$(LANE)/$(PLACED).v,$(LANE)/equiv,core_clk rx_clk tx_clk scan_clk,$(LANE)/synth/stages)

# EARLY SIGN-OFF
early-lane: $(LANE_RESULTS)/$(PLACED).def
	signoff run signoff/pcs_lane.toml -D build=$(BUILD_DIR) --early $<

early-top: $(TOP)/synth/pcs_top.v lane-views
	signoff run signoff/pcs_top.toml -D build=$(BUILD_DIR) -D lane_views=views --early $<

# CONTINUOUS INTEGRATION
# Synthesis and placement of the lane with its checks, equivalence, and the early sign-off of
# both levels.
define timed
	@start=$$(date +%s); $(MAKE) --no-print-directory $(1) && echo "CI $(1): $$(( $$(date +%s) - start )) s"
endef

ci:
	$(call timed,function)
	$(call timed,function-fixes)
	$(call timed,four-state)
	$(call timed,place-lane)
	$(call timed,check-lane)
	$(call timed,equiv-lane)
	$(call timed,early-lane)
	$(call timed,early-top)

# FUNCTION
# Design description, testbench, mutants and, since the RTL freeze, coverage, judged by sign-off
# on the RTL.
function:
	signoff run signoff/pcs_top.toml -D build=$(BUILD_DIR) --only lock,design,bench,mutants,coverage

# The same on the patched copy of release 1.1, whose bench holds the release's new runs.
function-epoch: epoch-source
	signoff run signoff/pcs_top_link_epoch.toml -D build=$(BUILD_DIR) --only design,bench,mutants,coverage \
	  --out $(EPOCH_DIR)/function

# LATER STAGES
# LANE BACK END
# Clock tree, timing repair after the tree, routing and fill of the lane, from its placed stage.
LANE_BACK_END := flow/pcs_lane/backend.mk flow/pcs_lane/cts.tcl flow/pcs_lane/cts_repair.tcl flow/pcs_lane/route.tcl
route-lane: $(LANE_RESULTS)/6_final.odb

$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/$(PLACED).odb $(LANE_BACK_END)
	rm -f $(LANE_RESULTS)/[4-6]_*
	$(call layout,pcs_lane,finish,BACK_END=1 $(LANE_BACK_END_SETTINGS))

# TOP BACK END
# The top's clock tree needs the lanes' insertion delay, so from the tree on it is built against
# views of the routed lane, written from the lane's final database in sessions of their own. The
# placed top and the views that CI reads stay as they are.
LANE_ROUTED_VIEWS := $(LANE)/views_routed
LANE_ROUTED_SDC := flow/pcs_top/lane_views_routed.sdc
ROUTED_VIEW_INPUTS := $(LANE_RESULTS)/6_final.odb $(LANE_ROUTED_SDC) $(LANE_VIEW_SDC) $(LANE_SDC) $(SHARED_SDC) flow/scripts/write_views.tcl

.PHONY: lane-routed-views grt-top route-top
lane-routed-views: $(LANE_ROUTED_VIEWS)/pcs_lane_slow.lib $(LANE_ROUTED_VIEWS)/pcs_lane_typical.lib $(LANE_ROUTED_VIEWS)/pcs_lane_fast.lib

ROUTED_VIEW_SETTINGS = DESIGN=pcs_lane ODB=$< SPEF=$(LANE_RESULTS)/6_final.spef SDC=$(LANE_ROUTED_SDC) LIBERTY=$@

$(LANE_ROUTED_VIEWS)/pcs_lane_slow.lib $(LANE_ROUTED_VIEWS)/pcs_lane.lef: $(ROUTED_VIEW_INPUTS)
	mkdir -p $(@D)
	$(call layout_script,flow/scripts/write_views.tcl,LIB_FILES="$(SLOW_LIBS)" CORNER_NAME=slow $(ROUTED_VIEW_SETTINGS) LIBERTY=$(LANE_ROUTED_VIEWS)/pcs_lane_slow.lib LEF=$(LANE_ROUTED_VIEWS)/pcs_lane.lef)

$(LANE_ROUTED_VIEWS)/pcs_lane_typical.lib: $(ROUTED_VIEW_INPUTS)
	mkdir -p $(@D)
	$(call layout_script,flow/scripts/write_views.tcl,LIB_FILES="$(TYPICAL_LIBS)" CORNER_NAME=typical $(ROUTED_VIEW_SETTINGS))

$(LANE_ROUTED_VIEWS)/pcs_lane_fast.lib: $(ROUTED_VIEW_INPUTS)
	mkdir -p $(@D)
	$(call layout_script,flow/scripts/write_views.tcl,LIB_FILES="$(FAST_LIBS)" CORNER_NAME=fast $(ROUTED_VIEW_SETTINGS))

# The top's global route is judged before any detailed route starts: grt-top stops there.
TOP_BACK_END := flow/pcs_top/backend.mk flow/pcs_top/cts.tcl flow/pcs_top/cts_repair.tcl flow/pcs_top/route.tcl flow/pcs_top/final_report.tcl \
  flow/scripts/scan_reorder.tcl $(TOP_BACK_END_HOOKS)
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/6_final.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/$(PLACED).odb $(TOP_BACK_END) $(LANE_ROUTED_VIEWS)/pcs_lane_slow.lib $(LANE_ROUTED_VIEWS)/pcs_lane_fast.lib
	rm -f $(TOP_RESULTS)/[4-6]_*
	$(call layout,pcs_top,grt,BACK_END=1 $(TOP_SETTINGS) $(TOP_BACK_END_SETTINGS))

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_1_grt.odb $(LANE_RESULTS)/6_final.gds
	rm -f $(TOP_RESULTS)/5_[2-9]_* $(TOP_RESULTS)/6_*
	$(call layout,pcs_top,finish,BACK_END=1 $(TOP_SETTINGS) $(TOP_BACK_END_SETTINGS))

# TOP ECO
# The last violations of the routed top are repaired by a script on its routed database, whose
# result is finished as the flow variant eco: the final report, the SPEF and the GDS.
ECO_RESULTS := $(TOP)/results/asap7/pcs_top/$(TOP_FINAL_VARIANT)
ECO_FILL_CELLS := $(foreach vt,R L,FILLERxp5_ASAP7_75t_$(vt) $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))
ECO_SETTINGS := SLOW_LIB_FILES="$(SLOW_LIBS) $(SRAM_LIB) $(LANE_ROUTED_VIEWS)/pcs_lane_slow.lib" \
  FAST_LIB_FILES="$(FAST_LIBS) $(SRAM_LIB) $(LANE_ROUTED_VIEWS)/pcs_lane_fast.lib" \
  DONT_USE_CELLS="$(TOP_BACK_END_DONT_USE)" FILL_CELLS="$(ECO_FILL_CELLS)" \
  ECO_FUNC_SDC=$(TOP_SDC) ECO_SHIFT_SDC=constraints/pcs_top_shift.sdc \
  ECO_SETUP_MARGIN=30 ECO_HOLD_MARGIN=10 ECO_SHIFT_HOLD_MARGIN=15 ECO_HOLD_OPTIONS="$(LAYOUT_HOLD_OPTIONS)" ECO_REPORTS=$(ECO_RESULTS)
.PHONY: eco-top
eco-top: $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb flow/pcs_top/eco.tcl flow/pcs_top/eco_enable.tcl
	mkdir -p $(@D)
	rm -f $(@D)/*
	$(call layout_script,flow/pcs_top/eco.tcl,$(ECO_SETTINGS) ECO_INPUT=$(TOP_RESULTS)/6_1_fill.odb ECO_OUTPUT=$@)
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(call layout,pcs_top,do-6_report do-gds,BACK_END=1 FLOW_VARIANT=eco $(TOP_SETTINGS) $(TOP_BACK_END_SETTINGS))

# The top's final GDS holds the routed lane's own GDS in the lanes' cell, which the flow leaves
# empty. The rule names the released path itself, so that the checks of later releases, which
# point TOP_GDS at their own layout, do not take this rule's inputs with it.
TOP_GDS := $(TOP_FINAL)/pcs_top.gds
$(ECO_RESULTS)/pcs_top.gds: $(ECO_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.gds flow/scripts/merge_block.py
	$(PYTHON_EXE) flow/scripts/merge_block.py $(ECO_RESULTS)/6_final.gds $(LANE_RESULTS)/6_final.gds pcs_lane $@

# SIGN-OFF
# make signoff builds release 1.2 from the RTL to GDS and runs the sign-off command on its lane and
# top and the project's own scripts on its layouts (flow/recovery.mk). make signoff-release-1.1
# builds release 1.0 from the RTL to GDS, the top's timing ECO included, then the functional
# ECOs of release 1.1 on the routed lane and the routed top; the sign-off command judges the
# lane, the released top, the ECO lane and the ECO top, and the project's own scripts run on the
# ECO layout (section RELEASE 1.1 CHECKS). In both, every step runs even after an earlier one
# failed, the failures are listed at the end, and then the target fails.
SIGNOFF_DIR := $(BUILD_DIR)/signoff
# SIGNOFF_FLAGS=--release runs each level's sign-off under the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := signoff-lane signoff-top signoff-reset signoff-epoch epoch-reference-equiv scan-shift-epoch four-state-epoch \
  block-checks-epoch shares-epoch ir-share-epoch handoff-epoch handoff-check-epoch abstract-check-epoch

RECOVERY_SIGNOFF_STEPS := signoff-recovery-lane signoff-recovery-top scan-shift-recovery four-state-recovery \
  block-checks-recovery shares-recovery ir-share-recovery handoff-recovery handoff-check-recovery abstract-check-recovery

.PHONY: signoff signoff-release-1.1 views gray-buses-epoch $(SIGNOFF_STEPS) $(RECOVERY_SIGNOFF_STEPS)
signoff: recovery-layouts
	@failed=""; \
	for step in $(RECOVERY_SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; false; else echo "make signoff: every step passed"; fi

signoff-release-1.1: views reset-eco reset-views epoch-eco
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; false; else echo "make signoff: every step passed"; fi

views: route-lane lane-routed-views route-top eco-top $(TOP_GDS) top-views

signoff-lane:
	signoff run signoff/pcs_lane.toml -D build=$(BUILD_DIR) --out $(SIGNOFF_DIR)/pcs_lane $(SIGNOFF_FLAGS)

signoff-top:
	signoff run signoff/pcs_top.toml -D build=$(BUILD_DIR) --out $(SIGNOFF_DIR)/pcs_top $(SIGNOFF_FLAGS)

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift SCAN_STAGE=6_final SCAN_TOP_RESULTS=$(TOP_FINAL) SCAN_DIR=$(BUILD_DIR)/scan_final

# BLOCK CHECKS AND HAND-OFF
include scripts/checks.mk
include flow/handoff.mk
include flow/patched_source.mk
include flow/elastic_reset.mk
include flow/link_epoch.mk
include flow/link_epoch_reference.mk
include flow/port_fixes.mk
include flow/recovery.mk
include scripts/breakdown.mk

# RELEASE 1.1 CHECKS
# Each check of the ECO layout is the release target with the layout, the design description
# and the result folders pointed at release 1.1. The hand-off check finds each level's sign-off
# report under one folder, where the top's is that of the ECO top.
EPOCH_SIGNOFF_DIR = $(EPOCH_DIR)/signoff
EPOCH_SETTINGS = TOP_FINAL=$(EPOCH_RESULTS) TOP_GDS=$(EPOCH_RESULTS)/pcs_top.gds ROUTED_TOP=$(EPOCH_RESULTS) \
  TOP_LAYOUT=$(EPOCH_RESULTS)/6_final.odb TOP_VIEWS=$(EPOCH_DIR)/views_routed TOP_SHIFT_VIEWS=$(EPOCH_DIR)/views_shift \
  FLAT_DIR=$(EPOCH_DIR)/flat SHARES_DIR=$(EPOCH_DIR)/shares PIN_ORDERS=$(EPOCH_DIR)/pin_orders \
  HANDOFF_SDC=$(EPOCH_DIR)/handoff_sdc HANDOFF=$(EPOCH_DIR)/handoff HANDOFF_CHECK_DIR=$(EPOCH_DIR)/handoff_check \
  SIGNOFF_DIR=$(EPOCH_SIGNOFF_DIR) TOP_IR_REPORT=$(SIGNOFF_DIR)/pcs_top_link_epoch/report.json \
  LANE_FINAL=$(RESET_RESULTS) ROUTED_LANE=$(RESET_RESULTS) SCAN_LANE_RESULTS=$(RESET_RESULTS) \
  LANE_VIEWS_FINAL=$(RESET_VIEWS) LANE_SHIFT_VIEWS=$(RESET_SHIFT_VIEWS) \
  LANE_IR_REPORT=$(SIGNOFF_DIR)/pcs_lane_elastic_reset/report.json
epoch_make = $(MAKE) --no-print-directory $(EPOCH_SETTINGS) $(1)

signoff-reset: epoch-source
	signoff run signoff/pcs_lane_elastic_reset.toml -D build=$(BUILD_DIR) --out $(SIGNOFF_DIR)/pcs_lane_elastic_reset $(SIGNOFF_FLAGS)

signoff-epoch: epoch-source epoch-reference
	signoff run signoff/pcs_top_link_epoch.toml -D build=$(BUILD_DIR) --out $(SIGNOFF_DIR)/pcs_top_link_epoch $(SIGNOFF_FLAGS)

scan-shift-epoch:
	$(call epoch_make,scan-shift SCAN_STAGE=6_final SCAN_TOP_RESULTS=$(EPOCH_RESULTS) SCAN_DIR=$(EPOCH_DIR)/scan_final)

four-state-epoch: epoch-source
	$(MAKE) --no-print-directory four-state FOUR_STATE_DESIGN=$(EPOCH_SOURCE)/design.json FOUR_STATE_DIR=$(EPOCH_DIR)/four_state

block-checks-epoch gray-buses-epoch shares-epoch ir-share-epoch handoff-epoch:
	$(call epoch_make,$(patsubst %-epoch,%,$@))

handoff-check-epoch:
	mkdir -p $(EPOCH_SIGNOFF_DIR)
	ln -sfn ../../signoff/pcs_lane_elastic_reset $(EPOCH_SIGNOFF_DIR)/pcs_lane
	ln -sfn ../../signoff/pcs_top_link_epoch $(EPOCH_SIGNOFF_DIR)/pcs_top
	$(call epoch_make,handoff-check)

# Both ECO levels keep the released abstracts and pin orders, so the chip's floorplan and the
# top's lane sites stay as they are. ABSTRACT_CASE names a sed script in tests/cases that damages
# a copy of the ECO levels' files, and the target must then fail.
ABSTRACT_DIR = $(EPOCH_DIR)/abstract
abstract-check-epoch: $(TOP_VIEWS)/pcs_top.lef $(PIN_ORDERS)/pcs_top_pins.txt $(LANE_ROUTED_VIEWS)/pcs_lane.lef $(PIN_ORDERS)/pcs_lane_pins.txt
	$(call epoch_make,$(EPOCH_DIR)/views_routed/pcs_top.lef $(EPOCH_DIR)/pin_orders/pcs_top_pins.txt $(EPOCH_DIR)/pin_orders/pcs_lane_pins.txt)
	$(MAKE) --no-print-directory $(RESET_VIEWS)/pcs_lane.lef
	mkdir -p $(ABSTRACT_DIR)
	sed -f $(or $(ABSTRACT_CASE),/dev/null) $(EPOCH_DIR)/views_routed/pcs_top.lef > $(ABSTRACT_DIR)/pcs_top.lef
	sed -f $(or $(ABSTRACT_CASE),/dev/null) $(EPOCH_DIR)/pin_orders/pcs_top_pins.txt > $(ABSTRACT_DIR)/pcs_top_pins.txt
	sed -f $(or $(ABSTRACT_CASE),/dev/null) $(RESET_VIEWS)/pcs_lane.lef > $(ABSTRACT_DIR)/pcs_lane.lef
	sed -f $(or $(ABSTRACT_CASE),/dev/null) $(EPOCH_DIR)/pin_orders/pcs_lane_pins.txt > $(ABSTRACT_DIR)/pcs_lane_pins.txt
	REFERENCE_LEF=$(TOP_VIEWS)/pcs_top.lef LEF=$(ABSTRACT_DIR)/pcs_top.lef \
	  REFERENCE_PINS=$(PIN_ORDERS)/pcs_top_pins.txt PINS=$(ABSTRACT_DIR)/pcs_top_pins.txt tclsh scripts/compare_abstracts.tcl
	REFERENCE_LEF=$(LANE_ROUTED_VIEWS)/pcs_lane.lef LEF=$(ABSTRACT_DIR)/pcs_lane.lef \
	  REFERENCE_PINS=$(PIN_ORDERS)/pcs_lane_pins.txt PINS=$(ABSTRACT_DIR)/pcs_lane_pins.txt tclsh scripts/compare_abstracts.tcl

# FOUR-STATE SIMULATION
# Two bench runs in the four-state simulator, where unknown control outputs after reset and
# the latency assertions of the top are checked.
.PHONY: four-state
four-state:
	$(call four_state,resets,+test=resets +seed=5)
	$(call four_state,line_errors,+test=line_errors +seed=3)
	$(call four_state,resets_random_start,+test=resets +seed=9 $(FOUR_STATE_RANDOM_START))

# SCAN SHIFT
# The netlists of one saved stage (SCAN_STAGE, by default the placed one, 6_final for the
# routed layout) are shifted through every chain in scan mode: the lane alone, the top with
# empty lanes, and the whole block with the lane's netlist in each lane. Each chain's length and
# inversion are listed from the same database, so a netlist under test never predicts its own
# result. SCAN_CROSSED="chain:position chain:position" crosses two links of the lane's netlist,
# and the target must then fail.
SCAN_DIR ?= $(BUILD_DIR)/scan
SCAN_STAGE ?= $(PLACED)
SCAN_TOP_RESULTS ?= $(TOP_RESULTS)
SCAN_LANE_RESULTS ?= $(LANE_RESULTS)
SCAN_CELLS := $(SCAN_DIR)/cells.v
SCAN_LANE_NETLIST := $(SCAN_DIR)/pcs_lane.v
ifneq ($(SCAN_CROSSED),)
SCAN_LANE_NETLIST := $(SCAN_DIR)/pcs_lane_crossed.v
endif

include tools/scan_shift.mk

.PHONY: scan-shift $(SCAN_DIR)/pcs_lane_crossed.v
scan-shift: $(SCAN_CELLS) $(SCAN_LANE_NETLIST) $(SCAN_DIR)/pcs_top.v $(SCAN_DIR)/pcs_lane.chains $(SCAN_DIR)/pcs_block.chains
	$(call scan_shift,lane,$(SCAN_LANE_NETLIST),$(SCAN_DIR)/pcs_lane.chains)
	$(call scan_shift,top,tb/scan/pcs_lane_box.v $(SCAN_DIR)/pcs_top.v,$(SCAN_DIR)/pcs_block.chains,+own_chains,SCAN_TOP)
	$(call scan_shift,block,$(SCAN_LANE_NETLIST) $(SCAN_DIR)/pcs_top.v,$(SCAN_DIR)/pcs_block.chains,,SCAN_TOP)

# The Liberty reader skips the clock gate and the tap cell, which the bench models itself.
$(SCAN_CELLS): $(SLOW_LIBS)
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
	  > $(@D)/cells.log 2>&1 || (tail -5 $(@D)/cells.log; false)

$(SCAN_DIR)/pcs_lane.v: $(SCAN_LANE_RESULTS)/$(SCAN_STAGE).odb
	mkdir -p $(@D)
	$(call layout_script,flow/scripts/write_netlist.tcl,ODB=$< DROP_PORTS= NETLIST=$@)

$(SCAN_DIR)/pcs_top.v: $(SCAN_TOP_RESULTS)/$(SCAN_STAGE).odb
	mkdir -p $(@D)
	$(call layout_script,flow/scripts/write_netlist.tcl,ODB=$< DROP_PORTS= NETLIST=$@)

$(SCAN_DIR)/pcs_lane.chains: $(SCAN_LANE_RESULTS)/$(SCAN_STAGE).odb scripts/scan_chains.tcl
	mkdir -p $(@D)
	$(call layout_script,scripts/scan_chains.tcl,ODB=$< REPORT=$(SCAN_DIR)/pcs_lane_chains.txt CHAINS=$@)
	grep -h "^Scan" $(BUILD_DIR)/scan_chains.tcl.log

$(SCAN_DIR)/pcs_block.chains: $(SCAN_TOP_RESULTS)/$(SCAN_STAGE).odb $(SCAN_DIR)/pcs_lane.chains scripts/scan_chains.tcl
	$(call layout_script,scripts/scan_chains.tcl,ODB=$< LANE_CHAINS=$(SCAN_DIR)/pcs_lane.chains REPORT=$(SCAN_DIR)/pcs_top_chains.txt CHAINS=$@)
	grep -h "^Scan" $(BUILD_DIR)/scan_chains.tcl.log

$(SCAN_DIR)/pcs_lane_crossed.v: $(SCAN_LANE_RESULTS)/$(SCAN_STAGE).odb $(SCAN_DIR)/pcs_lane.chains scripts/scan_cross_links.tcl
	$(call layout_script,scripts/scan_cross_links.tcl,ODB=$< LISTING=$(SCAN_DIR)/pcs_lane_chains.txt LINKS="$(SCAN_CROSSED)" NETLIST=$@)
	grep -h "^Scan links" $(BUILD_DIR)/scan_cross_links.tcl.log

# MODELS
model:
	command -v rumur > /dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	$(MAKE) -C model

clean:
	rm -rf $(LANE) $(TOP)
