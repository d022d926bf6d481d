drp_switch, closing rounds on the current RTL (A0)
====================================================

The front end's four closing rounds (``make switch-eco``) ran on the routed
``base`` of the second ``make signoff`` (``runs/make_signoff_2.rst``), in
its build folder, on 12 threads, outside ``make signoff``: round 1 at commit ``e87ae11``,
round 2 with the settings of ``ab9933c``, round 3 at ``f2acc98`` with the
settings of ``93476c7``, its mending passes with the scripts of
``a8a378e`` to ``99faea3``, and round 4 at ``b01a047``. Each line below is the
stage's own (``FLW-0971`` is the ECO stage's timing summary after
extraction in a session of its own).

Why the rounds changed
----------------------

In ``make_signoff_2`` the first round was killed four times. Its 27,395 kept
wires near the nets to route were held as routing obstructions, which took
the incremental route to 26 GB on 4 threads, and the router's check after
the route ran from the route's session, which kept that memory. Three
changes came out of it:

- the router's check after a round runs as a make step of its own, once the
  round's session has ended (``flow/lib/eco_check.tcl``);
- the first round, which splits clock nets anyway, routes every wire again
  on its guides, as A0 allows (13 GB at the stage before);
- an incremental route ends after its 5th iteration. The router starts its
  stubborn-tile passes once its markers stop falling, which on the slice's
  B0 round was the 6th iteration, where it went from 16 GB to 42 GB and was
  killed. Markers that stay are mended by passes of their own (below).

Rounds
------

Round 1 (``a0_1``, every wire routed again)::

    [INFO FLW-0971] base: setup WNS -14.0 ps (slow), hold WNS -3.5 ps (fast), 14.1 ps (slow), 3 hold endpoints and 31 slew pins over, SRAM clock pins at most 0.0 ps
    [INFO FLW-0946] Split 3 clock nets over 70 ps.
    [INFO FLW-0975] Instances: 460 added, 30 resized, 0 changed in threshold voltage only, 0 moved, 0 removed, of 33284 without fillers. Wires of 470 nets destroyed.
    [INFO FLW-0978] Wires of 32130 more nets destroyed, to be routed again on their guides.
    [INFO FLW-0972] 0 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS -38.8 ps (slow), hold WNS -3.2 ps (fast), 13.3 ps (slow), 2 hold endpoints and 12 slew pins over, SRAM clock pins at most 0.0 ps

The route took 16 minutes and 16.5 GB. Repair had read setup at +10 ps; the
resizer took each new net as a bare pin load (EST-0027), so those paths
were seen too fast. The later rounds and the top's round therefore
estimate new nets from placement (``est::set_parasitics_src placement``),
as the B0 rounds already did.

Round 2 (``a0_2``, incremental, near wires as obstructions, then ended
after the 7th iteration)::

    [INFO FLW-0975] Instances: 426 added, 272 resized, 0 changed in threshold voltage only, 0 moved, 0 removed, of 33744 without fillers. Wires of 923 nets destroyed.
    [INFO FLW-0984] 31209 wires held, 274 of them clock nets and 28602 of them near the guides, and 2277 nets to route, 0 of them clock nets.
    [INFO FLW-0972] 250 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS -17.1 ps (slow), hold WNS 9.9 ps (fast), 18.4 ps (slow), 0 hold endpoints and 0 slew pins over, SRAM clock pins at most 0.0 ps

Its repair ran without the placement estimate: it read +15 ps of setup
before the route. Hold repair with its 10 ps margin added 415 hold buffers,
most of them on paths from the input ports, whose 96 nm pin pitch on M4
matters below. The route took 27.2 GB on 4 threads; the machine had it to
itself.

Round 3 (``a0``, incremental): a first run held every kept wire on special
nets, which read setup -0.3 ps after its route and was stopped, since the
same holding left 379 markers on the slice's B0 round. The round kept
5 ps of setup from then on and ran with the near wires as obstructions::

    [INFO FLW-0975] Instances: 0 added, 38 resized, 0 changed in threshold voltage only, 0 moved, 0 removed, of 34170 without fillers. Wires of 0 nets destroyed.
    [INFO FLW-0983] Wires of 84 untouched signal nets across changed cells destroyed, to give the router their pins.
    [INFO FLW-0984] 33336 wires held, 274 of them clock nets and 7746 of them as obstructions near the guides, and 150 nets to route, 0 of them clock nets.
    [INFO FLW-0972] 70 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS 4.6 ps (slow), hold WNS 10.0 ps (fast), 18.5 ps (slow), 0 hold endpoints and 0 slew pins over, SRAM clock pins at most 0.0 ps

Mending passes
--------------

The check after round 3 named 30 markers on routed nets, all between
neighbouring input port nets (``beat_code[40]`` to ``beat_code[151]``):
shorts, end-of-line and cut spacing on M4 and M5 at the west edge, where the
round had resized the hold buffers behind the ports. Three kinds of pass
were tried:

1. the routed nets of the markers alone (9, then 8 nets): 30, 20 and 26
   markers stayed, moving from one pair of port nets to the next;
2. with every signal net within 1 um of a marker too, and with the pins of
   held port nets as obstructions, since the router leaves a net without
   guides out and with it the shapes of its pins: 15 markers, then 74
   router markers on 54 nets;
3. with every port net whose pin lies within 2 um of a port net to mend::

    [INFO FLW-0996] 32 of 273 markers of the router's check name a routed net.
    [INFO FLW-0915] 61 port nets beside the port nets to mend are routed again too.
    [INFO FLW-0914] Mending pass on 74 nets.
    [INFO FLW-0972] 0 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS 4.6 ps (slow), hold WNS 10.0 ps (fast), 18.5 ps (slow), 0 hold endpoints and 0 slew pins over, SRAM clock pins at most 0.0 ps
    [INFO FLW-0996] 0 of 226 markers of the router's check name a routed net.

The third kind is what ``eco_mend`` in ``flow/eco.mk`` now runs, up to
three passes after every round. Markers of the router's check that name no
routed net are the base database's own; sign-off's routing check judges
the whole database.

Sign-off on that database (``signoff run signoff/drp_switch.toml``,
stopped after its routing group) passed slack (36 of 36 items) but failed
three groups: routing and LVS on markers and 4 shorts between port nets
that the second round had routed (``beat_code[15]`` and ``[16]``,
``[183]`` to ``[190]``, ``beat_code[255]`` and ``beat_valid``) and on
M2 markers of its ``u_input`` and ``u_xbar`` nets, which the third
round's check had not covered; and clocks, with 61.9 ps at TT against
60 ps at ``g_lane[2].u_lane/free_map[60]`` CLK. The project's clock-slew
check read 81.6 ps at SS at ``clock_split_buffer_1/A``. Each round's check
now covers the nets that the incremental rounds before it routed. Mending
passes on the third round with those nets (2,394) named 26, then 36
markers on 130 and 160 nets and did not converge, so they were stopped.

Round 4
-------

The fourth round (``eco_4``) reads the third round's database (``a0_3``),
moves the far register to the nearest leaf, pulls the split buffer halfway
to its driver, and routes every wire again, as A0 allows::

    [INFO FLW-0919] g_lane\[2\].u_lane/free_map\[60\]$_SDFF_PP1_: clock pin moved from clknet_leaf_52_core_clk_regs to clknet_leaf_38_core_clk_regs, whose driver is 3.9 um away.
    [INFO FLW-0917] Clock buffer clock_split_buffer_1 pulled from (152.44, 4.05) to (173.17, 25.17) um.
    [INFO FLW-0975] Instances: 0 added, 22 resized, 0 changed in threshold voltage only, 1 moved, 0 removed, of 34170 without fillers. Wires of 0 nets destroyed.
    [INFO FLW-0978] Wires of 33431 more nets destroyed, to be routed again on their guides.
    [INFO FLW-0972] 0 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS 11.1 ps (slow), hold WNS 6.3 ps (fast), 19.4 ps (slow), 0 hold endpoints and 0 slew pins over, SRAM clock pins at most 0.0 ps

Repair read setup at +10.2 ps before the route (9 endpoints under the
10 ps margin, 26 cells resized) and found no hold miss under 8 ps. The
route took 18 minutes and 16.6 GB on 12 threads, and setup came out at
+11.1 ps, where the first round's full route, with no estimate for its new
nets, had lost 49 ps against its repair.

Clock nets: rounds 2 and 3 and every pass routed none (``0 of them clock
nets``) and held all 274 unchanged (``FLW-0992`` would have stopped the
stage otherwise).
