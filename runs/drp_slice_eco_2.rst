drp_slice, closing round on the current ECO stage (A0)
======================================================

The slice's closing round (``make slice-eco THREADS=6``) and its A0
sign-off, run again with the ECO stage of ``9dadbf2`` (the constraints read
after the routed wires, setup repair without buffer removal in the global
router's session), on the routed ``base`` of the third ``make signoff``
(``runs/make_signoff_3.rst``) copied to a build folder of its own, at commit
``15d3193``, outside ``make signoff``::

    [INFO FLW-0971] base: setup WNS 6.6 ps (slow), hold WNS -3.2 ps (fast), 7.1 ps (slow), 2 hold endpoints and 5 slew pins over, SRAM clock pins at most 94.9 ps
    [INFO FLW-0975] Instances: 38 added, 2 resized, 2 changed in threshold voltage only, 0 moved, 0 removed, of 17364 without fillers. Wires of 41 nets destroyed.
    [INFO FLW-0984] 16667 wires held, 363 of them clock nets and 13066 of them as obstructions near the guides, 303 port pin shapes as obstructions, and 164 nets to route, 6 of them clock nets.
    [INFO FLW-0972] 4 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS 12.4 ps (slow), hold WNS 5.8 ps (fast), 15.1 ps (slow), 0 hold endpoints and 0 slew pins over, SRAM clock pins at most 67.5 ps
    [INFO FLW-0996] 0 of 190 markers of the router's check name a routed net.

The round's figures equal those of the third make signoff within 0.4 ps
(hold at FF 5.8 against 6.2 ps). The route peaked at 27.6 GB on 6 threads.

``signoff run signoff/drp_slice.toml`` on it::

    SIGNOFF PASS drp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with setup +12.4 ps (estimate) and hold +3.9 ps. The lock group was not
applicable in that build folder, whose checkout has no locked limits beside
it; the limits files of the commit are the locked ones (the CI's lock check
and the third make signoff, whose lock group passed).

First B0 round on this database
-------------------------------

``make slice-eco-b0``'s first round (``eco_b0``) ran on it, with the same
ECO stage, and read after its route::

    [INFO FLW-0971] base: setup WNS 12.4 ps (slow), hold WNS 0.8 ps (fast), 10.1 ps (slow), 0 hold endpoints and 623 slew pins over, SRAM clock pins at most 0.0 ps
    [INFO FLW-0975] Instances: 265 added, 20 resized, 2 changed in threshold voltage only, 0 moved, 0 removed, of 17402 without fillers. Wires of 183 nets destroyed.
    [INFO FLW-0972] 58 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS -8.9 ps (slow), hold WNS -0.3 ps (fast), 10.2 ps (slow), 1 hold endpoints and 55 slew pins over, SRAM clock pins at most 0.0 ps

as the third make signoff's first B0 round had on its A0 database (-7.5 ps,
-0.3 ps, 58 pins). The second round, which repairs these on the first's
routed wires, was stopped before it ran, to give the machine to the top's
rounds.
