# ==== ECOs on routed levels ==================================================

# One ECO of a routed level: $(1) level, $(2) variant. The ECO reads the base
# variant's 6_final.odb, which it never writes, and leaves 6_1_fill.odb and
# .sdc in its own variant. The stock final steps then make 6_final and the GDS
# there, and 6_final.sdc is a copy, as in the base flow.
variant_results = $(BUILD)/$(1)/results/asap7/$(1)/$(2)

define eco
@test -f $(call results,$(1))/6_final.odb || { echo "$(1) has no routed database, run its -gds target first"; exit 1; }
$(call orfs,$(1),FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl \
	RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE=$(call results,$(1))/6_final.odb \
	ECO_SETTINGS=$(CURDIR)/flow/$(1)/eco.tcl)
cp $(call variant_results,$(1),$(2))/6_1_fill.sdc $(call variant_results,$(1),$(2))/6_final.sdc
$(call orfs,$(1),FLOW_VARIANT=$(2) do-6_report do-gds)
endef

.PHONY: slice-eco
slice-eco:
	$(call eco,drp_slice,a0)

.PHONY: switch-eco
switch-eco:
	$(call eco,drp_switch,a0)
