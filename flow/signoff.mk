# ==== sign-off ===============================================================

SIGNOFF_LEVELS := drp_slice drp_switch civet_drp
CHECK_BUILD := $(BUILD)/checks
CHECK_LOGS := $(CHECK_BUILD)/logs
SIGNOFF_SUMMARY := $(CHECK_BUILD)/summary.txt

# One step of make signoff: $(1) name, $(2) command. The step always
# succeeds, so that every later step still runs, and its verdict goes to the
# summary with the last line of its log.
#
# RESUMING
# A session can end in the middle of make signoff, and the build folder
# outlives it. Each step that completes therefore leaves a stamp in
# $(CHECK_BUILD)/stamps: the key of its inputs and its summary line. The key
# (scripts/signoff_key.sh) hashes the content of every tracked file outside
# runs/, doc/ and the README, THREADS, and the versions of OpenROAD, Yosys
# and signoff, so a clean checkout of the same content has the same key. A
# build step's key leaves out the benches, tests and checks. A
# partition's steps leave the other levels' files out of their key, and the
# step graph and hand-off themselves (flow/signoff.mk, flow/handoff.mk): a
# change to a partition's own step there needs SIGNOFF_FRESH=1. A later make signoff
# takes a step that passed under the same key from its stamp, marked
# "(resumed)" in the summary, and does not run it again, unless a step that
# it depends on ran in this make signoff. A step that failed, or whose
# stamp is missing, runs. SIGNOFF_FRESH=1 runs every step.
SIGNOFF_KEY = $(shell scripts/signoff_key.sh $(THREADS) '$(1)' $(2))
# The level of a step, from its name; steps of the top and of the whole design have none. Build
# steps have keys of their own kind: a level's base flow (build-LEVEL) that of kind base, its
# closing rounds (close-LEVEL) that of kind close, and its B0 rounds (build-LEVEL-b0) that of kind
# build.
signoff_level = $(firstword $(foreach level,drp_slice drp_switch,$(if $(findstring $(level),$(1)),$(level))))
SIGNOFF_STAMPS := $(CHECK_BUILD)/stamps
SIGNOFF_RAN := $(CHECK_BUILD)/ran
define signoff_step
@mkdir -p $(CHECK_LOGS) $(SIGNOFF_STAMPS) $(SIGNOFF_RAN)
@key=$(call SIGNOFF_KEY,$(call signoff_level,$(1)),$(if $(filter build-%,$(filter-out %-b0,$(1))),base,$(if $(filter close-%,$(1)),close,$(if $(filter build-%,$(1)),build,check)))); stamp=$(SIGNOFF_STAMPS)/$(1); resume=$(if $(SIGNOFF_FRESH),no,yes); \
	test -n "$$key" || resume=no; \
	for step in $^; do test ! -e $(SIGNOFF_RAN)/$$step || resume=no; done; \
	test -f $$stamp && test "$$(sed -n 1p $$stamp)" = "$$key" && \
		sed -n 2p $$stamp | awk '$$2 == "PASS" { found = 1 } END { exit !found }' || resume=no; \
	if [ $$resume = yes ]; then \
		echo "$(1): resumed from $$stamp"; \
		printf '%s (resumed)\n' "$$(sed -n 2p $$stamp)" >> $(SIGNOFF_SUMMARY); \
	else \
		echo "$(1): $(CHECK_LOGS)/$(1).log"; touch $(SIGNOFF_RAN)/$@; rm -f $$stamp; \
		if ( $(2) ) > $(CHECK_LOGS)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
		line="$$(printf '%-24s %s  %s' "$(1)" $$verdict "$$(tail -n 1 $(CHECK_LOGS)/$(1).log)")"; \
		echo "$$line" >> $(SIGNOFF_SUMMARY); printf '%s\n%s\n' "$$key" "$$line" > $$stamp; \
	fi

endef

# The steps form a graph, run by make -j3: the two partitions build side by
# side, each level's sign-off and own checks start once it is built, and the
# top builds on the partitions' final views. Each build step runs its own make
# with -j1, since the stages of one level follow each other. THREADS is the
# whole machine's share: each partition builds with half of it, the top with
# all of it, and the partitions' checks, which overlap the other builds, with
# a quarter.
PARTITION_THREADS = $(shell echo $$(( $(THREADS) / 2 > 0 ? $(THREADS) / 2 : 1 )))
CHECK_THREADS = $(shell echo $$(( $(THREADS) / 4 > 0 ? $(THREADS) / 4 : 1 )))
SIGNOFF_STEPS := $(foreach level,$(SIGNOFF_LEVELS),signoff-build-$(level) signoff-close-$(level)) \
	$(foreach level,$(SIGNOFF_LEVELS),signoff-run-$(level) signoff-checks-$(level)) \
	signoff-flat-timing signoff-fourstate signoff-handoff-a0 signoff-handoff-b0 signoff-ir-top \
	$(foreach level,$(SIGNOFF_LEVELS),signoff-build-$(level)-b0 signoff-run-$(level)-b0 signoff-checks-$(level)-b0) \
	signoff-flat-timing-b0

.PHONY: signoff $(SIGNOFF_STEPS)
signoff:
	@mkdir -p $(CHECK_BUILD)
	@: > $(SIGNOFF_SUMMARY)
	@rm -rf $(SIGNOFF_RAN)
	@echo "make signoff: keys $(call SIGNOFF_KEY,drp_slice) $(call SIGNOFF_KEY,drp_switch) $(call SIGNOFF_KEY)"
	@$(MAKE) --no-print-directory -j3 $(SIGNOFF_STEPS)
	@echo "==== make signoff ===="
	@sort -s -k1,1 $(SIGNOFF_SUMMARY)
	@! awk '$$2 == "FAIL"' $(SIGNOFF_SUMMARY) | grep -q .

# Each level builds in two steps, so that a make signoff that stops loses
# less: its base flow to GDS, then its closing rounds and views.
signoff-build-drp_slice:
	$(call signoff_step,build-drp_slice,$(MAKE) -j1 --no-print-directory THREADS=$(PARTITION_THREADS) \
		slice-clean slice-gds)
signoff-close-drp_slice: signoff-build-drp_slice
	$(call signoff_step,close-drp_slice,$(MAKE) -j1 --no-print-directory THREADS=$(PARTITION_THREADS) slice-eco && \
		$(MAKE) -j1 --no-print-directory THREADS=$(PARTITION_THREADS) slice-views FLOW_VARIANT=a0)
signoff-build-drp_switch:
	$(call signoff_step,build-drp_switch,$(MAKE) -j1 --no-print-directory THREADS=$(PARTITION_THREADS) \
		switch-clean switch-gds)
signoff-close-drp_switch: signoff-build-drp_switch
	$(call signoff_step,close-drp_switch,$(MAKE) -j1 --no-print-directory THREADS=$(PARTITION_THREADS) switch-eco && \
		$(MAKE) -j1 --no-print-directory THREADS=$(PARTITION_THREADS) switch-views FLOW_VARIANT=a0)
signoff-build-civet_drp: signoff-close-drp_slice signoff-close-drp_switch
	$(call signoff_step,build-civet_drp,$(MAKE) -j1 --no-print-directory top-clean top-synth top-gds)
signoff-close-civet_drp: signoff-build-civet_drp
	$(call signoff_step,close-civet_drp,$(MAKE) -j1 --no-print-directory top-eco)

signoff-run-drp_slice signoff-checks-drp_slice: signoff-close-drp_slice
signoff-run-drp_switch signoff-checks-drp_switch: signoff-close-drp_switch
signoff-run-civet_drp signoff-checks-civet_drp signoff-flat-timing: signoff-close-civet_drp

signoff-run-drp_slice signoff-run-drp_switch:
	$(call signoff_step,$(patsubst signoff-run-%,signoff-%,$@),\
		signoff run signoff/$(patsubst signoff-run-%,%,$@).toml \
		--out build/signoff/$(patsubst signoff-run-%,%,$@) -j $(CHECK_THREADS))
comma := ,
# The top's sign-off runs every group but ir. Its ir group models each
# partition as one node and its post-processing ran for over an hour without
# a verdict on the top's closing rounds (signoff/pending, 'tool:'); the own
# check of signoff-ir-top stands in for it.
# The list is built from words, since a continued line would put spaces into it.
TOP_SIGNOFF_GROUPS := $(subst $(eval) ,$(comma),lock design bench coverage mutants gatesim size equiv rtl structure \
	crossings frozen placement macros grid routing antenna power drc lvs corners parasitics slack clocks electrical \
	sdc constrained exceptions rebuilt levels goals faults record)
signoff-run-civet_drp:
	$(call signoff_step,signoff-civet_drp,signoff run signoff/civet_drp.toml --only $(TOP_SIGNOFF_GROUPS) \
		--out build/signoff/civet_drp -j $(THREADS))

# Own checks of a level, one after the other: $(1) level, $(2) threads
define own_checks
$(call signoff_step,clock-slew-$(1),THREADS=$(2) scripts/signoff/clock_slew.tcl $(1))
$(call signoff_step,targets-$(1),scripts/signoff/targets.py $(1))
$(call signoff_step,scan-shift-$(1),THREADS=$(2) scripts/signoff/scan_shift.sh $(1))
endef
signoff-checks-drp_slice signoff-checks-drp_switch:
	$(call own_checks,$(patsubst signoff-checks-%,%,$@),$(CHECK_THREADS))
	$(call signoff_step,scan-inputs-$(patsubst signoff-checks-%,%,$@),\
		python3 scripts/signoff/scan_inputs.py $(patsubst signoff-checks-%,%,$@) \
		$(call variant_results,$(patsubst signoff-checks-%,%,$@),a0)/6_final.v)
signoff-checks-civet_drp:
	$(call own_checks,civet_drp,$(CHECK_THREADS))
signoff-flat-timing:
	$(call signoff_step,flat-timing,THREADS=$(CHECK_THREADS) scripts/signoff/flat_timing.tcl)

# The top's drop with each partition's power spread over its joins, which stands in for sign-off's ir
# check at the top (one node per partition). It reads the power that the top's sign-off run leaves.
signoff-ir-top: signoff-run-civet_drp
	$(call signoff_step,ir-top,THREADS=$(CHECK_THREADS) scripts/signoff/ir_top.tcl)
signoff-fourstate:
	$(call signoff_step,fourstate,bash scripts/fourstate.sh)

# Hand-off views of every level, once every level is built.
signoff-handoff-a0: signoff-close-civet_drp
	$(call signoff_step,handoff-a0,$(MAKE) -j1 --no-print-directory THREADS=$(CHECK_THREADS) handoff REVISION=a0)
signoff-handoff-b0: signoff-build-civet_drp-b0
	$(call signoff_step,handoff-b0,$(MAKE) -j1 --no-print-directory THREADS=$(CHECK_THREADS) handoff REVISION=b0)

# ==== B0 stepping in make signoff ============================================
# Each level's B0 round starts from its A0 build and writes the variant b0.
# The partitions' rounds also write their B0 views into build/views/b0, which
# the top's round and its B0 sign-off configuration read. A round whose make
# target is missing fails its step, and every later B0 step of that level
# then fails on the missing database.
B0_ROUND_drp_slice := slice-eco-b0
B0_ROUND_drp_switch := switch-eco-b0
B0_ROUND_civet_drp := top-eco-b0

# ECO rounds and the top's steps from global routing on share one lock (flow/eco.mk), which
# serializes most of make signoff's work, and the top's base flow lies on its longest chain. The
# slice's B0 round waits for both partitions' A0 rounds, so that it does not delay them, and runs
# while the top is placed; the front end's B0 round, the longest at five rounds, waits for the top's
# base flow.
signoff-build-drp_slice-b0: signoff-close-drp_slice signoff-close-drp_switch
signoff-build-drp_switch-b0: signoff-close-drp_slice signoff-close-drp_switch signoff-build-civet_drp
signoff-build-civet_drp-b0: signoff-close-civet_drp signoff-build-drp_slice-b0 signoff-build-drp_switch-b0

signoff-build-drp_slice-b0 signoff-build-drp_switch-b0:
	$(call signoff_step,$(patsubst signoff-%,%,$@),\
		$(MAKE) -j1 --no-print-directory THREADS=$(PARTITION_THREADS) $(B0_ROUND_$(patsubst signoff-build-%-b0,%,$@)) && \
		$(MAKE) -j1 --no-print-directory THREADS=$(PARTITION_THREADS) \
		$(patsubst drp_%,%,$(patsubst signoff-build-%-b0,%,$@))-views FLOW_VARIANT=b0 VIEWS=$(BUILD)/views/b0 VIEW_REVISION=b0)
signoff-build-civet_drp-b0:
	$(call signoff_step,build-civet_drp-b0,$(MAKE) -j1 --no-print-directory $(B0_ROUND_civet_drp))

signoff-run-drp_slice-b0 signoff-checks-drp_slice-b0: signoff-build-drp_slice-b0
signoff-run-drp_switch-b0 signoff-checks-drp_switch-b0: signoff-build-drp_switch-b0
signoff-run-civet_drp-b0 signoff-checks-civet_drp-b0 signoff-flat-timing-b0: signoff-build-civet_drp-b0

signoff-run-drp_slice-b0 signoff-run-drp_switch-b0:
	$(call signoff_step,$(patsubst signoff-run-%,signoff-%,$@),$(MAKE) --no-print-directory eco-rtl && \
		signoff run signoff/$(patsubst signoff-run-%-b0,%,$@)_b0.toml \
		--out build/signoff/$(patsubst signoff-run-%-b0,%,$@)_b0 -j $(CHECK_THREADS))
signoff-run-civet_drp-b0:
	$(call signoff_step,signoff-civet_drp-b0,$(MAKE) --no-print-directory eco-rtl && \
		signoff run signoff/civet_drp_b0.toml --only $(TOP_SIGNOFF_GROUPS) \
		--out build/signoff/civet_drp_b0 -j $(THREADS))

# B0 own checks of a level: $(1) level, $(2) threads
define own_checks_b0
$(call signoff_step,clock-slew-$(1)-b0,THREADS=$(2) scripts/signoff/clock_slew.tcl $(1) --revision b0)
$(call signoff_step,targets-$(1)-b0,scripts/signoff/targets.py $(1) --revision b0)
$(call signoff_step,scan-shift-$(1)-b0,THREADS=$(2) scripts/signoff/scan_shift.sh $(1) --revision b0)
endef
signoff-checks-drp_slice-b0 signoff-checks-drp_switch-b0:
	$(call own_checks_b0,$(patsubst signoff-checks-%-b0,%,$@),$(CHECK_THREADS))
	$(call signoff_step,scan-inputs-$(patsubst signoff-checks-%,%,$@),\
		python3 scripts/signoff/scan_inputs.py $(patsubst signoff-checks-%-b0,%,$@) --revision b0)
signoff-checks-civet_drp-b0:
	$(call own_checks_b0,civet_drp,$(CHECK_THREADS))
signoff-flat-timing-b0:
	$(call signoff_step,flat-timing-b0,THREADS=$(CHECK_THREADS) scripts/signoff/flat_timing.tcl --revision b0)

# ==== own checks =============================================================
# Each runs on the final databases that make signoff leaves, one level at a
# time, and goes on to the next level after a failure.

.PHONY: check-clock-slew check-targets check-scan-shift check-flat-timing
check-clock-slew:
	@status=0; for level in $(SIGNOFF_LEVELS); do \
		THREADS=$(THREADS) scripts/signoff/clock_slew.tcl $$level || status=1; \
	done; exit $$status

check-targets:
	@status=0; for level in $(SIGNOFF_LEVELS); do \
		scripts/signoff/targets.py $$level || status=1; \
	done; exit $$status

check-scan-shift:
	@status=0; for level in $(SIGNOFF_LEVELS); do \
		THREADS=$(THREADS) scripts/signoff/scan_shift.sh $$level || status=1; \
	done; exit $$status

check-flat-timing:
	THREADS=$(THREADS) scripts/signoff/flat_timing.tcl

# Every own check on the B0 databases (variant b0, or sign-off's export in
# build/signoff/LEVEL_b0), under the B0 constraints
.PHONY: check-b0
check-b0:
	@status=0; for level in $(SIGNOFF_LEVELS); do \
		THREADS=$(THREADS) scripts/signoff/clock_slew.tcl $$level --revision b0 || status=1; \
		scripts/signoff/targets.py $$level --revision b0 || status=1; \
		THREADS=$(THREADS) scripts/signoff/scan_shift.sh $$level --revision b0 || status=1; \
	done; \
	for level in drp_slice drp_switch; do \
		python3 scripts/signoff/scan_inputs.py $$level --revision b0 || status=1; \
	done; \
	THREADS=$(THREADS) scripts/signoff/flat_timing.tcl --revision b0 || status=1; \
	exit $$status
