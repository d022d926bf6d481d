drp_switch, B0 round with SLVT swaps first (not closed)
=======================================================

The front end's B0 round (``make switch-eco-b0``, settings ``eco_b0``) ran
again on its signed-off fourth closing round (``runs/drp_switch_eco_5.rst``)
with the scripts of ``fa0ef2c``, on 8 threads with the route on 4, in the
partitions' build folder. As on the slice's second B0 round
(``runs/drp_slice_b0_3.rst``), the drivers of every net over 100 ps first
changed to SLVT, before the global router's session, and repair then
buffered what stayed over 110 ps. A first start was killed for memory in its
detailed route while the top's sign-off ran beside it; the second had the
lines below.

::

    [INFO FLW-0971] base: setup WNS 11.1 ps (slow), hold WNS 1.3 ps (fast), 14.4 ps (slow), 0 hold endpoints and 1482 slew pins over, SRAM clock pins at most 0.0 ps
    [INFO FLW-0979] 397 drivers of nets over the slew limit changed to SLVT.
    [INFO RSZ-0034] Found 162 slew violations.
    [INFO RSZ-0038] Inserted 225 buffers in 162 nets.
    [INFO RSZ-0032] Inserted 97 hold buffers.
    [INFO FLW-0975] Instances: 322 added, 17 resized, 397 changed in threshold voltage only, 0 moved, 0 removed, of 34170 without fillers. Wires of 311 nets destroyed.
    [INFO FLW-0983] Wires of 712 untouched signal nets across changed cells destroyed, to give the router their pins.
    [INFO FLW-0910] Clock wires: 274 kept through the global route, 0 to route again for pins that changed: .
    [INFO FLW-0984] 32463 wires held, 274 of them clock nets and 29784 of them as obstructions near the guides, 828 port pin shapes as obstructions, and 1345 nets to route, 0 of them clock nets.
    [INFO FLW-0972] 46 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS -8.9 ps (slow), hold WNS 1.9 ps (fast), 13.2 ps (slow), 0 hold endpoints and 159 slew pins over, SRAM clock pins at most 0.0 ps
    [INFO FLW-0996] 86 of 409 markers of the router's check name a routed net.

The route took up to 27.7 GB. The first mending pass, on 33 nets, ended
with 87 markers of its own, and the check after it named 107 of 415 markers
on routed nets; the second pass, on 37 nets, was stopped, since the passes
were not converging, as on the front end's third A0 round. The round touches 736 instances (322 added,
17 resized, 397 swapped), 2.2% of the 32,870 that the budget counts, and
keeps every clock net's wire.

Result
------

The round does not close B0 in its own timing: 159 pins stay over 110 ps
and setup is -8.9 ps once its new nets are routed, the same pattern as the
slice's first B0 round, whose placement estimates of new nets were short of
their routed wires. The next step is a second round on this round's routed
wires, as the slice's closed (SLVT swaps of the nets still over, repair with
little margin, a small incremental route); the make target then writes
``b0_1`` and ``b0``. No B0 sign-off of the front end was run.
