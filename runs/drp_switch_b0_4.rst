drp_switch, B0 first round: sizing in place, route to its 6th iteration
=======================================================================

Fourth start
------------

The first round of ``runs/drp_switch_b0_3.rst`` ran again with output ports
read by the sizing step, sized cells kept from pushing their inputs over,
SLVT swaps from 90 ps (755 drivers) and the route let run to its 10th
iteration. The route's markers went 6,728, 1,257, 1,202 and on to 36 after
the 6th iteration at 25 GB; the 7th, the router's first stubborn-tile pass,
grew to 49 GB and was killed by the kernel. A trial of the top's B0 round
beside it was killed first (``runs/civet_drp_b0_1.rst``).

Fifth start (the make target's first round)
-------------------------------------------

Sign-off's routing and DRC groups on the third start had put every marker
(106 and 4) in the crossbar's south corner, x 90 to 131 um and y 0 to 12 um,
by the port pins of ``read_beat`` and ``read_code``, next to 30 OR5 gates
that the start had sized up and legalization had moved. This start sizes a
cell only where its larger footprint fits into the free sites beside it,
aims 10 ps under the limit, and ends the route after its 6th iteration. It
has no mending pass: the make target hands the check's marked nets to the
second round (``ECO_CARRY``).

::

    [INFO FLW-0971] base: setup WNS 11.1 ps (slow), hold WNS 1.3 ps (fast), 14.4 ps (slow), 0 hold endpoints and 1482 slew pins over, SRAM clock pins at most 0.0 ps
    [INFO FLW-0979] 755 drivers of nets over the slew limit changed to SLVT.
    [INFO FLW-1003] 69 drivers of nets over the slew limit sized up, 92 left to repair.
    [INFO FLW-1002] 7 cells on slow paths changed to SLVT.
    [INFO RSZ-0038] Inserted 145 buffers in 92 nets.
    [INFO RSZ-0032] Inserted 19 hold buffers.
    [INFO FLW-0975] Instances: 164 added, 74 resized, 729 changed in threshold voltage only, 0 moved, 0 removed, of 34170 without fillers. Wires of 333 nets destroyed.
    [INFO FLW-0983] Wires of 518 untouched signal nets across changed cells destroyed, to give the router their pins.
    [INFO FLW-0972] 79 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS 7.0 ps (slow), hold WNS -0.7 ps (fast), 4.1 ps (slow), 1 hold endpoints and 138 slew pins over, SRAM clock pins at most 0.0 ps
    [INFO FLW-0996] 100 of 427 markers of the router's check name a routed net.

The route's markers went 6,7xx, 1,344, 1,132, 154, 85, 79 and 79. Setup
kept 7.0 ps, where the third start lost 18 ps. Read with the round's own
extraction and the B0 constraints at SS, 138 pins on 24 nets stay over
110 ps, up to 125.1 ps (``u_input/net6457``, BUFx12 SLVT): 15 of the nets
were routed by the round, on wires longer than repair's estimate, and 9
kept their wires and rose with new neighbours or loads (four OR5x1 nets
among them, up to 119.8 ps, whose larger cell did not fit in place).

Second round
------------

The second round (settings ``eco_b0_2``, variant ``b0_2``) ran on the first
round's routed database, with the 38 nets that the first round's check
named carried into its route:

::

    [INFO FLW-1005] 38 nets that the check of the round before named are routed again too.
    [INFO FLW-0971] base: setup WNS 7.0 ps (slow), hold WNS -0.7 ps (fast), 4.1 ps (slow), 1 hold endpoints and 138 slew pins over, SRAM clock pins at most 0.0 ps
    [INFO FLW-0979] 3 drivers of nets over the slew limit changed to SLVT.
    [INFO FLW-1003] 12 drivers of nets over the slew limit sized up, 12 left to repair.
    [INFO FLW-0975] Instances: 16 added, 12 resized, 3 changed in threshold voltage only, 0 moved, 0 removed, of 34334 without fillers. Wires of 85 nets destroyed.
    [INFO FLW-0983] Wires of 92 untouched signal nets across changed cells destroyed, to give the router their pins.
    [INFO FLW-0984] 33473 wires held, 274 of them clock nets and 18275 of them as obstructions near the guides, 818 port pin shapes as obstructions, and 193 nets to route, 0 of them clock nets.
    [INFO FLW-0972] 35 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS 6.8 ps (slow), hold WNS 2.9 ps (fast), 11.9 ps (slow), 0 hold endpoints and 38 slew pins over, SRAM clock pins at most 0.0 ps
    [INFO FLW-0996] 81 of 397 markers of the router's check name a routed net.

Its route took about 19 GB. A mending pass started after it was stopped,
and the make target now runs a third round in its place.
