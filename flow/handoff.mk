# ==== hand-off to chip integration ===========================================

# make handoff REVISION=a0 (or b0) writes, for every level, the routed
# database and GDS, the LEF, the netlist, Liberty and SPEF for each corner (one
# session a corner, by flow/lib/views.tcl) and the SDC of each mode into
# build/handoff/REVISION/LEVEL/. It reads what the builds left and builds
# nothing. The top's timing views read the partitions' views of its own build.
REVISION ?= a0
HANDOFF_ROOT := $(BUILD)/handoff

# Routed variant of each level in each revision
handoff_variant_a0_drp_slice := a0
handoff_variant_a0_drp_switch := a0
handoff_variant_a0_civet_drp := a0
handoff_variant_b0_drp_slice := b0
handoff_variant_b0_drp_switch := b0
handoff_variant_b0_civet_drp := b0

# Partition views that the top's timing views read in each revision
handoff_views_a0 := $(TOP_VIEWS)
handoff_views_b0 := $(BUILD)/views/b0

# A B0 SDC reads the A0 SDC beside it, so both go into a B0 folder.
handoff_sdc = sdc/$(1).$(3).sdc $(if $(filter a0,$(2)),,sdc/$(1).$(3).$(2).sdc)

# $(1) level, $(2) revision
define handoff_level
@test -f $(BUILD)/$(1)/results/asap7/$(1)/$(handoff_variant_$(2)_$(1))/6_final.odb || \
	{ echo "$(1) has no routed database in variant $(handoff_variant_$(2)_$(1))"; exit 1; }
mkdir -p $(HANDOFF_ROOT)/$(2)/$(1)
$(foreach corner,slow typical fast,$(call orfs,$(1),FLOW_VARIANT=$(handoff_variant_$(2)_$(1)) \
	run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=7_handoff_$(2)_$(corner) \
	VIEW_CORNER=$(corner) VIEW_REVISION=$(2) VIEW_DIR=$(handoff_views_$(2)) HANDOFF_DIR=$(HANDOFF_ROOT)/$(2)/$(1)) &&) true
cp $(BUILD)/$(1)/results/asap7/$(1)/$(handoff_variant_$(2)_$(1))/6_final.odb \
	$(BUILD)/$(1)/results/asap7/$(1)/$(handoff_variant_$(2)_$(1))/6_final.gds $(HANDOFF_ROOT)/$(2)/$(1)/
cp $(call handoff_sdc,$(1),$(2),func) $(call handoff_sdc,$(1),$(2),shift) $(HANDOFF_ROOT)/$(2)/$(1)/

endef

.PHONY: handoff
handoff:
	$(call handoff_level,drp_slice,$(REVISION))
	$(call handoff_level,drp_switch,$(REVISION))
	$(call handoff_level,civet_drp,$(REVISION))
