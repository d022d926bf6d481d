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

Third round
-----------

The third round (settings ``eco_b0_3``, the second's, variant ``b0_3``)
ran on the second round's routed database with its 38 marked nets::

    [INFO FLW-1003] 3 drivers of nets over the slew limit sized up, 5 left to repair.
    [INFO FLW-0975] Instances: 3 added, 3 resized, 0 changed in threshold voltage only, 0 moved, 0 removed, of 34350 without fillers. Wires of 50 nets destroyed.
    [INFO FLW-0984] 33579 wires held, 274 of them clock nets and 11713 of them as obstructions near the guides, 818 port pin shapes as obstructions, and 90 nets to route, 0 of them clock nets.
    [INFO FLW-0972] 8 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS 5.5 ps (slow), hold WNS 3.2 ps (fast), 11.9 ps (slow), 0 hold endpoints and 18 slew pins over, SRAM clock pins at most 0.0 ps
    [INFO FLW-0996] 40 of 351 markers of the router's check name a routed net.

Its markers went 2,440, 745, 616, 135, 40 and 40; the router then started
its stubborn-tile pass as the 6th iteration, which took it to 44.5 GB with
nothing else running, and ended with 8. Sign-off's routing, DRC, slack and
frozen groups passed on it (setup +5.5 ps, hold +1.6 ps, 1,000 instances
touched of the 1,314 allowed); electrical failed on 18 pins over 110 ps at
SS on 5 nets, up to 127.5 ps. Three of the five are driven by BUFx12 and
BUFx12f SLVT cells that switch in 14 to 23 ps and reach two or three loads
at 115 to 126 ps over a long wire, unchanged since the first round.

Fourth round
------------

The fourth round (settings ``eco_b0_4``: the second's, and a repeater
halfway along each net whose driver switches in under half the limit while
its far loads are over it; variant ``b0_4``)::

    [INFO FLW-1005] 20 nets that the check of the round before named are routed again too.
    [INFO FLW-1003] 1 drivers of nets over the slew limit sized up, 4 left to repair.
    [INFO FLW-0980] net8590: driver 15.0 ps, 2 loads up to 126.0 ps, repeater eco_wire_repeater_012557 at (85.87, 9.65).
    [INFO FLW-0980] u_input/net6457: driver 22.8 ps, 2 loads up to 124.8 ps, repeater u_input/eco_wire_repeater_112558 at (77.92, 17.36).
    [INFO FLW-0980] g_lane[2].u_lane/net12373: driver 14.1 ps, 2 loads up to 114.6 ps, repeater g_lane[2].u_lane/eco_wire_repeater_212559 at (111.23, 8.91).
    [INFO FLW-0975] Instances: 4 added, 1 resized, 0 changed in threshold voltage only, 0 moved, 0 removed, of 34353 without fillers. Wires of 26 nets destroyed.
    [INFO FLW-0984] 33621 wires held, 274 of them clock nets and 10613 of them as obstructions near the guides, 818 port pin shapes as obstructions, and 52 nets to route, 0 of them clock nets.
    [INFO FLW-0972] 2 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS 7.0 ps (slow), hold WNS 3.2 ps (fast), 11.9 ps (slow), 0 hold endpoints and 4 slew pins over, SRAM clock pins at most 0.0 ps

Its markers went 1,420, 274, 212, 98, 37 and, in the stubborn-tile pass, 2.
Four pins on two nets stay over, neither of them routed by the round: an
OR5x1 net at 120.0 ps and a BUFx2 net at 111.9 ps, whose slew rose with the
wires routed beside them. The rounds so far touch 998 instances (3.04%).

Fifth round and B0 sign-off
---------------------------

The fifth round (settings ``eco_b0_5``, the fourth's, variant ``b0``)::

    [INFO FLW-1003] 2 drivers of nets over the slew limit sized up, 0 left to repair.
    [INFO FLW-0975] Instances: 0 added, 2 resized, 1 changed in threshold voltage only, 0 moved, 0 removed, of 34357 without fillers. Wires of 27 nets destroyed.
    [INFO FLW-0984] 33632 wires held, 274 of them clock nets and 8174 of them as obstructions near the guides, 818 port pin shapes as obstructions, and 41 nets to route, 0 of them clock nets.
    [INFO FLW-0972] 1 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS 7.1 ps (slow), hold WNS 3.2 ps (fast), 11.9 ps (slow), 0 hold endpoints and 0 slew pins over, SRAM clock pins at most 0.0 ps

``touched.py`` counts 1,000 of 32,870 instances touched (3.04%) over the five
rounds, with the 8 macros, both supply nets and all 274 clock nets
unchanged.

Sign-off of the B0 database (``signoff run signoff/drp_switch_b0.toml
--record``, with the scripts of ``87d41c2``, in the partitions' build folder,
where ``lock`` has no lock folder to compare and is N/A)::

    SIGNOFF PASS drp_switch_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its figures: setup +7.1 ps at SS, hold +0.9 ps at FF, no pin over 110 ps
at any corner, 1,006 instances touched by its own count (a resized cell
that moved counts twice), routing, DRC and LVS passing, power 83.8 mW
(estimate). The project's own checks pass on it (``--revision b0``): clock
slew 64.5 ps at worst, SLVT 20.2%, hold buffers 5.63% of the cell area,
utilization 45.5%, 24 chains of at most 189 flops unbroken, scan shift, and
24 of 24 scan inputs reaching one SI pin.

Rounds, and what each left
--------------------------

=====  ==========  =======  =======  ======  ===========  =================
round  touched     nets     pins     setup   hold at FF   router markers
       (all)       routed   over     (ps)    (ps)         after the route
=====  ==========  =======  =======  ======  ===========  =================
A0     -           -        1,482    +11.1   +1.3         -
1      967         1,015    138      +7.0    -0.7         79
2      990         193      38       +6.8    +2.9         35
3      994         90       18       +5.5    +3.2         8
4      998         52       4        +7.0    +3.2         2
5      1,000       41       0        +7.1    +3.2         1
=====  ==========  =======  =======  ======  ===========  =================

The figures are the stage's own timing at SS (setup, pins over) and FF
(hold), on its own extraction after each route.
