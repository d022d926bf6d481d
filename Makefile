SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
THREADS = 4

# Flops are mapped to DFFHQN so that each has a scan twin (SDFH). The
# platform sets DONT_USE_CELLS itself, so the list goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# One ORFS run of a level: $(1) level, $(2) targets
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(DONT_USE)' \
	$(2)

results = $(BUILD)/$(1)/results/asap7/$(1)/base

# Checks of a placed level and reports of a stage: $(1) level, $(2) database or stage
place_checks = $(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/lib/place_checks.tcl \
		RUN_LOG_NAME_STEM=3_9_place_checks PLACED_ODB=$(2)) && \
	python3 scripts/check_floorplan.py $(1) $(call results,$(1))/$(2)
stage_report = $(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/lib/stage_report.tcl \
		RUN_LOG_NAME_STEM=$(2)_report REPORT_STAGE=$(2)) && \
	cat $(BUILD)/$(1)/reports/asap7/$(1)/base/$(2)_summary.txt

# Hand-off views of a routed level for the top, one corner per session: $(1) level, $(2) corner.
# These and the reports of a routed level read what <level>-gds built and do not rebuild it.
VIEWS := $(BUILD)/views
views = $(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl \
		RUN_LOG_NAME_STEM=7_views_$(2) VIEW_CORNER=$(2) VIEW_DIR=$(VIEWS))
all_views = $(call views,$(1),slow) && $(call views,$(1),typical) && $(call views,$(1),fast)

# Picture of a routed level: $(1) level
picture = openroad -python -exit -no_splash scripts/layout_picture.py \
	$(call results,$(1))/6_final.odb runs/$(1)_final.png

.PHONY: help
help:
	@echo "per level (slice, switch): <level>-synth -floorplan -place -cts -route -gds -views"
	@echo "                           <level>-check -report -cts-report -grt-report -final-report"
	@echo "                           <level>-picture -clean"
	@echo "early     signoff --early on both placed levels"
	@echo "ci-place  drp_slice through global placement, with its checks"

# ==== drp_slice ==============================================================

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-gds slice-views
.PHONY: slice-check slice-report slice-cts-report slice-grt-report slice-final-report
.PHONY: slice-picture slice-clean
slice-synth:
	$(call orfs,drp_slice,synth)
slice-floorplan:
	$(call orfs,drp_slice,floorplan)
slice-place:
	$(call orfs,drp_slice,place)
slice-cts:
	$(call orfs,drp_slice,cts)
slice-route:
	$(call orfs,drp_slice,route)
slice-gds:
	$(call orfs,drp_slice,finish)
slice-check: slice-place
	$(call place_checks,drp_slice,3_place.odb)
slice-report: slice-place
	$(call stage_report,drp_slice,3_place)
slice-cts-report: slice-cts
	$(call stage_report,drp_slice,4_cts)
slice-grt-report: slice-cts
	$(call orfs,drp_slice,$(call results,drp_slice)/5_1_grt.odb)
	$(call stage_report,drp_slice,5_1_grt)
slice-final-report:
	$(call stage_report,drp_slice,6_final)
slice-views:
	$(call all_views,drp_slice)
slice-picture:
	$(call picture,drp_slice)
slice-clean:
	rm -rf $(BUILD)/drp_slice/{logs,objects,reports,results}
	rm -f $(addprefix $(VIEWS)/drp_slice,.lef .v $(foreach corner,slow typical fast,_$(corner).lib _$(corner).spef))

# ==== drp_switch =============================================================

.PHONY: switch-synth switch-floorplan switch-place switch-cts switch-route switch-gds switch-views
.PHONY: switch-check switch-report switch-cts-report switch-grt-report switch-final-report
.PHONY: switch-picture switch-clean
switch-synth:
	$(call orfs,drp_switch,synth)
switch-floorplan:
	$(call orfs,drp_switch,floorplan)
switch-place:
	$(call orfs,drp_switch,place)
switch-cts:
	$(call orfs,drp_switch,cts)
switch-route:
	$(call orfs,drp_switch,route)
switch-gds:
	$(call orfs,drp_switch,finish)
switch-check: switch-place
	$(call place_checks,drp_switch,3_place.odb)
switch-report: switch-place
	$(call stage_report,drp_switch,3_place)
switch-cts-report: switch-cts
	$(call stage_report,drp_switch,4_cts)
switch-grt-report: switch-cts
	$(call orfs,drp_switch,$(call results,drp_switch)/5_1_grt.odb)
	$(call stage_report,drp_switch,5_1_grt)
switch-final-report:
	$(call stage_report,drp_switch,6_final)
switch-views:
	$(call all_views,drp_switch)
switch-picture:
	$(call picture,drp_switch)
switch-clean:
	rm -rf $(BUILD)/drp_switch/{logs,objects,reports,results}
	rm -f $(addprefix $(VIEWS)/drp_switch,.lef .v $(foreach corner,slow typical fast,_$(corner).lib _$(corner).spef))

# ==== early sign-off checks ==================================================

# Each level is judged on the newest of its placed database, its globally
# placed database and its synthesized netlist, and both levels are judged even
# when the first fails. A level with none of them fails.
early_input = $$(ls -t $(addprefix $(call results,$(1))/,3_place.odb 3_3_place_gp.odb 1_2_yosys.v) \
	2>/dev/null | head -n 1)

.PHONY: early
early:
	status=0; \
	for level in drp_slice drp_switch; do \
		input=$(call early_input,$$level); \
		signoff run signoff/$$level.toml --early $${input:-$(BUILD)/$$level/nothing-built} || status=1; \
	done; \
	exit $$status

# ==== CI: drp_slice through global placement =================================

.PHONY: ci-place
ci-place:
	$(call orfs,drp_slice,$(call results,drp_slice)/3_3_place_gp.odb)
	$(call place_checks,drp_slice,3_3_place_gp.odb)

# ==== models, top level and sign-off =========================================

include model/model.mk
include flow/civet_drp/civet_drp.mk
include flow/drp_slice/eco.mk flow/drp_slice/eco_b0.mk
include flow/drp_switch/eco.mk flow/drp_switch/eco_b0.mk
include flow/civet_drp/eco.mk flow/civet_drp/eco_b0.mk
-include flow/signoff.mk
-include flow/eco.mk
-include flow/handoff.mk

# ==== formal proofs ==========================================================

.PHONY: formal
formal:
	sby -f -d $(BUILD)/formal/drp_switch_match formal/drp_switch_match.sby

# ==== CI =====================================================================
# CI judges the slice on its globally placed database and the other levels on
# their synthesized netlists.

.PHONY: ci top-synth-ci early-slice early-switch early-top fourstate
ci:
	python3 scripts/ci.py

# The top synthesized with its partitions as black boxes, so that CI needs no
# partition views.
top-synth-ci: $(TOP_PORTS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/flow/civet_drp/config.mk WORK_HOME=$(BUILD)/ci/civet_drp \
		NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' \
		SYNTH_BLACKBOXES='drp_slice drp_switch' ADDITIONAL_LIBS= ADDITIONAL_LEFS= \
		SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES)' FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES)' \
		$(BUILD)/ci/civet_drp/results/asap7/civet_drp/base/1_2_yosys.v

early-slice:
	signoff run signoff/drp_slice.toml --early $(call results,drp_slice)/3_3_place_gp.odb \
		--out $(BUILD)/ci/early_drp_slice
early-switch:
	signoff run signoff/drp_switch.toml --early $(call results,drp_switch)/1_2_yosys.v \
		--out $(BUILD)/ci/early_drp_switch
early-top:
	signoff run signoff/civet_drp.toml --early $(BUILD)/ci/civet_drp/results/asap7/civet_drp/base/1_2_yosys.v \
		--out $(BUILD)/ci/early_civet_drp

fourstate:
	bash scripts/fourstate.sh
