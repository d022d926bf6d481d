B0 against A0, by level
=======================

Each level's A0 database judged against the B0 constraints, and its B0
database. Timing figures are sign-off's unless marked; figures on paths
through the SRAMs and register files rest on their typical-only views and
are estimates. Instances touched are sign-off's count, against the A0
instances without fillers and taps; a resized count includes cells that
changed only their threshold voltage, and a resized cell that also moved
counts twice.

drp_slice (``runs/drp_slice_b0_1.rst``, ``runs/drp_slice_b0_3.rst``)
----------------------------------------------------------------------

==================================  ========================  ========================
figure                              A0, B0 constraints        B0
==================================  ========================  ========================
hold-buffer area                    83.0 of 2,584.4 um2,      83.7 of 2,619.4 um2,
                                    3.21%                     3.20%
data pins over 110 ps at SS         582, worst 145.5 ps       0
instances added, resized, moved     none                      270, 129, 10: 409 of
                                                              16,466 (2.48%)
setup WNS, SS / FF                  +8.6 / +197.7 ps (1)      +7.1 / +197.7 ps
hold WNS, SS / FF                   +9.9 / +0.18 ps (1)       +9.5 / +0.6 ps
==================================  ========================  ========================

(1) The project's OpenSTA sessions on sign-off's layout and parasitics of
the A0 slice, with the B0 constraints.

drp_switch (``runs/drp_switch_b0_4.rst``)
-----------------------------------------

==================================  ========================  ========================
figure                              A0, B0 constraints        B0
==================================  ========================  ========================
hold-buffer area                    244.9 of 4,359.4 um2,     246.6 of 4,382.5 um2,
                                    5.62%                     5.63%
data pins over 110 ps at SS         1,482, worst 149.7 ps     0
                                    (2)
instances added, resized, moved     none                      187, 813, 6: 1,006 of
                                                              32,870 (3.06%)
setup WNS, SS / FF                  +11.1 (3) / +162.6 ps     +7.1 / +163.0 ps
hold WNS, SS / FF                   +14.4 / +1.3 ps (3)       +11.9 / +0.9 ps
==================================  ========================  ========================

(2) Read with sign-off's SS parasitics of the A0 database and the B0
constraints, in an OpenSTA session of the project's.
(3) The ECO stage's own timing of the A0 database with the B0 constraints,
before its first round; setup at FF is the A0 sign-off's, which the B0
constraints do not change.

civet_drp (``runs/civet_drp_b0_1.rst``, ``runs/civet_drp_b0_2.rst``)
----------------------------------------------------------------------

==================================  ========================  ========================
figure                              A0, B0 constraints        B0
==================================  ========================  ========================
hold-buffer area                    9.92% (own targets        595.7 of 6,001.1 um2,
                                    check, A0)                9.93% (own targets
                                                              check)
data pins over 110 ps at SS         560, worst 143.9 ps       0
instances added, resized, moved     none                      117, 176, 0: 293 of
                                                              39,971 (0.73%) (4)
setup WNS, SS                       +12.5 ps                  +9.0 ps (estimate);
                                                              flat +1.8 ps
hold WNS, FF                        -1.9 ps, 5 endpoints      +0.5 ps; flat +1.1 ps
==================================  ========================  ========================

The top's A0 figures come from sign-off's slack and electrical groups on
its fourth closing round with the A0 views of the partitions; its B0
figures from sign-off of its third B0 round with the partitions' B0 views,
and flat timing from the own check with every partition's B0 netlist and
parasitics inside, the slice in all four placements.

(4) The project's count (``scripts/signoff/touched.py``) against the A0
instances without fillers and taps; a cell that changed only its threshold
voltage counts as resized. Sign-off counts 299.
