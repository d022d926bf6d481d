civet_drp, first start of the B0 round (stopped)
================================================

A trial of the top's B0 round (settings ``eco_b0``) on its routed A0
database, with the slice's B0 views and the front end's A0 views (its B0
round had not ended), on 6 threads with the route on 4, beside the front
end's B0 route. Before the global router's session it read::

    [INFO FLW-0971] base: setup WNS 8.9 ps (slow), hold WNS -0.9 ps (fast), 13.9 ps (slow), 1 hold endpoints and 570 slew pins over, SRAM clock pins at most 0.0 ps
    [INFO FLW-0979] 168 drivers of nets over the slew limit changed to SLVT.
    [INFO FLW-1003] 11 drivers of nets over the slew limit sized up, 54 left to repair.
    [INFO RSZ-0038] Inserted 91 buffers in 54 nets.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO FLW-0968] u_slice0/scan_in[5]: hold -7.0 ps, 1 buffers (pass 1).
    [INFO FLW-0968] u_slice2/scan_in[4]: hold -7.0 ps, 1 buffers (pass 1).
    [INFO FLW-0968] u_slice2/scan_in[6]: hold -7.0 ps, 1 buffers (pass 1).
    [INFO FLW-0968] u_sequencer.done_in[1]$_SDFF_PP0_/D: hold -7.0 ps, 1 buffers (pass 1).
    [INFO FLW-0975] Instances: 100 added, 11 resized, 163 changed in threshold voltage only, 0 moved, 0 removed, of 46195 without fillers. Wires of 84 nets destroyed.
    [INFO FLW-0984] 40738 wires held, 1245 of them clock nets and 27882 of them as obstructions near the guides, 1261 port pin shapes as obstructions, and 421 nets to route, 0 of them clock nets.

The -7.0 ps of each named pin is the stage's count of one buffer, not a
slack. The fifth named endpoint, ``u_input.beat_number[0]`` behind
``s_axis_tvalid``, got no buffer, since its setup slack is under 100 ps.
The round touches 274 instances (0.6% of the top's), against 4%.

Its detailed route was killed for memory at 22.7 GB, still growing, while
the front end's route held 25 GB; it had been started with the lower
priority for that case. The round needs the machine to itself, and the
front end's B0 views.

Second start
------------

The round ran again on the B0 views of both partitions, with its route on 2
threads, alone on the machine but for the front end's B0 sign-off and own
checks. Before its route it read the same figures as the first start
(setup +8.9 ps, hold -0.9 ps at FF on 1 endpoint, 570 pins over 110 ps), so
the partitions' B0 changes leave the top's boundary timing as it was. Its
route held 22.4 GB, ended its first iteration after about 11 minutes with
1,602 markers, and had not ended its second after 11 more, when it was
stopped so that the work could land. The settings go back to the stage's 4
route threads; the round needs the machine to itself.
