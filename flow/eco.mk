# ==== ECOs on routed levels ==================================================

# One ECO round of a routed level: $(1) level, $(2) variant written, $(3)
# variant read, $(4) settings file in flow/$(1). The round reads the 6_final.odb
# of the variant that it is given, which it never writes, and leaves
# 6_1_fill.odb and .sdc in its own variant. The stock final steps then make
# 6_final and the GDS there, and 6_final.sdc is a copy, as in the base flow.
variant_results = $(BUILD)/$(1)/results/asap7/$(1)/$(2)

# An ECO round's incremental route took 26 GB on the front end and 21 GB on the slice, and the top's
# detailed route 23 GB, so two of them side by side ran out of the machine's 47 GB (the front end's
# first round was killed so). Each of them takes this lock, and make signoff's parallel steps wait
# their turn.
ROUTE_LOCK = flock $(BUILD)/.route.lock

# The router's check around the nets that a round routed, in a session of its
# own once the round's session has ended: $(1) level, $(2) variant, $(3)
# further settings of the flow.
eco_check = $(ROUTE_LOCK) $(call orfs,$(1),FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_check.tcl \
	RUN_LOG_NAME_STEM=6_0_eco_check $(3))

# Mending passes after a round: $(1) level, $(2) variant, $(3) settings file
# in flow/$(1), $(4) further settings of the flow, $(5) number of passes if
# not ECO_MENDS. While the check names a
# routed net in a marker, each pass routes those nets again with every other
# wire held, and the check runs again. An incremental route ends after its
# 5th iteration, before the router's stubborn-tile passes, whose memory
# killed the rounds, so a few markers can stay on the nets that it routed.
ECO_MENDS = 3
define eco_mend
for pass in $$(seq $(or $(5),$(ECO_MENDS))); do \
	test -s $(call variant_results,$(1),$(2))/6_0_eco_marked_nets.txt || break; \
	cp $(call variant_results,$(1),$(2))/6_0_eco_marked_nets.txt $(call variant_results,$(1),$(2))/6_0_eco_mend_$$pass.txt; \
	$(ROUTE_LOCK) $(call orfs,$(1),FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_mend_$$pass ECO_SOURCE=$(call variant_results,$(1),$(2))/6_1_fill.odb \
		ECO_SETTINGS=$(CURDIR)/flow/$(1)/$(3).tcl ECO_MEND=$(call variant_results,$(1),$(2))/6_0_eco_mend_$$pass.txt $(4)) && \
	$(ROUTE_LOCK) $(call orfs,$(1),FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_check.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_check_$$pass $(4)) || exit 1; \
done
endef

define eco
@test -f $(call variant_results,$(1),$(3))/6_final.odb || { echo "$(1) has no routed database in $(3)"; exit 1; }
$(ROUTE_LOCK) $(call orfs,$(1),FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl \
	RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE=$(call variant_results,$(1),$(3))/6_final.odb \
	ECO_SETTINGS=$(CURDIR)/flow/$(1)/$(4).tcl)
$(call eco_check,$(1),$(2))
$(call eco_mend,$(1),$(2),$(4))
cp $(call variant_results,$(1),$(2))/6_1_fill.sdc $(call variant_results,$(1),$(2))/6_final.sdc
$(call orfs,$(1),FLOW_VARIANT=$(2) do-6_report do-gds)
endef

# ==== B0 stepping ============================================================

# B0's change to the RTL's own checks (eco/b0_checkers.patch), applied to a
# copy of rtl/ in build/eco, which the B0 sign-off configurations read
# (designs/*_b0.json). The A0 RTL stays as it is. The checks, which no
# synthesis reads, armed on any cycle of reset, and a gate-level run of the B0
# top from a random start tripped the slice's credit check three cycles in,
# on reset cycles that the top's synchronizer gave from its own random state.
.PHONY: eco-rtl
eco-rtl:
	rm -rf $(BUILD)/eco/rtl && mkdir -p $(BUILD)/eco && cp -r rtl $(BUILD)/eco/
	patch -s -p1 -d $(BUILD)/eco < eco/b0_checkers.patch


# One B0 round of a routed level: $(1) level, $(2) variant read, $(3) settings
# file in flow/$(1), $(4) variant written, $(5) further settings of the flow,
# $(6) number of mending passes if not ECO_MENDS.
# It is the A0 round with the B0 constraints, which the stage reads from
# LEVEL_SDC and writes into 6_1_fill.sdc. The last round of a level writes the
# variant b0. Each round fails when the instances touched since A0 exceed the
# specification's share, or when a frozen macro, supply wire or clock net has
# changed since A0.
define eco_b0
@test -f $(call variant_results,$(1),$(2))/6_final.odb || { echo "$(1) has no routed database in $(2)"; exit 1; }
$(ROUTE_LOCK) $(call orfs,$(1),FLOW_VARIANT=$(4) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl \
	RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE=$(call variant_results,$(1),$(2))/6_final.odb \
	ECO_SETTINGS=$(CURDIR)/flow/$(1)/$(3).tcl LEVEL_SDC=$(CURDIR)/sdc/$(1).func.b0.sdc $(5))
$(call eco_check,$(1),$(4),$(5))
$(call eco_mend,$(1),$(4),$(3),LEVEL_SDC=$(CURDIR)/sdc/$(1).func.b0.sdc $(5),$(6))
cp $(call variant_results,$(1),$(4))/6_1_fill.sdc $(call variant_results,$(1),$(4))/6_final.sdc
$(call orfs,$(1),FLOW_VARIANT=$(4) do-6_report do-gds $(5))
python3 scripts/signoff/touched.py $(1) --start $(call variant_results,$(1),a0)/6_final.odb \
	--final $(call variant_results,$(1),$(4))/6_final.odb
endef

# The top's round reads the partitions' B0 views, which their rounds write.
