# BASELINE BREAKDOWN
# Cells, area and workload power of both routed levels by class and unit, joined with the
# sign-off power runs. The defaults are the layouts and sign-off runs of release 1.1.
BREAKDOWN_RELEASE ?= $(BUILD_DIR)
BREAKDOWN_DIR ?= $(BUILD_DIR)/breakdown
BREAKDOWN_TOP_ODB ?= $(BREAKDOWN_RELEASE)/pcs_top/results/asap7/pcs_top/link_epoch/6_final.odb
BREAKDOWN_LANE_ODB ?= $(BREAKDOWN_RELEASE)/pcs_lane/results/asap7/pcs_lane/elastic_reset/6_final.odb
BREAKDOWN_TOP_POWER ?= $(BREAKDOWN_RELEASE)/signoff/pcs_top_link_epoch/power/instances.tsv
BREAKDOWN_LANE_POWER ?= $(BREAKDOWN_RELEASE)/signoff/pcs_lane_elastic_reset/power/instances.tsv
BREAKDOWN_TOP_REPORT ?= $(BREAKDOWN_RELEASE)/signoff/pcs_top_link_epoch/report.json
BREAKDOWN_LANE_REPORT ?= $(BREAKDOWN_RELEASE)/signoff/pcs_lane_elastic_reset/report.json
BREAKDOWN_LIMITS ?= signoff/pcs_top.limits.toml

# HOLD REPAIR STEPS
# The stage databases and logs of each level, from the last database before the tree to the
# final one. Each step names its label, its mode and which hold repair line of the stage log
# gives its count, or rest (see scripts/report_breakdown.tcl). The tree stage of the top has
# three such lines: the functional repair, one buffer of a setup pass that was taken back, and
# the shift repair. The link ECO's second slew repair put in one hold cell that no line counts.
BREAKDOWN_TOP_BASE ?= $(BREAKDOWN_RELEASE)/pcs_top/results/asap7/pcs_top/base
BREAKDOWN_TOP_LOGS ?= $(BREAKDOWN_RELEASE)/pcs_top/logs/asap7/pcs_top/base
BREAKDOWN_TOP_ECO_ODB ?= $(BREAKDOWN_RELEASE)/pcs_top/results/asap7/pcs_top/eco/6_final.odb
BREAKDOWN_TOP_ECO_LOG ?= $(BREAKDOWN_RELEASE)/eco.tcl.log
BREAKDOWN_TOP_LINK_LOG ?= $(BREAKDOWN_RELEASE)/apply_patch.tcl.log
BREAKDOWN_LANE_BASE ?= $(BREAKDOWN_RELEASE)/pcs_lane/results/asap7/pcs_lane/base
BREAKDOWN_LANE_LOGS ?= $(BREAKDOWN_RELEASE)/pcs_lane/logs/asap7/pcs_lane/base

BREAKDOWN_STAGES = $(BREAKDOWN_DIR)/stages
BREAKDOWN_TOP_STAGES = \
  {$(BREAKDOWN_STAGES)/pcs_top_base_3_place.holds - {{placement func rest}}} \
  {$(BREAKDOWN_STAGES)/pcs_top_base_4_1_cts.holds $(BREAKDOWN_TOP_LOGS)/4_1_cts.log \
    {{tree func 1} {{tree, taken back} func rest} {tree shift 3}}} \
  {$(BREAKDOWN_STAGES)/pcs_top_base_5_1_grt.holds $(BREAKDOWN_TOP_LOGS)/5_1_grt.log {{{global route} func 1}}} \
  {$(BREAKDOWN_STAGES)/pcs_top_eco_6_final.holds $(BREAKDOWN_TOP_ECO_LOG) {{ECO shift 1}}} \
  {$(BREAKDOWN_STAGES)/pcs_top_link_epoch_6_final.holds $(BREAKDOWN_TOP_LINK_LOG) \
    {{{link ECO} shift 1} {{link ECO, slew repair} {not logged} rest} {{link ECO} shift 2}}}
BREAKDOWN_LANE_STAGES = \
  {$(BREAKDOWN_STAGES)/pcs_lane_base_3_place.holds - {{placement func rest}}} \
  {$(BREAKDOWN_STAGES)/pcs_lane_base_4_1_cts.holds $(BREAKDOWN_LANE_LOGS)/4_1_cts.log {{tree func 1} {tree shift 2}}} \
  {$(BREAKDOWN_STAGES)/pcs_lane_base_5_1_grt.holds $(BREAKDOWN_LANE_LOGS)/5_1_grt.log {{{global route} func 1}}} \
  {$(BREAKDOWN_STAGES)/pcs_lane_elastic_reset_6_final.holds - {}}

# hold_list(list, database): the hold cells of one stage database. A list is made again only
# when its database changes, and a database that a later build has removed leaves its list as
# it was.
define hold_list
$(BREAKDOWN_STAGES)/$(1).holds: $(wildcard $(2))
	mkdir -p $$(@D)
	$$(call layout_script,scripts/report_breakdown.tcl,ODB=$(2) HOLD_LIST=$$@)
endef

$(eval $(call hold_list,pcs_top_base_3_place,$(BREAKDOWN_TOP_BASE)/3_place.odb))
$(eval $(call hold_list,pcs_top_base_4_1_cts,$(BREAKDOWN_TOP_BASE)/4_1_cts.odb))
$(eval $(call hold_list,pcs_top_base_5_1_grt,$(BREAKDOWN_TOP_BASE)/5_1_grt.odb))
$(eval $(call hold_list,pcs_top_eco_6_final,$(BREAKDOWN_TOP_ECO_ODB)))
$(eval $(call hold_list,pcs_top_link_epoch_6_final,$(BREAKDOWN_TOP_ODB)))
$(eval $(call hold_list,pcs_lane_base_3_place,$(BREAKDOWN_LANE_BASE)/3_place.odb))
$(eval $(call hold_list,pcs_lane_base_4_1_cts,$(BREAKDOWN_LANE_BASE)/4_1_cts.odb))
$(eval $(call hold_list,pcs_lane_base_5_1_grt,$(BREAKDOWN_LANE_BASE)/5_1_grt.odb))
$(eval $(call hold_list,pcs_lane_elastic_reset_6_final,$(BREAKDOWN_LANE_ODB)))

BREAKDOWN_TOP_LISTS = $(addprefix $(BREAKDOWN_STAGES)/pcs_top_,$(addsuffix .holds,base_3_place base_4_1_cts \
  base_5_1_grt eco_6_final link_epoch_6_final))
BREAKDOWN_LANE_LISTS = $(addprefix $(BREAKDOWN_STAGES)/pcs_lane_,$(addsuffix .holds,base_3_place base_4_1_cts \
  base_5_1_grt elastic_reset_6_final))

# CELL TABLES
$(BREAKDOWN_DIR)/pcs_top.tsv: $(BREAKDOWN_TOP_ODB) $(BREAKDOWN_TOP_LISTS) scripts/report_breakdown.tcl
	$(call layout_script,scripts/report_breakdown.tcl,ODB=$< REPORT=$@ HOLD_STAGES="$(BREAKDOWN_TOP_STAGES)")

$(BREAKDOWN_DIR)/pcs_lane.tsv: $(BREAKDOWN_LANE_ODB) $(BREAKDOWN_LANE_LISTS) scripts/report_breakdown.tcl
	$(call layout_script,scripts/report_breakdown.tcl,ODB=$< REPORT=$@ HOLD_STAGES="$(BREAKDOWN_LANE_STAGES)")

# JOIN WITH POWER
.PHONY: breakdown
breakdown: $(BREAKDOWN_DIR)/pcs_top.tsv $(BREAKDOWN_DIR)/pcs_lane.tsv scripts/breakdown.py
	python3 scripts/breakdown.py --top $(BREAKDOWN_DIR)/pcs_top.tsv --lane $(BREAKDOWN_DIR)/pcs_lane.tsv \
	  --top-power $(BREAKDOWN_TOP_POWER) --lane-power $(BREAKDOWN_LANE_POWER) \
	  --top-report $(BREAKDOWN_TOP_REPORT) --lane-report $(BREAKDOWN_LANE_REPORT) \
	  --limits $(BREAKDOWN_LIMITS) --output $(BREAKDOWN_DIR)/breakdown.txt
