# ==== B0 rounds of drp_slice =================================================
# The macros eco and eco_b0 are those of flow/eco.mk.

# B0: the slice's rounds start from its A0 database. Their detailed route
# needs the incremental mode of the ECO stage, which keeps every untouched
# wire. The first round left 57 pins over 110 ps and hold at -0.3 ps once its
# nets were routed; the second repairs them on the routed wires of the first.
.PHONY: slice-eco-b0
slice-eco-b0:
	$(call eco_b0,drp_slice,a0,eco_b0,b0_1)
	$(call eco_b0,drp_slice,b0_1,eco_b0_2,b0)
