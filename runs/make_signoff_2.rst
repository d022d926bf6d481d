make signoff from a clean checkout, second run
==============================================

``make signoff THREADS=12`` on a fresh clone of commit ``2dfb6d5``, with
``build/`` empty and ``HOME`` set to an empty folder, from 05:12 to 06:53.
The partitions built side by side on 6 threads each. While they built, the
clone was fast-forwarded three times, to ``70a7f2a``, ``6846d6c`` and
``6576dfe``; those commits changed the top's feed points, its sign-off
configuration, the own IR check, documents and, in the last, the ECO
route's thread count, and no input of a step that had already started.

It did not get past the partitions. Two ECO rounds ran out of memory:

- the front end's first closing round (``a0_1``), at 48.7 GB on 6 threads,
  in the router's passes on stubborn tiles, which chase the line ends where
  two held wire pieces meet (``flow/lib/eco.tcl``);
- the slice's B0 round, at 44.9 GB on 6 threads, in the same passes, after
  the front end's failure had let it start.

Every later step then failed on a missing database, the top's build among
them: it was stopped by hand once the front end had failed, so that a top
could be built on the partitions of this run outside the graph
(``runs/civet_drp_route_5.rst``).

Its summary, for the steps that judged a database::

    build-drp_slice          PASS  worst slack min 0.40
    signoff-drp_slice        PASS  SIGNOFF PASS drp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    clock-slew-drp_slice     PASS  CLOCK SLEW PASS: drp_slice
    targets-drp_slice        PASS  TARGETS PASS: drp_slice
    scan-shift-drp_slice     PASS  SCAN SHIFT PASS: drp_slice
    scan-inputs-drp_slice    PASS  SCAN INPUTS PASS: drp_slice: 16 of 16 scan_in bits reach one SI pin and nothing else
    fourstate                PASS
    build-drp_switch         FAIL  make[2]: *** [flow/eco.mk:33: switch-eco] Error 2
    build-drp_slice-b0       FAIL  make[2]: *** [flow/eco.mk:66: slice-eco-b0] Error 2

``scan-shift-drp_switch`` passed on the front end's ``base`` netlist, since
the script takes the newest routed netlist it finds when the closing round
has none. That pass judges the routed front end before its rounds, not A0.

The slice
---------

The slice's flow gave the same routed database as before (setup +6.6 ps,
hold -3.2 ps at FF on 2 endpoints, 5 slew pins, SRAM clock pins up to
94.9 ps). Its closing round now routes incrementally::

    [INFO FLW-0975] Instances: 38 added, 4 resized, 0 changed in threshold voltage only, 0 moved, 0 removed, of 17364 without fillers. Wires of 44 nets destroyed.
    [INFO FLW-0984] 16664 wires held, 363 of them clock nets and 13108 of them near the guides, and 167 nets to route, 6 of them clock nets.
    [INFO FLW-0971] after the ECO: setup WNS 12.1 ps (slow), hold WNS 6.2 ps (fast), 15.0 ps (slow), 0 hold endpoints and 0 slew pins over, SRAM clock pins at most 67.5 ps

Sign-off passed every check. Against the first run (``runs/make_signoff_1.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - first run (whole reroute)
     - this run (incremental)
   * - setup, SS
     - +8.6 ps
     - +12.1 ps (estimate)
   * - hold, FF
     - +5.2 ps
     - +5.4 ps
   * - IR drop
     - 0.43%
     - 0.43% (estimate)
   * - router markers
     - 0
     - 0
   * - SLVT share, hold buffers, utilization
     - 21.3%, 3.2%, 52.3%
     - 21.3%, 3.21%, 52.3%

The front end by hand
---------------------

The front end's rounds were then run by hand in the same build
(``make switch-eco``) on ``6576dfe``, with the route on 4 threads. The first
round again reached the stubborn-tile passes and was killed at 49.0 GB.
With the route ending after its 7th iteration (``0aa360f``) it routed in
7 passes and left 92 markers, and was killed at 25.5 GB in the router's
check after the route, while the top's sign-off shared the machine. Run
once more with the machine to itself, it routed the same 7 passes and was
killed again in that check, with the session at 32 GB before it: the
session keeps the route's memory while the check builds its own copy of the
design. The check has to run in a session of its own. Its
figures before the round, on the current RTL::

    [INFO FLW-0971] base: setup WNS -14.0 ps (slow), hold WNS -3.5 ps (fast), 14.1 ps (slow), 3 hold endpoints and 31 slew pins over, SRAM clock pins at most 0.0 ps
    [INFO FLW-0975] Instances: 460 added, 30 resized, 0 changed in threshold voltage only, 0 moved, 0 removed, of 33284 without fillers. Wires of 470 nets destroyed.

Fixes
-----

- The ECO rounds and the top's detailed route take one lock
  (``flow/eco.mk``), so no two of them share the machine's memory.
- An ECO round routes on 4 threads at most and ends after the 7th
  iteration (``flow/lib/eco.tcl``).
- The slice's B0 round waits for the front end's A0 rounds.
