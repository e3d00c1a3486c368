# SYNTHESIS
# gatesyn runs tools/synthesize.tcl, which takes its settings from the environment.
SYNTH_TOOL := gatesyn

# synthesize(top, sources, sdc, output folder, black boxes)
define synthesize
	mkdir -p $(4)
	SYNTH_TOP=$(1) SYNTH_SOURCES="$(abspath $(2))" SYNTH_SDC=$(abspath $(3)) SYNTH_BLACKBOXES="$(5)" \
	SYNTH_NETLIST=$(abspath $(4))/$(1).v SYNTH_REPORTS=$(abspath $(4)) SYNTH_STAGES=$(abspath $(4))/stages \
	SYNTH_LIBS="$(SLOW_LIBS) $(6)" SYNTH_LEFS="$(CELL_LEFS) $(7)" TECH_LEF=$(TECH_LEF) NUM_CORES=$(NUM_CORES) \
	$(SYNTH_TOOL) $(PROJECT_DIR)/tools/synthesize.tcl > $(4)/synthesize.log 2>&1 \
	  || (tail -20 $(4)/synthesize.log; false)
	grep -h "FLOW-040\|FLOW-042" $(4)/synthesize.log || true
endef

# LAYOUT
# The stock flow runs on laypnr. DFFHQx4 has no scan twin, and the platform sets its own list
# of barred cells, so the whole list goes on the command line.
LAYOUT_TOOL := $(shell command -v laypnr)
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# laypnr's hold repair pads ends that already meet the margin, as an allowance for crosstalk that
# no limit of this block asks for. In the top's ECO that took 3,369 buffers (R18), some of them
# on the paths of setup-critical inputs, so the ECO repairs only the ends that miss.
LAYOUT_HOLD_OPTIONS := -hold_missed_only

# layout(design, targets, settings): the flow's own targets, with the synthesized netlist taken
# as made
define layout
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(abspath $(BUILD_DIR))/$(1) OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" $(3) \
	  -o $(abspath $(BUILD_DIR))/$(1)/results/asap7/$(1)/base/1_2_yosys.v \
	  -o $(abspath $(BUILD_DIR))/$(1)/results/asap7/$(1)/base/1_2_yosys.sdc $(2)
endef

# layout_script(script, variables): one of the project's own scripts in a layout session
define layout_script
	@echo "layout script $(1)"
	@$(2) $(LAYOUT_TOOL) -exit -no_init -threads $(NUM_CORES) $(1) > $(BUILD_DIR)/$(notdir $(1)).log 2>&1 \
	  || (tail -5 $(BUILD_DIR)/$(notdir $(1)).log; false)
	@grep -h "^check_" $(BUILD_DIR)/$(notdir $(1)).log || true
endef

# EQUIVALENCE
empty :=
space := $(empty) $(empty)
comma := ,

# equivalence(top, sources, netlist, folder, clocks, synthesis stages): the netlist against
# the RTL, with scan held off and the stitched scan outputs left out on both sides. eqcheck
# refuses paths through links and inputs in its own folder, so it runs in the real folder.
EQUIV_TOOL := eqcheck

define equivalence
	rm -rf $(4)
	mkdir -p $(4)/in
	$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  -o $(4)/in/ref.v --findings $(4)/in/ref.found $(2) > $(4)/ref.log 2>&1
	cp $(3) $(4)/in/netlist.v
	cp -r $(6) $(4)/in/stages
	( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(5))]"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'" ) > $(4)/job.yaml
	cd $$(realpath $(4)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep "Verdict" eqcheck.out | cut -c1-160; exit $$status
endef


# TREE OPTIONS
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. At the top it also aims
# the slew at the register pins below its own default, since the leaves set the clock slew that
# sign-off judges at TT (57.5 ps of 60 in R18).
LANE_CTS_OPTIONS := -max_skew 30
TOP_CTS_OPTIONS := -max_skew 30 -max_sink_slew 40
LANE_BACK_END_SETTINGS := LAYOUT_CTS_OPTIONS="$(LANE_CTS_OPTIONS)"

# HOLD REPAIR
# laypnr's hold repair pads every end that meets a margin of 0 or more by up to 3% of the area,
# as an allowance for crosstalk. After global routing that took 1,900 cells beyond the misses,
# on estimated wires. A margin just under 0 turns the padding off, so the tree and route stages
# repair only the misses, and the ECO sets the sign-off margin on extracted parasitics.
TOP_EARLY_HOLD_MARGIN := -0.1

# From the tree on, the top's hold repair may use the kit's delay cells (HB1xp67 to HB4xp67),
# which the platform's *xp* pattern bars with the other weak cells. The pattern is split by the
# cells' first letters so that every other cell it named stays barred. The settings below follow
# the flow's own on make's command line, so this list takes the place of LAYOUT_DONT_USE there.
TOP_BACK_END_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# TOP BACK END
# The top's tree stage runs the hook in tools/hooks first, which sets laypnr's own options and then
# sources the top's tree script.
TOP_BACK_END_HOOKS := tools/hooks/top_cts.tcl
TOP_BACK_END_SETTINGS := PRE_CTS_TCL=$(PROJECT_DIR)/tools/hooks/top_cts.tcl TOP_CTS_TCL=$(PROJECT_DIR)/flow/pcs_top/cts.tcl \
  LAYOUT_CTS_OPTIONS="$(TOP_CTS_OPTIONS)" DONT_USE_CELLS="$(TOP_BACK_END_DONT_USE)" \
  HOLD_SLACK_MARGIN=$(TOP_EARLY_HOLD_MARGIN) SHIFT_HOLD_SLACK_MARGIN=$(TOP_EARLY_HOLD_MARGIN)

# RELEASE 1.2
# layout_in(design, config folder, work folder, targets, settings): the flow's own targets for a
# design whose configuration and build folder are not the released ones
define layout_in
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/$(2)/config.mk \
	  WORK_HOME=$(abspath $(3)) OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" $(5) \
	  -o $(abspath $(3))/results/asap7/$(1)/base/1_2_yosys.v \
	  -o $(abspath $(3))/results/asap7/$(1)/base/1_2_yosys.sdc $(4)
endef

# The lane's hold repair of release 1.2 may use the kit's delay cells from the tree on, as the
# top's does, because a BUFx2 gives 12 ps at FF where a delay cell of the same area gives 20 to 37.
LANE_RECOVERY_BACK_END_SETTINGS := LAYOUT_CTS_OPTIONS="$(LANE_CTS_OPTIONS)" DONT_USE_CELLS="$(TOP_BACK_END_DONT_USE)"

# The top's tree and global route stages of release 1.2 repair only the ends that miss hold, as
# the ECO does (hooks/repair_misses_only.tcl): the tree stage runs hooks/recovery_top_cts.tcl and
# the route stage hooks/recovery_top_route.tcl, which then source the top's own scripts.
RECOVERY_TOP_BACK_END_HOOKS := tools/hooks/repair_misses_only.tcl tools/hooks/recovery_top_cts.tcl tools/hooks/recovery_top_route.tcl
RECOVERY_TOP_BACK_END_SETTINGS := $(TOP_BACK_END_SETTINGS) PRE_CTS_TCL=$(PROJECT_DIR)/tools/hooks/recovery_top_cts.tcl \
  PRE_GLOBAL_ROUTE_TCL=$(PROJECT_DIR)/tools/hooks/recovery_top_route.tcl TOP_ROUTE_TCL=$(PROJECT_DIR)/flow/pcs_top/route.tcl \
  LAYOUT_HOLD_OPTIONS="$(LAYOUT_HOLD_OPTIONS)"
