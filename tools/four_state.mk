# FOUR-STATE SIMULATION
# poppy runs the testbench of design.json with the kit's clock gate model and an overwriting
# model of the replay SRAM, because the kit's SRAM model ORs each write into the old word.
SIM_TOOL := poppy
FOUR_STATE_DIR = $(BUILD_DIR)/four_state
FOUR_STATE_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FOUR_STATE_SRAM := tb/four_state/fakeram_256x128.v

# FOUR_STATE_DESIGN names another design description, such as that of a patched copy.
FOUR_STATE_DESIGN ?= design.json
design_field = $(shell python3 -c 'import json; design = json.load(open("$(FOUR_STATE_DESIGN)")); print($(1))')
FOUR_STATE_SOURCES = $(call design_field," ".join(design["files"] + design["bench"]["files"]))
FOUR_STATE_TOP = $(call design_field,design["bench"]["top"])
FOUR_STATE_TIMESCALE = $(call design_field,design["bench"]["timescale"])
FOUR_STATE_PERIOD = $(call design_field,design["clocks"][0]["period_ns"])

# The design's registers and memories start from random values in this run, with the bench in
# four states around it.
FOUR_STATE_RANDOM_START := --two-state=random:9 --two-state-module pcs_top

# four_state(run name, plusargs): one run of the bench. poppy exits 0 after BENCH FAIL, so the
# run passes only if it also exits 0, ends on BENCH PASS and printed no failure or error.
define four_state
	@mkdir -p $(FOUR_STATE_DIR)
	@start=$$(date +%s); \
	$(SIM_TOOL) sim --top $(FOUR_STATE_TOP) --timescale $(FOUR_STATE_TIMESCALE) \
	  --threads 2 --build-threads 2 --cache $(FOUR_STATE_DIR)/cache \
	  -v $(FOUR_STATE_CELLS) $(FOUR_STATE_SRAM) $(FOUR_STATE_SOURCES) \
	  $(2) +period_ns=$(FOUR_STATE_PERIOD) > $(FOUR_STATE_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -h "BENCH FAIL\|^ERROR" $(FOUR_STATE_DIR)/$(1).log | head -10; \
	if [ $$status -eq 0 ] && [ "$$(tail -1 $(FOUR_STATE_DIR)/$(1).log)" = "BENCH PASS" ] \
	  && ! grep -q "BENCH FAIL\|^ERROR" $(FOUR_STATE_DIR)/$(1).log; then \
	  echo "four-state $(1): pass in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "four-state $(1): FAIL (exit $$status), see $(FOUR_STATE_DIR)/$(1).log"; false; \
	fi
endef
