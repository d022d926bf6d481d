# ==== closing rounds of the top ==============================================
# The macros eco and eco_b0 are those of flow/eco.mk.

.PHONY: top-eco
# The top's closing rounds, on the views of the partitions' final rounds. The
# first repairs setup, slew and hold and routes the whole top again; the
# second and third repair again on the wires of the round before, after
# changing the cells of the paths that it left short to SLVT, and route only
# the nets that they change. Each gives the registers of the slowest paths a
# later clock where their outputs and the port skew leave room
# (flow/civet_drp/eco_skew.tcl).
top-eco:
	$(call eco,civet_drp,a0_1,base,eco)
	$(call eco,civet_drp,a0_2,a0_1,eco_2)
	$(call eco,civet_drp,a0,a0_2,eco_3)
