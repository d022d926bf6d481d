# ==== B0 rounds of drp_switch ================================================
# The macros eco and eco_b0 are those of flow/eco.mk.

.PHONY: switch-eco-b0
# B0: the first round left pins over 110 ps, hold short and markers on its
# routed nets; the second to fifth repair them on the routed wires of the
# round before and route again the nets that its check named. No round has a
# mending pass: on the front end they did not converge and each raised the
# slew of the nets that it routed again (runs/drp_switch_b0_3.rst).
switch-eco-b0:
	$(call eco_b0,drp_switch,a0,eco_b0,b0_1,,0)
	$(call eco_b0,drp_switch,b0_1,eco_b0_2,b0_2,ECO_CARRY=$(call variant_results,drp_switch,b0_1)/6_0_eco_marked_nets.txt,0)
	$(call eco_b0,drp_switch,b0_2,eco_b0_3,b0_3,ECO_CARRY=$(call variant_results,drp_switch,b0_2)/6_0_eco_marked_nets.txt,0)
	$(call eco_b0,drp_switch,b0_3,eco_b0_4,b0_4,ECO_CARRY=$(call variant_results,drp_switch,b0_3)/6_0_eco_marked_nets.txt,0)
	$(call eco_b0,drp_switch,b0_4,eco_b0_5,b0,ECO_CARRY=$(call variant_results,drp_switch,b0_4)/6_0_eco_marked_nets.txt,0)
