# BLOCK CHECKS
# Timing, Gray pointer buses and clock trees of the whole routed block, with the lane's routed
# netlist and parasitics in each of the eight instances. ROUTED_DIR names the build tree that
# holds both routed levels, and every result goes to FLAT_DIR. FLAT_CASE names one of the bad
# inputs in tests/cases, which must make its target fail.
ROUTED_DIR ?= $(BUILD_DIR)
FLAT_DIR ?= $(BUILD_DIR)/flat
ROUTED_LANE := $(ROUTED_DIR)/pcs_lane/results/asap7/pcs_lane/base
ROUTED_TOP := $(ROUTED_DIR)/pcs_top/results/asap7/pcs_top/$(TOP_FINAL_VARIANT)

FLAT_TOP_NETLIST = $(ROUTED_TOP)/6_final.v
FLAT_LANE_NETLIST = $(ROUTED_LANE)/6_final.v
FLAT_TOP_SPEF = $(ROUTED_TOP)/6_final.spef
FLAT_LANE_SPEF = $(ROUTED_LANE)/6_final.spef
FLAT_FUNC_SDC = constraints/pcs_top_func.sdc
FLAT_SHIFT_SDC = constraints/pcs_top_shift.sdc
FLAT_LANE_CONSTRAINTS = constraints/pcs_lane_crossings.tcl
FLAT_LIMITS =

ifneq ($(FLAT_CASE),)
include $(FLAT_CASE)
endif

FLAT_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)
FLAT_SLOW := LIB_FILES="$(SLOW_LIBS) $(SRAM_LIB)" CORNER_NAME=slow
FLAT_FAST := LIB_FILES="$(FAST_LIBS) $(SRAM_LIB)" CORNER_NAME=fast
FLAT_BLOCK = LEF_FILES="$(FLAT_LEFS)" TOP_NETLIST=$(FLAT_TOP_NETLIST) LANE_NETLIST=$(FLAT_LANE_NETLIST) \
  TOP_SPEF=$(FLAT_TOP_SPEF) LANE_SPEF=$(FLAT_LANE_SPEF) LIMITS=$(FLAT_LIMITS)
FLAT_FUNC = MODE=func SDC=$(FLAT_FUNC_SDC) LANE_CONSTRAINTS=$(FLAT_LANE_CONSTRAINTS)
FLAT_SHIFT = MODE=shift SDC=$(FLAT_SHIFT_SDC) LANE_CONSTRAINTS=

.PHONY: flat-timing gray-buses clocks block-checks
.PHONY: flat-func-slow flat-func-fast flat-shift-slow flat-shift-fast

block-checks:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k flat-timing gray-buses clocks

# FLAT TIMING
# Setup and hold of both modes at both corners, one corner a session. The func runs also judge
# the top's ports by interface, and the shift runs every scan chain link. Every run goes ahead
# when another fails, so that all four summaries are written.
flat-timing:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k flat-func-slow flat-func-fast flat-shift-slow flat-shift-fast

flat-func-slow flat-func-fast flat-shift-slow flat-shift-fast: | $(FLAT_DIR)

flat-func-slow:
	$(call layout_script,scripts/flat_timing.tcl,$(FLAT_SLOW) $(FLAT_FUNC) $(FLAT_BLOCK) REPORT=$(FLAT_DIR)/timing_func_slow.txt)

flat-func-fast:
	$(call layout_script,scripts/flat_timing.tcl,$(FLAT_FAST) $(FLAT_FUNC) $(FLAT_BLOCK) REPORT=$(FLAT_DIR)/timing_func_fast.txt)

flat-shift-slow:
	$(call layout_script,scripts/flat_timing.tcl,$(FLAT_SLOW) $(FLAT_SHIFT) $(FLAT_BLOCK) REPORT=$(FLAT_DIR)/timing_shift_slow.txt)

flat-shift-fast:
	$(call layout_script,scripts/flat_timing.tcl,$(FLAT_FAST) $(FLAT_SHIFT) $(FLAT_BLOCK) REPORT=$(FLAT_DIR)/timing_shift_fast.txt)

$(FLAT_DIR):
	mkdir -p $@

# GRAY POINTER BUSES
# Delay and bit-to-bit skew of the 32 pointer buses in the whole block at both corners. The two
# corners' lines make the hand-off report.
gray-buses: | $(FLAT_DIR)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k gray-buses-slow gray-buses-fast; \
	  status=$$?; cat $(FLAT_DIR)/gray_buses_slow.txt $(FLAT_DIR)/gray_buses_fast.txt > $(FLAT_DIR)/gray_buses.txt; \
	  cat $(FLAT_DIR)/gray_buses.txt; exit $$status

.PHONY: gray-buses-slow gray-buses-fast
gray-buses-slow:
	$(call layout_script,scripts/report_gray_buses.tcl,$(FLAT_SLOW) $(FLAT_BLOCK) SDC=$(FLAT_FUNC_SDC) REPORT=$(FLAT_DIR)/gray_buses_slow.txt)

gray-buses-fast:
	$(call layout_script,scripts/report_gray_buses.tcl,$(FLAT_FAST) $(FLAT_BLOCK) SDC=$(FLAT_FUNC_SDC) REPORT=$(FLAT_DIR)/gray_buses_fast.txt)

# CLOCK TREES
# Insertion delay and skew of every domain in the whole block, by partition, at both corners.
clocks:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k clocks-slow clocks-fast

.PHONY: clocks-slow clocks-fast
clocks-slow clocks-fast: | $(FLAT_DIR)

clocks-slow:
	$(call layout_script,scripts/report_clocks.tcl,$(FLAT_SLOW) $(FLAT_BLOCK) SDC=$(FLAT_FUNC_SDC) REPORT=$(FLAT_DIR)/clocks_slow.txt)
	cat $(FLAT_DIR)/clocks_slow.txt

clocks-fast:
	$(call layout_script,scripts/report_clocks.tcl,$(FLAT_FAST) $(FLAT_BLOCK) SDC=$(FLAT_FUNC_SDC) REPORT=$(FLAT_DIR)/clocks_fast.txt)
	cat $(FLAT_DIR)/clocks_fast.txt
