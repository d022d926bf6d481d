# ==== closing rounds of drp_slice ============================================
# The macros eco and eco_b0 are those of flow/eco.mk. The rounds of each level
# stand in a file of that level, so that a change to one level's rounds leaves
# the other levels' keys of make signoff as they are.

.PHONY: slice-eco slice-eco-b0
slice-eco:
	$(call eco,drp_slice,a0,base,eco)

# B0: the slice's rounds start from its A0 database. Their detailed route
# needs the incremental mode of the ECO stage, which keeps every untouched
# wire. The first round left 57 pins over 110 ps and hold at -0.3 ps once its
# nets were routed; the second repairs them on the routed wires of the first.
slice-eco-b0:
	$(call eco_b0,drp_slice,a0,eco_b0,b0_1)
	$(call eco_b0,drp_slice,b0_1,eco_b0_2,b0)
