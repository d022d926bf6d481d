drp_switch, B0 first round with drivers sized up
================================================

Third start
-----------

The front end's first B0 round (``make switch-eco-b0``, settings ``eco_b0``)
ran a third time on its signed-off A0 database, on 8 threads
with the route on 4, alone on the machine but for a top-level global route.
It differs from the second start of ``runs/drp_switch_b0_2.rst`` in three
settings, each from the paths that that start left:

- Drivers sized up (``eco_slew_size``, new in the ECO stage): after the SLVT
  swaps, the driver of each net still over 110 ps changes to the smallest
  stronger SLVT cell of its own function, at most three times its width,
  that brings every pin of the net under the limit. The nets over at A0
  (read from the A0 database with the B0 constraints at SS) were mostly
  single loads at the end of long wires: 49 ``stage_code`` nets driven by
  INVx1, 39 nets driven by OR5 gates, 45 by BUFx3.
- Hold margin 3 ps, where the second start's 6 ps gave 97 hold buffers;
  hold at B0 is +1.3 ps at FF before the round.
- Setup by threshold voltage below 15 ps (one path, 7 cells).

::

    [INFO FLW-0971] base: setup WNS 11.1 ps (slow), hold WNS 1.3 ps (fast), 14.4 ps (slow), 0 hold endpoints and 1482 slew pins over, SRAM clock pins at most 0.0 ps
    [INFO FLW-0979] 397 drivers of nets over the slew limit changed to SLVT.
    [INFO FLW-1003] 97 drivers of nets over the slew limit sized up, 58 left to repair.
    [INFO RSZ-0038] Inserted 107 buffers in 65 nets.
    [INFO RSZ-0032] Inserted 16 hold buffers.
    [INFO FLW-0975] Instances: 123 added, 98 resized, 355 changed in threshold voltage only, 0 moved, 0 removed, of 34170 without fillers. Wires of 364 nets destroyed.
    [INFO FLW-0983] Wires of 485 untouched signal nets across changed cells destroyed, to give the router their pins.
    [INFO FLW-0984] 32637 wires held, 274 of them clock nets and 28440 of them as obstructions near the guides, 828 port pin shapes as obstructions, and 972 nets to route, 0 of them clock nets.
    [INFO FLW-0972] 52 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS -7.0 ps (slow), hold WNS 0.7 ps (fast), 5.8 ps (slow), 0 hold endpoints and 156 slew pins over, SRAM clock pins at most 0.0 ps
    [INFO FLW-0996] 75 of 397 markers of the router's check name a routed net.

Against the second start, the round added 123 cells instead of 322 and
routed 972 nets instead of 1,345, and its route took 27 GB at most. Its
markers fell over the route's five iterations from 6,622 to 1,112, 1,124,
215, 64 and 52, still falling when the route ended.

The three mending passes, each routing the nets that the check named and
those across its markers with every other wire held, did not converge:

======  ==================  ================================  ==============
pass    nets routed         markers on routed nets after it   pins over
======  ==================  ================================  ==============
round   972                 75 of 397                         156
1       27 + 92 beside      47 of 353                         165
2       21 + 81 beside      91 of 392                         242
3       32 + 110 beside     252 of 549                        262
======  ==================  ================================  ==============

Each pass held the wires around its nets and routed them again longer,
which raised the slew of their pins, and left markers against the held
wires. ``touched.py`` counted 576 instances touched (1.75%) and every clock
net unchanged. The database was set aside.

What the round left
-------------------

The routed database, read with its own extraction and the B0 constraints
at SS, has 156 pins over 110 ps on 46 nets, up to 127.9 ps:

- 26 nets that the round routed, whose routed wires are longer than
  repair's placement estimate (``u_xbar/_1784_``, INVx4 SLVT with 20 loads,
  127.9 ps);
- nets that feed cells which the round sized up, whose input load grew
  (``g_lane[0].u_lane/net12370``, BUFx12f RVT, 122.8 ps), and three OR5
  gates;
- 8 ``xbar_row`` output ports, whose nets the round's sizing did not read,
  since it looked for pins only (111 to 115 ps).

The stage now reads output ports' nets, keeps a sized cell's input nets
under the limit, sizes to a margin under the limit where it can, and lets a
level run the incremental route longer (``eco_route_end_iter``).
