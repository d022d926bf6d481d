civet_drp, first closing round (A0)
=====================================

The top's closing round (``make top-eco``, variant ``a0``) ran on the fifth
routed top (``runs/civet_drp_route_5.rst``) in its build folder, on 12
threads, at commit ``0cdb52b`` with the ECO stage of ``b0db80e``, on the
views of the slice's ``a0`` and of the front end's third round (``a0_3``,
``runs/drp_switch_eco_5.rst``), and signed off there. A first run was killed in its detailed route
(24 GB), when a partition's router check and a mending pass ran beside it;
the second had the route to itself.

The round
---------

::

    [INFO FLW-0971] base: setup WNS -49.2 ps (slow), hold WNS -8.8 ps (fast), -5.3 ps (slow), 121 hold endpoints and 76 slew pins over, SRAM clock pins at most 0.0 ps
    [INFO FLW-0975] Instances: 2177 added, 190 resized, 0 changed in threshold voltage only, 0 moved, 2 removed, of 44248 without fillers. Wires of 2675 nets destroyed.
    [INFO FLW-0978] Wires of 36408 more nets destroyed, to be routed again on their guides.
    [INFO FLW-0972] 0 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS -80.2 ps (slow), hold WNS 8.0 ps (fast), 14.1 ps (slow), 0 hold endpoints and 48 slew pins over, SRAM clock pins at most 0.0 ps

Repair read setup at +11.2 ps before the route (``u_input.beat_number[23]``
last) and added 2,072 hold buffers for its 10 ps hold margin (1,997
endpoints under it). The route took about 40 minutes and 24 GB and ended with no
marker.

Sign-off
--------

``signoff run signoff/civet_drp.toml --out build/signoff/civet_drp -j 5``
(signoff 1.6d), on this database:

- register-to-register setup and every hold check pass at SS, TT and FF in
  both modes; the input stage's setup from ``s_axis_tvalid`` is met;
- output setup fails at SS on 18 of 809 endpoints, -95.8 ps worst
  (``u_switch/scan_out[5]`` to ``scan_out[37]``), and at TT on 2 (-9.6 ps);
- 48 pins over 160 ps at SS, up to 455.5 ps (``wire21424/A``);
- 22 groups pass, among them clocks (port skew), routing, power,
  gate-level benches, equivalence, RTL comparison, coverage and mutants;
- LVS and DRC fail inside the front end's third-round layout, which the top
  had merged: 4 shorts (``beat_code[255]`` to ``beat_valid``,
  ``beat_code[15]`` to ``[16]``, ``[183]`` to ``[185]``, ``[188]`` to
  ``[190]``) and 3 markers at (21.6, 130.2) um on its west pins;
- the ir group's solver read 2.28% on VDD with 248 mW (the front end's
  power was missing: its sign-off folder had been emptied by a run of its
  own), and its post-processing then held one core for over two hours
  without a verdict; the run was stopped there, so ir, levels, goals and
  record have no result from it.

With the front end's fourth round merged into the top's GDS and its views
in place (``--only lvs,levels,slack,electrical,clocks``), LVS, levels and
clocks pass, and output setup reads -98.3 ps on the same 18 endpoints. DRC
was not run again.

Flat timing (``scripts/signoff/flat_timing.tcl``, every partition inside,
the front end's fourth round) reads setup -69.7 ps at SS in the functional
mode at ``scan_out[37]`` and passes every other setup path and every hold
path in both modes (hold +1.6 ps at FF).

Own checks on this database: clock slew passes at 76.8 ps (SS,
``clkbuf_leaf_9_clock_group_east_net_regs/A``), targets pass (SLVT 3.9%,
hold buffers 9.81% of cell area with 8,116 buffers, channels at most
11.99 um with only repeaters, taps, fill and 76 boundary registers, no M7
track taken), and the scan shift passes through all 120 chains and 23,741
flops.

Diagnosis
---------

Both classes are scan ports. Each slew pin lies on a net that leaves a
partition's pin on the channel side and runs to a port on the far edge of
that partition::

    place11787: u_slice0 (21.6, 181.4) -> place11788 (41.8, 180.1) -> wire21418 (87.2, 180.1) -> place11787 (139.1, 279.7) -> output1190
    wire21424:  u_slice2 (21.6, 6.5) -> place11459 (73.5, 104.2) -> wire21425 (80.5, 104.5) -> wire21424 (135.9, 5.1)
    output1162: u_slice3 (202.2, 6.5) -> place11418 (326.3, 104.2) -> wire21403 (311.1, 104.2) -> output1162 -> scan_out[117]

The repeaters stand in the channel, and the last hop crosses a whole slice
(96.7 um), where no cell can stand, so no repair mends it. The output
misses are the front end's chain ends, which reach their ports on the
east edge with 450 ps left outside. The cause is the top's pin plan for
the scan ports: they stand on the north and south edges, while the chains
that they serve end on the partitions' channel sides. The fix is a
floorplan change: put those ports at the channels' ends on the west and
east edges (or end each chain on a top register next to its port), and
rebuild the top from its floorplan. That was not done in this session.
