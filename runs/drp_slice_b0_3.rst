drp_slice, second B0 round
==========================

The slice's second B0 round (``eco_b0_2``, the second step of ``make
slice-eco-b0``) reads the mended first round (``b0_1``,
``runs/drp_slice_b0_2.rst``), whose B0 sign-off failed only on 48 pins over
110 ps (up to 121.8 ps, SRAM write-data and address pins) and on its missing
record row, and writes ``b0``. It ran on 4 threads in a build folder of its
own that links the slice's A0 database. Each try started from the same
``b0_1``; the lines are the stage's own.

::

    [INFO FLW-0995] Kept 369 clock nets and 537 clock buffers.
    [INFO FLW-0971] base: setup WNS 0.4 ps (slow), hold WNS 0.2 ps (fast), 9.5 ps (slow), 0 hold endpoints and 48 slew pins over, SRAM clock pins at most 0.0 ps

Tries
-----

1. 10 ps of slew margin, 5 of setup and 3 of hold: repair found 206 nets over
   100 ps and 125 hold endpoints under 3 ps::

    [INFO RSZ-0038] Inserted 346 buffers in 195 nets.
    [INFO RSZ-0032] Inserted 125 hold buffers.
    [INFO FLW-0975] Instances: 473 added, 18 resized, 0 changed in threshold voltage only, 0 moved, 0 removed, of 17666 without fillers. Wires of 352 nets destroyed.
    [INFO FLW-0984] 15784 wires held, 369 of them clock nets and 15680 of them as obstructions near the guides, 323 port pin shapes as obstructions, and 1784 nets to route, 0 of them clock nets.

   With the first round's 286 that would pass the 4% of the A0 instances
   (658); it was stopped in its route.
2. 3 ps of slew margin and 1 ps of hold: 87 cells added, 414 nets to route
   among 14,727 held wires; the incremental route grew to 49 GB in under
   three minutes and was killed for memory.
3. The drivers of the nets over 110 ps changed to SLVT first (12 swaps), then
   repair with no slew margin: 4 cells added, 51 nets routed in about 20 GB,
   0 markers, and in the stage's own timing setup +7.1 ps, hold +1.1 ps and
   6 pins over. Two of the 12 drivers were scan flops, swapped past the
   don't-use list, and the global router's incremental session destroyed
   the wires of every net on a swapped cell, their two clock nets among
   them, which the round then routed again. It was stopped; the stage now
   keeps every clock net's wire through the session.
4. As 3, with 3 ps of slew margin: 71 cells added and 367 nets to route among
   14,683 held wires; stopped at 16 GB beside the top's route, since try 2
   had grown to 49 GB with as many.
5. As 3, with the clock wires kept (369 kept, none routed): 51 nets routed,
   0 markers, three mending passes on 2 nets each, which left 8 markers
   of the router's check on those two nets (``net4801`` and
   ``u_window/net4460``). Sign-off (``--only slack,electrical,frozen``)
   read setup +7.1 ps, hold +0.6 ps and frozen passing, and 8 pins over
   110 ps, up to 110.9 ps (``g_bank[1].u_bank/_1189_/A``). The
   touched-instance check counted 303 instances (1.84%) and failed on the
   two clock nets whose sinks, the swapped scan flops, changed master.
6. The swaps keep to the don't-use list and cover every net over 100 ps (109
   swaps), then repair with no margin: 6 cells added, but the global router
   destroyed the wires of the swapped cells' nets, and 263 nets were to be
   routed; it was stopped at 40 GB beside the top's route. The swaps now come
   before the global router's session.
7. The swaps before the session (108 drivers of nets over 100 ps), then
   repair with no slew margin, 5 ps of setup and 1 ps of hold margin::

    [INFO FLW-0979] 108 drivers of nets over the slew limit changed to SLVT.
    [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO FLW-0975] Instances: 6 added, 1 resized, 109 changed in threshold voltage only, 0 moved, 0 removed, of 17666 without fillers. Wires of 9 nets destroyed.
    [INFO FLW-0910] Clock wires: 369 kept through the global route, 0 to route again for pins that changed: .
    [INFO FLW-0984] 16838 wires held, 369 of them clock nets and 15303 of them as obstructions near the guides, 323 port pin shapes as obstructions, and 36 nets to route, 0 of them clock nets.
    [INFO FLW-0972] 0 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS 7.1 ps (slow), hold WNS 1.0 ps (fast), 9.5 ps (slow), 0 hold endpoints and 0 slew pins over, SRAM clock pins at most 0.0 ps

   The router's check named 8 of 176 markers on two routed nets, and three
   mending passes on them left them. Touched instances
   (``scripts/signoff/touched.py``)::

    touched 399 of 16466 (2.42%, at most 4%)
    clock nets     369  unchanged
    TOUCHED PASS: drp_slice

B0 sign-off
-----------

``signoff run signoff/drp_slice_b0.toml --record -j 6`` (signoff 1.6d) on
this database, with the scripts of ``79f59d4``::

    SIGNOFF PASS drp_slice_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its figures: setup +7.1 ps at SS, hold +0.6 ps at FF, no pin over 110 ps,
touched instances 409 by sign-off's own count (270 added, 129 resized, 10
moved), static IR drop 0.43% (estimate), power 56.7 mW (estimate), DRC and
LVS clean, frozen unchanged. The router's check markers that the mending
passes left are not among sign-off's routing findings. The figures are in
``runs/signoff.csv`` (``drp_slice_b0``).
