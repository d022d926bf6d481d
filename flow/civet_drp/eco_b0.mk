# ==== B0 rounds of the top ==================================================
# The macros eco and eco_b0 are those of flow/eco.mk.

.PHONY: top-eco-b0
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


