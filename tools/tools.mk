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


# TOP BACK END
# The top's tree stage runs the hook in tools/hooks first, which sets laypnr's own options and then
# sources the top's tree script.
TOP_BACK_END_HOOKS := tools/hooks/top_cts.tcl
TOP_BACK_END_SETTINGS := PRE_CTS_TCL=$(PROJECT_DIR)/tools/hooks/top_cts.tcl TOP_CTS_TCL=$(PROJECT_DIR)/flow/pcs_top/cts.tcl
