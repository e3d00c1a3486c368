# SCAN SHIFT SIMULATION
# poppy runs the shift testbench on placed netlists, with cell models written from the
# kit's Liberty files and the bench's own models of the cells that those leave out.
SIM_TOOL ?= poppy
SCAN_BENCH := tb/scan/scan_shift_tb.sv
SCAN_BENCH_CELLS := tb/scan/scan_cells.v

# scan_shift(run name, netlists, chain listing, plusargs, define): one shift run. It passes
# only if the simulator exits 0, the bench prints SCAN SHIFT PASS and no error was reported.
define scan_shift
	@mkdir -p $(SCAN_DIR)/sim
	@start=$$(date +%s); \
	$(SIM_TOOL) sim --top scan_shift_tb --timescale 1ns/1ps --threads 2 --build-threads 2 \
	  --cache $(SCAN_DIR)/sim/cache_$(1) $(if $(5),-D $(5)) \
	  -v $(SCAN_CELLS) -v $(SCAN_BENCH_CELLS) $(2) $(SCAN_BENCH) \
	  +chains=$(3) $(4) > $(SCAN_DIR)/sim/$(1).log 2>&1; \
	status=$$?; \
	grep -h "^ERROR\|^FATAL" $(SCAN_DIR)/sim/$(1).log | head -8; \
	grep -h "^scan chain\|^SCAN SHIFT" $(SCAN_DIR)/sim/$(1).log | tail -20; \
	if [ $$status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/sim/$(1).log \
	  && ! grep -q "^ERROR\|^FATAL" $(SCAN_DIR)/sim/$(1).log; then \
	  echo "scan shift $(1): pass in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "scan shift $(1): FAIL (exit $$status), see $(SCAN_DIR)/sim/$(1).log"; false; \
	fi
endef
