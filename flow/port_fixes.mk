# RELEASE 1.3: PORT FIXES
# The patches under eco/port_fixes are applied after those of release 1.1, to a copy of rtl/ and
# tb/ of their own, and both levels are synthesized from that copy with the released scripts.
# Release 1.3 is laid out by release 1.2's flow (flow/recovery.mk) from these two netlists.
FIXES_DIR := $(BUILD_DIR)/port_fixes
FIXES_SOURCE := $(FIXES_DIR)/source
FIXES_PATCHES := $(EPOCH_PATCHES) $(wildcard eco/port_fixes/*.patch)
FIXES_LANE_RTL := $(patsubst %,$(FIXES_SOURCE)/%,$(LANE_RTL))
FIXES_TOP_RTL := $(patsubst %,$(FIXES_SOURCE)/%,$(filter rtl/%,$(TOP_RTL)))
FIXES_LANE_SYNTH := $(FIXES_DIR)/lane_synth/pcs_lane.v
FIXES_TOP_SYNTH := $(FIXES_DIR)/top_synth/pcs_top.v

.PHONY: fixes-source fixes-synth function-fixes
fixes-source: $(FIXES_SOURCE)/design.json
fixes-synth: $(FIXES_LANE_SYNTH) $(FIXES_TOP_SYNTH)

$(FIXES_SOURCE)/design.json: design.json designs/pcs_lane.json $(FIXES_PATCHES) $(wildcard rtl/*/*.v) $(wildcard tb/*.sv tb/*/*.v) scripts/patch_design.py eco/link_epoch/bench_runs.txt
	rm -rf $(FIXES_DIR)/patched
	mkdir -p $(FIXES_DIR)/patched $(FIXES_SOURCE)
	cp -r rtl tb $(FIXES_DIR)/patched/
	for patch in $(FIXES_PATCHES); do patch -d $(FIXES_DIR)/patched -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; done
	cd $(FIXES_DIR)/patched && for file in $$(find rtl tb -type f); do \
	  cmp -s $$file ../source/$$file || { mkdir -p ../source/$$(dirname $$file); cp $$file ../source/$$file; }; done
	python3 scripts/patch_design.py designs/pcs_lane.json $(FIXES_SOURCE) eco/link_epoch/bench_runs.txt > $(FIXES_SOURCE)/pcs_lane.json
	python3 scripts/patch_design.py design.json $(FIXES_SOURCE) eco/link_epoch/bench_runs.txt > $@

$(FIXES_SOURCE)/rtl/%.v: $(FIXES_SOURCE)/design.json
	@test -f $@

$(FIXES_LANE_SYNTH): $(FIXES_LANE_RTL) $(LANE_SDC) constraints/pcs_lane_crossings.tcl $(SHARED_SDC) tools/synthesize.tcl
	$(call synthesize,pcs_lane,$(FIXES_LANE_RTL),$(LANE_SDC),$(FIXES_DIR)/lane_synth)

# The top is built against the released lane's placed view, whose pins and arcs the new lane keeps.
$(FIXES_TOP_SYNTH): $(FIXES_TOP_RTL) $(TOP_SDC) constraints/pcs_top_crossings.tcl $(SHARED_SDC) tools/synthesize.tcl $(LANE_VIEW)
	$(call synthesize,pcs_top,$(FIXES_TOP_RTL),$(TOP_SDC),$(FIXES_DIR)/top_synth,pcs_lane,$(SRAM_LIB) $(LANE_VIEW),$(SRAM_LEF) $(LANE_ABSTRACT))

# FUNCTION
# The bench, mutants and coverage of release 1.3, judged by sign-off on the patched copy.
function-fixes: fixes-source
	signoff run signoff/pcs_top_recovery.toml -D build=$(BUILD_DIR) --only design,bench,mutants,coverage \
	  --out $(FIXES_DIR)/function
