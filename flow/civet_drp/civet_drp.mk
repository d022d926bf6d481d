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
top-gds:
	$(ROUTE_LOCK) $(call orfs,civet_drp,finish VIEW_DIR=$(TOP_VIEWS))

# ==== closing rounds of the top ==============================================
# The macros eco and eco_b0 are those of flow/eco.mk.

.PHONY: top-eco top-eco-b0
# The top's closing rounds, on the views of the partitions' final rounds. The
# first repairs setup, slew and hold and routes the whole top again; the
# second repairs again on the first's routed wires, after changing the cells
# of the paths that the first left short to SLVT, and routes only the nets
# that it changes.
top-eco:
	$(call eco,civet_drp,a0_1,base,eco)
	$(call eco,civet_drp,a0,a0_1,eco_2)

# The top's B0 rounds: the first repairs slew, setup and hold against the B0
# constraints; the second repairs again what the first left on its routed
# wires and routes the first's marked nets again; the third buffers the hold
# endpoints that flat timing of the second reads under 1 ps, which the views
# read too well (flow/civet_drp/eco_b0_3.tcl). The flat-timing check fails
# on such misses, so its verdict is not this step's; every one of its four
# sessions must have written its list of endpoints.
TOP_B0_VIEWS = VIEW_DIR=$(BUILD)/views/b0 \
	ADDITIONAL_GDS='$(call variant_results,drp_slice,b0)/6_final.gds $(call variant_results,drp_switch,b0)/6_final.gds'
TOP_B0_FLAT = $(BUILD)/checks/flat_timing_b0_2
top-eco-b0:
	$(call eco_b0,civet_drp,a0,eco_b0,b0_1,$(TOP_B0_VIEWS))
	$(call eco_b0,civet_drp,b0_1,eco_b0_2,b0_2,$(TOP_B0_VIEWS) \
		ECO_CARRY=$(call variant_results,civet_drp,b0_1)/6_0_eco_marked_nets.txt)
	rm -rf $(TOP_B0_FLAT)
	THREADS=$(THREADS) scripts/signoff/flat_timing.tcl --revision b0 \
		--civet_drp-netlist $(call variant_results,civet_drp,b0_2)/6_final.v \
		--civet_drp-spef $(call variant_results,civet_drp,b0_2)/6_final.spef --out $(TOP_B0_FLAT) || true
	test $$(ls $(TOP_B0_FLAT)/*_hold_endpoints.txt | wc -l) -eq 4
	cat $(TOP_B0_FLAT)/*_hold_endpoints.txt > $(call variant_results,civet_drp,b0_2)/6_0_flat_hold.txt
	$(call eco_b0,civet_drp,b0_2,eco_b0_3,b0,$(TOP_B0_VIEWS) \
		ECO_CARRY=$(call variant_results,civet_drp,b0_2)/6_0_eco_marked_nets.txt \
		ECO_HOLD_PIN_FILE=$(call variant_results,civet_drp,b0_2)/6_0_flat_hold.txt)


