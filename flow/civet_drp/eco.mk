# ==== closing rounds of the top ==============================================
# The macros eco and eco_b0 are those of flow/eco.mk.

.PHONY: top-eco
# The top's closing rounds, on the views of the partitions' final rounds. The
# first repairs setup, slew and hold and routes the whole top again; the
# second repairs again on the first's routed wires, after changing the cells
# of the paths that the first left short to SLVT, and routes only the nets
# that it changes.
top-eco:
	$(call eco,civet_drp,a0_1,base,eco)
	$(call eco,civet_drp,a0,a0_1,eco_2)
