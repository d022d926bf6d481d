# ==== closing rounds of drp_slice ============================================
# The macros eco and eco_b0 are those of flow/eco.mk. The A0 rounds of each
# level stand in its eco.mk and its B0 rounds in its eco_b0.mk, so that a
# change to one level's rounds leaves the other levels' keys of make signoff
# as they are, and a change to a level's B0 rounds leaves the key of its
# closing rounds as it is.

.PHONY: slice-eco
slice-eco:
	$(call eco,drp_slice,a0,base,eco)
