# Two steps of make signoff's resume rule (flow/signoff.mk, RESUMING), for
# scripts/signoff_resume_test.sh: resume-b depends on resume-a, each writes
# its name to a trace file when it runs, and STEP_A_FAILS=1 makes a fail.
# SIGNOFF_STEP_FILE names the makefile that defines signoff_step.
BUILD := $(RESUME_BUILD)
THREADS := 1
SIGNOFF_STEP_FILE ?= flow/signoff.mk
include $(SIGNOFF_STEP_FILE)

.PHONY: resume resume-a resume-b
resume:
	@mkdir -p $(CHECK_BUILD)
	@: > $(SIGNOFF_SUMMARY)
	@rm -rf $(SIGNOFF_RAN)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) resume-b
resume-a:
	$(call signoff_step,a,echo a >> $(RESUME_BUILD)/trace; test -z "$(STEP_A_FAILS)")
resume-b: resume-a
	$(call signoff_step,b,echo b >> $(RESUME_BUILD)/trace)
