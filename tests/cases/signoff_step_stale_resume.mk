# A signoff_step that resumes any step with a stamp, whatever its key and
# verdict: scripts/signoff_resume_test.sh must fail on it.
include flow/signoff.mk
define signoff_step
@mkdir -p $(CHECK_LOGS) $(SIGNOFF_STAMPS) $(SIGNOFF_RAN)
@stamp=$(SIGNOFF_STAMPS)/$(1); \
	if [ -f $$stamp ]; then sed -n 2p $$stamp >> $(SIGNOFF_SUMMARY); else \
		if ( $(2) ) > $(CHECK_LOGS)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
		line="$$(printf '%-24s %s  %s' "$(1)" $$verdict done)"; \
		echo "$$line" >> $(SIGNOFF_SUMMARY); printf 'x\n%s\n' "$$line" > $$stamp; \
	fi

endef
