# RELEASE 1.1: PATCHED SOURCE
# Release 1.0 stays as built above. The patches under eco/link_epoch (the top) and
# eco/elastic_reset (the lane) are applied to a copy of rtl/ and tb/ in the build folder, with
# design descriptions that name the copy, and each level's ECO starts from its released routed
# database. A file of the copy is rewritten only where its content changes, so a bench patch
# alone does not redo the synthesis and the ECOs.
EPOCH_DIR := $(BUILD_DIR)/link_epoch
EPOCH_SOURCE := $(EPOCH_DIR)/source
EPOCH_PATCHES := $(wildcard eco/link_epoch/*.patch) $(wildcard eco/elastic_reset/*.patch)

.PHONY: epoch-source
epoch-source: $(EPOCH_SOURCE)/design.json

$(EPOCH_SOURCE)/design.json: design.json designs/pcs_lane.json $(EPOCH_PATCHES) $(wildcard rtl/*/*.v) $(wildcard tb/*.sv tb/*/*.v) scripts/patch_design.py eco/link_epoch/bench_runs.txt
	rm -rf $(EPOCH_DIR)/patched
	mkdir -p $(EPOCH_DIR)/patched $(EPOCH_SOURCE)
	cp -r rtl tb $(EPOCH_DIR)/patched/
	for patch in $(EPOCH_PATCHES); do patch -d $(EPOCH_DIR)/patched -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; done
	cd $(EPOCH_DIR)/patched && for file in $$(find rtl tb -type f); do \
	  cmp -s $$file ../source/$$file || { mkdir -p ../source/$$(dirname $$file); cp $$file ../source/$$file; }; done
	python3 scripts/patch_design.py designs/pcs_lane.json $(EPOCH_SOURCE) eco/link_epoch/bench_runs.txt > $(EPOCH_SOURCE)/pcs_lane.json
	python3 scripts/patch_design.py design.json $(EPOCH_SOURCE) eco/link_epoch/bench_runs.txt > $@

# The copy's files are made with the design description, and keep their dates while unchanged.
$(EPOCH_SOURCE)/rtl/%.v: $(EPOCH_SOURCE)/design.json
	@test -f $@
