# THIRD CLOSING ROUND OF THE TOP
# It reads the second round's routed database (a0_2) and writes a0, with the
# second round's settings: threshold-voltage swaps on the paths under 10 ps,
# the useful-skew edit within its window, repair on the routed wires, and an
# incremental route of the changed nets. On the first round's database of
# the current base flow, the second round left setup at -1.0 ps after its
# route, where its repair had read +4.7 ps (runs/civet_drp_eco_5.rst); this
# round repairs what that estimate left on the second round's routed wires.
source [file join [file dirname [info script]] eco_2.tcl]
