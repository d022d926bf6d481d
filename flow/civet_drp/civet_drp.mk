# ==== civet_drp (top) ========================================================

# Partition views for the top, one corner per session. TOP_VIEW_STAGE=3_place lets the top start
# before the partitions are routed, and TOP_VIEW_STAGE_drp_slice (or _drp_switch) sets one level alone.
TOP_VIEWS ?= $(BUILD)/views
TOP_VIEW_STAGE ?= 6_final

top_view = $(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/civet_drp/abstract.tcl \
	RUN_LOG_NAME_STEM=$(1)_$(2) LOG_DIR=$(TOP_VIEWS)/logs \
	VIEW_CORNER=$(2) VIEW_STAGE=$(or $(TOP_VIEW_STAGE_$(1)),$(TOP_VIEW_STAGE)) VIEW_DIR=$(TOP_VIEWS))

# Module headers of the partitions, for the top's synthesis
TOP_PORTS := $(BUILD)/civet_drp/partition_ports.sv
$(TOP_PORTS): rtl/drp_slice.sv rtl/drp_switch.sv
	@mkdir -p $(dir $@)
	awk '/^module /{keep=1} keep{print} keep && /^\);/{print "endmodule"; keep=0}' $^ > $@

.PHONY: top-views top-synth top-floorplan top-place-gp top-place top-cts top-check top-early top-clean
top-views:
	$(call top_view,drp_slice,slow)
	$(call top_view,drp_slice,typical)
	$(call top_view,drp_slice,fast)
	$(call top_view,drp_switch,slow)
	$(call top_view,drp_switch,typical)
	$(call top_view,drp_switch,fast)

top-synth: $(TOP_PORTS)
	$(call orfs,civet_drp,synth VIEW_DIR=$(TOP_VIEWS))
top-floorplan:
	$(call orfs,civet_drp,floorplan VIEW_DIR=$(TOP_VIEWS))
top-place-gp:
	$(call orfs,civet_drp,$(call results,civet_drp)/3_3_place_gp.odb VIEW_DIR=$(TOP_VIEWS))
top-place:
	$(call orfs,civet_drp,place VIEW_DIR=$(TOP_VIEWS))
top-cts:
	$(call orfs,civet_drp,cts VIEW_DIR=$(TOP_VIEWS))

top-check:
	$(call orfs,civet_drp,run RUN_SCRIPT=$(CURDIR)/flow/lib/place_checks.tcl \
		RUN_LOG_NAME_STEM=3_9_place_checks PLACED_ODB=3_3_place_gp.odb VIEW_DIR=$(TOP_VIEWS))

top-early:
	signoff run signoff/civet_drp.toml --early $(call results,civet_drp)/3_3_place_gp.odb

top-clean:
	rm -rf $(BUILD)/civet_drp/{logs,objects,reports,results}

.PHONY: top-route top-gds
top-route:
	$(call orfs,civet_drp,route VIEW_DIR=$(TOP_VIEWS))
# Only the steps from global routing on take the lock of the ECO rounds (flow/eco.mk), so that
# a partition's round can run while the top is placed and its clock tree built.
top-gds:
	$(call orfs,civet_drp,cts VIEW_DIR=$(TOP_VIEWS))
	$(ROUTE_LOCK) $(call orfs,civet_drp,finish VIEW_DIR=$(TOP_VIEWS))
