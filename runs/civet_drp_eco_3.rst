civet_drp, third and fourth closing rounds (A0)
===============================================

Both rounds ran in the top's build folder on 12 threads, on the views of the
slice's ``a0`` and the front end's fourth round, after the second round
(``runs/civet_drp_eco_2.rst``, renamed ``a0_2``).

Third round (``eco_3``, variant ``a0_3``)
-----------------------------------------

It repairs what timing sign-off of the second round left: setup -23.2 ps on
3 endpoints, hold -9.3 ps on 5 partition scan_in pins, 2 pins at 161.6 ps
and 8 scan_in ports with no buffer. A first start with an incremental route
stopped in repair with GRT-0703, as the second round's first start did, so
the round routed the whole top globally and in detail again (commits
``8b9403a`` to ``c90eb93``)::

    [INFO FLW-0971] base: setup WNS -23.2 ps (slow), hold WNS -4.1 ps (fast), 15.0 ps (slow), 2 hold endpoints and 2 slew pins over, SRAM clock pins at most 0.0 ps
    [INFO FLW-0948] Buffered 8 input ports.
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO FLW-0962] 3 hold buffers at loads that repair left short.
    [INFO FLW-0975] Instances: 16 added, 3 resized, 6 changed in threshold voltage only, 0 moved, 2 removed, of 46177 without fillers. Wires of 33 nets destroyed.
    [INFO FLW-0972] 0 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS -5.3 ps (slow), hold WNS 4.8 ps (fast), 13.8 ps (slow), 0 hold endpoints and 0 slew pins over, SRAM clock pins at most 0.0 ps

Repair had read setup at +6.5 ps before the route. Timing sign-off
(``--only slack,electrical,clocks``) read:

- electrical passes: no pin over 160 ps, every port buffered;
- clocks (port skew) pass;
- setup -5.3 ps at SS on 34 endpoints, all behind the core reset's fan-out
  (``u_core_reset.logic_rst`` to ``u_stats.chunks[16]``);
- hold -0.5 ps at SS at ``g_lane[2].u_lane.g_entry[5].stored[19]/SI``
  from ``scan_in[25]``, and -0.1 ps at FF at ``u_slice2/scan_in[7]``. Sign-off
  takes an input's budget from the clock at the port registers (0.489 ns at
  SS for ``scan_in[25]``); the stage's own timing read both pins over 15 ps.

Fourth round (``eco_4``, variant ``a0``)
----------------------------------------

Another whole-level route moves slack again, and repair in an incremental
session stops with GRT-0703 on these databases. The round therefore ran no
repair: before the global router's session it changed the cells of every
path under 10 ps of setup slack to SLVT, which keeps their footprint and
pins, and put two BUFx2 cells in front of each of the two short pins; it
then routed only the nets of those buffers (commit ``4a8e4f4``)::

    [INFO FLW-1001] Setup pass 1: 184 paths under 10.0 ps, 215 cells changed to SLVT.
    [INFO FLW-1001] Setup pass 2: 10 paths under 10.0 ps, 4 cells changed to SLVT.
    [INFO FLW-1001] Setup pass 3: 7 paths under 10.0 ps, 2 cells changed to SLVT.
    [INFO FLW-1001] Setup pass 4: 2 paths under 10.0 ps, 1 cells changed to SLVT.
    [INFO FLW-1001] Setup pass 5: 1 paths under 10.0 ps, 0 cells changed to SLVT.
    [INFO FLW-1002] 222 cells on slow paths changed to SLVT.
    [INFO FLW-0962] 4 hold buffers at loads that repair left short.
    [INFO FLW-0975] Instances: 4 added, 0 resized, 222 changed in threshold voltage only, 0 moved, 0 removed, of 46191 without fillers. Wires of 2 nets destroyed.
    [INFO FLW-0984] 41043 wires held, 1245 of them clock nets and 3788 of them as obstructions near the guides, 1266 port pin shapes as obstructions, and 16 nets to route, 0 of them clock nets.
    [INFO FLW-0972] 10 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS 8.9 ps (slow), hold WNS 4.1 ps (fast), 18.9 ps (slow), 0 hold endpoints and 0 slew pins over, SRAM clock pins at most 0.0 ps

For the two named pins the stage's line ``FLW-0968`` prints the margin less
the named buffers' delay (-1.0 ps), not a slack. The router's check named 4
of 93 markers on routed nets; one mending pass on 2 nets left none (0 of 94).
The incremental route took about 10 GB.

Sign-off of the fourth round
----------------------------

``signoff run signoff/civet_drp.toml --only`` every group but ``ir``
``--record -j 5`` (signoff 1.6d), on this database with the slice's ``a0``
and the front end's fourth round inside, with the scripts of ``4a8e4f4``::

    PASS  electrical   13 of 13 items passed, 241 s
    PASS  slack        30 of 30 items passed, 243 s
    PASS  clocks       16 of 16 items passed, 586 s
    PASS  lvs          7 of 7 items passed, 739 s
    PASS  routing      6 of 6 items passed, 741 s
    PASS  mutants      2 of 2 items passed, 2142 s
    PASS  drc          3 of 3 items passed, 3221 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PARTIAL civet_drp (not signed off): 27 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record; not run: ir

Its figures: setup +12.5 ps at SS (estimate: the front end's register files
and the slices' SRAMs have typical views only), hold +10.9 ps at SS and
+3.1 ps at FF in both modes, port skew 33.3 ps, power 331.7 mW (estimate),
DRC and LVS clean. They are in ``runs/signoff.csv``.

Own checks on this database: clock slew passes at 74.5 ps (SS,
``clkbuf_leaf_9_clock_group_east_net_regs/A``); targets pass (SLVT 4.3%,
hold buffers 9.92% of cell area with 8,153 buffers, channels at most
11.99 um with only repeaters, taps, fill and 76 boundary registers, no M7
track taken); the scan shift passes through all 120 chains and 23,741
flops; flat timing with every partition inside passes (setup +4.4 ps at SS,
hold +4.1 ps at FF, both modes).

The ir group, run apart (``--only ir``), read 14.59% on VDD at 332 mW in
its solver, with each partition's power on one node, and its
post-processing had not ended after an hour, when it was stopped. The
own check ``scripts/signoff/ir_top.tcl``, with each partition's power spread
over its V6 joins and sign-off's power of this run, reads 0.63% on VDD
(4.4 mV at ``clock_pad_east_9_1_buffer_0``) and 0.75% on VSS (5.3 mV at
``output459``), both estimates.

A0 hand-off
-----------

``make handoff REVISION=a0 THREADS=4`` then ran in the same build folder
(about five minutes) and wrote, for each of the three levels, the routed
database and GDS, the LEF, the netlist, Liberty and SPEF for the slow,
typical and fast corners (one session a corner) and the SDC of both modes
into ``build/handoff/a0/``. The top's clock-to-output at ``m_rec_valid[0]``
reads 706 ps in its slow view and 424 ps in its fast view at the smallest
load.
