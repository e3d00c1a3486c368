# EQUIVALENCE WITH BLACK BOXES
# boxed_equivalence(top, sources, netlist, folder, clocks, black boxes, macro libraries): the
# netlist against the RTL, with the black boxes and the macros compared at their pins. The
# macros' Liberty is read after the cells', because the first file sets the time unit. Clock
# names are quoted, since a bit of a clock bus holds brackets. With several clocks the pulse rule
# is off, so glitches and crossings are left to sign-off.
define boxed_equivalence
	rm -rf $(4)
	mkdir -p $(4)/in
	$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $(7)) $(addprefix --blackbox ,$(6)) \
	  -o $(4)/in/ref.v --findings $(4)/in/ref.found $(2) > $(4)/ref.log 2>&1 || (tail -5 $(4)/ref.log; false)
	cp $(3) $(4)/in/netlist.v
	( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(7),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(5),'$(clock)'))]"; \
	  echo "control_rule: off"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'" ) > $(4)/job.yaml
	cd $$(realpath $(4)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep "Verdict" eqcheck.out | cut -c1-160; exit $$status
endef
