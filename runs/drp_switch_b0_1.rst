drp_switch, first B0 round (stopped)
====================================

The front end's B0 round (``make switch-eco-b0``) was started on its
signed-off fourth closing round (``runs/drp_switch_eco_5.rst``) at commit
``8867e33``, on 8 threads with the route on 4, and stopped in its first
detailed-route iteration so that the slice's second B0 round had the
machine's memory. Its lines before the route::

    [INFO FLW-0971] base: setup WNS 11.1 ps (slow), hold WNS 1.3 ps (fast), 14.4 ps (slow), 0 hold endpoints and 1482 slew pins over, SRAM clock pins at most 0.0 ps
    [INFO RSZ-0034] Found 327 slew violations.
    [INFO RSZ-0038] Inserted 391 buffers in 269 nets.
    [INFO RSZ-0032] Inserted 89 hold buffers.
    [INFO FLW-0975] Instances: 480 added, 88 resized, 0 changed in threshold voltage only, 0 moved, 1 removed, of 34170 without fillers. Wires of 530 nets destroyed.
    [INFO FLW-0984] 31906 wires held, 274 of them clock nets and 30047 of them as obstructions near the guides, 821 port pin shapes as obstructions, and 2059 nets to route, 0 of them clock nets.

As on the slice, B0's hold uncertainty costs little (hold +1.3 ps at FF
before the round) and the 110 ps transition limit is the work: 1,482 pins
on 327 nets. The round touches 569 instances, 1.7% of the 32,870 that the
budget counts. No B0 database of the front end exists.
