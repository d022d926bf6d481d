# ==== sign-off ===============================================================

SIGNOFF_LEVELS := drp_slice drp_switch civet_drp
CHECK_BUILD := $(BUILD)/checks
CHECK_LOGS := $(CHECK_BUILD)/logs
SIGNOFF_SUMMARY := $(CHECK_BUILD)/summary.txt

# One step of make signoff: $(1) name, $(2) command. The step always
# succeeds, so that every later step still runs, and its verdict goes to the
# summary with the last line of its log.
define signoff_step
@mkdir -p $(CHECK_LOGS)
@echo "$(1): $(CHECK_LOGS)/$(1).log"
@if ( $(2) ) > $(CHECK_LOGS)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	printf '%-24s %s  %s\n' "$(1)" $$verdict "$$(tail -n 1 $(CHECK_LOGS)/$(1).log)" >> $(SIGNOFF_SUMMARY)

endef

.PHONY: signoff
signoff:
	@mkdir -p $(CHECK_BUILD)
	@: > $(SIGNOFF_SUMMARY)
	$(call signoff_step,build-drp_slice,$(MAKE) --no-print-directory slice-clean slice-gds slice-eco && \
		$(MAKE) --no-print-directory slice-views FLOW_VARIANT=a0)
	$(call signoff_step,build-drp_switch,$(MAKE) --no-print-directory switch-clean switch-gds switch-eco && \
		$(MAKE) --no-print-directory switch-views FLOW_VARIANT=a0)
	$(call signoff_step,build-civet_drp,$(MAKE) --no-print-directory top-clean top-synth top-gds)
	$(call signoff_step,signoff-drp_slice,signoff run signoff/drp_slice.toml --out build/signoff/drp_slice -j $(THREADS))
	$(call signoff_step,signoff-drp_switch,signoff run signoff/drp_switch.toml --out build/signoff/drp_switch -j $(THREADS))
	$(call signoff_step,signoff-civet_drp,signoff run signoff/civet_drp.toml --out build/signoff/civet_drp -j $(THREADS))
	$(foreach level,$(SIGNOFF_LEVELS),$(call signoff_step,clock-slew-$(level),THREADS=$(THREADS) scripts/signoff/clock_slew.tcl $(level)))
	$(foreach level,$(SIGNOFF_LEVELS),$(call signoff_step,targets-$(level),scripts/signoff/targets.py $(level)))
	$(foreach level,$(SIGNOFF_LEVELS),$(call signoff_step,scan-shift-$(level),THREADS=$(THREADS) scripts/signoff/scan_shift.sh $(level)))
	$(foreach level,drp_slice drp_switch,$(call signoff_step,scan-inputs-$(level),\
		python3 scripts/signoff/scan_inputs.py $(level) $(call variant_results,$(level),a0)/6_final.v))
	$(call signoff_step,flat-timing,THREADS=$(THREADS) scripts/signoff/flat_timing.tcl)
	$(call signoff_step,fourstate,bash scripts/fourstate.sh)
	@echo "==== make signoff ===="
	@cat $(SIGNOFF_SUMMARY)
	@! awk '$$2 == "FAIL"' $(SIGNOFF_SUMMARY) | grep -q .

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
