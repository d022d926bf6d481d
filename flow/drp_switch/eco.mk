# ==== closing rounds of drp_switch ===========================================
# The macros eco and eco_b0 are those of flow/eco.mk.

.PHONY: switch-eco
# The front end takes two rounds, each of which routes every wire again, as
# A0 allows. The first splits the long clock nets and repairs setup, slew and
# hold; the second repairs them again on the routed wires of the first.
switch-eco:
	$(call eco,drp_switch,a0_1,base,eco)
	$(call eco,drp_switch,a0,a0_1,eco_2)
