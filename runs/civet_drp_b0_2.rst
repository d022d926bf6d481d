civet_drp, B0 rounds one and two, and B0 sign-off
=================================================

The top's B0 rounds on its routed A0 database (the fourth closing round,
``runs/civet_drp_eco_3.rst``), with both partitions' B0 views, made by the
make target's commands outside ``make signoff``, alone on the machine but
for the partitions' builds of a ``make signoff``, on 6 threads with the
route on 4.

First round
-----------

The settings of ``eco_b0`` as of ``74ef493`` (route to its 5th iteration,
three mending passes)::

    [INFO FLW-0971] base: setup WNS 8.9 ps (slow), hold WNS -0.9 ps (fast), 13.9 ps (slow), 1 hold endpoints and 570 slew pins over, SRAM clock pins at most 0.0 ps
    [INFO FLW-0979] 168 drivers of nets over the slew limit changed to SLVT.
    [INFO FLW-1003] 11 drivers of nets over the slew limit sized up, 54 left to repair.
    [INFO RSZ-0038] Inserted 91 buffers in 54 nets.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO FLW-0962] 4 hold buffers at loads that repair left short.
    [INFO FLW-0975] Instances: 100 added, 11 resized, 163 changed in threshold voltage only, 0 moved, 0 removed, of 46195 without fillers. Wires of 84 nets destroyed.
    [INFO FLW-0984] 40738 wires held, 1245 of them clock nets and 27882 of them as obstructions near the guides, 1261 port pin shapes as obstructions, and 421 nets to route, 0 of them clock nets.
    [INFO FLW-0972] 16 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS 6.6 ps (slow), hold WNS 0.4 ps (fast), 7.5 ps (slow), 0 hold endpoints and 34 slew pins over, SRAM clock pins at most 0.0 ps
    [INFO FLW-0996] 18 of 213 markers of the router's check name a routed net.

The route took 18 minutes. Its markers were 20 after the 4th iteration and
16 after the 5th, the router's first stubborn-tile pass, which took it from
23 GB to a peak of 47.8 GB, the whole machine; a global route of the top's
base flow beside it was killed by the kernel. The three mending passes
routed 9, 2 and 1 nets and left one marker on a routed net each time::

    Short:  net:clknet_3_0__leaf_g_lane\[5\].u_lane.g_entry\[6\].u_entry_gate.gated_clk net:net23719

``net23719`` is the output of the round's repair buffer ``wire23752`` at
(376.596, 108.27) um. The clock leaf's held M2 wire runs from x = 376.416 to
377.190 um along the row's top edge, over the buffer's output pin, so every
access to the pin shorts to it. The round touched 274 instances (0.69%).

Sign-off of the first round (every group but ``ir``; stopped after its
timing, routing and LVS groups) read:

- ``slack``: setup met; hold -1.3 ps at FF in both modes at
  ``u_input.beat_number[0]`` from ``s_axis_tvalid``, the one named endpoint
  that the round had left alone, since its setup slack was under 100 ps;
- ``electrical``: 26 pins over 110 ps at SS, up to 119.7 ps
  (``place12225/A``, ``_26881_/A``), 20 at TT and 28 at FF, up to 127.4 ps,
  most on the inputs of one cluster of cells that the round did not touch;
- ``routing`` and ``lvs``: the short above, and nothing else.

Second round
------------

Settings ``eco_b0_2`` (``2046e6c``), on the first round's routed database,
with the first round's marked net carried into its route, and its own
edits (``eco_b0_2_edits.tcl``): ``wire23752`` moves 1.296 um west, clear of
the clock wire, and one BUFx2 goes in front of ``u_input.beat_number[0]/D``
where its setup slack has room. Its route ends after the 4th iteration::

    [INFO FLW-1005] 1 nets that the check of the round before named are routed again too.
    [INFO FLW-0979] 2 drivers of nets over the slew limit changed to SLVT.
    [INFO FLW-1003] 0 drivers of nets over the slew limit sized up, 5 left to repair.
    [INFO FLW-1007] wire23752 moved from (376.596, 108.270) to (375.300, 108.270) um.
    [INFO FLW-1010] u_input.beat_number[0]/D: setup 54.4 ps, one hold buffer.
    [INFO RSZ-0038] Inserted 6 buffers in 5 nets.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO FLW-0975] Instances: 9 added, 0 resized, 2 changed in threshold voltage only, 1 moved, 0 removed, of 46295 without fillers. Wires of 9 nets destroyed.
    [INFO FLW-0984] 41129 wires held, 1245 of them clock nets and 8780 of them as obstructions near the guides, 1266 port pin shapes as obstructions, and 39 nets to route, 0 of them clock nets.
    [INFO FLW-0972] 1 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS 6.5 ps (slow), hold WNS 1.1 ps (fast), 7.8 ps (slow), 0 hold endpoints and 0 slew pins over, SRAM clock pins at most 0.0 ps
    [INFO FLW-0996] 0 of 195 markers of the router's check name a routed net.

The route peaked at 12.8 GB. The two rounds touch 285 instances of 39,971
(0.71%, against 4%: 109 added, 176 resized, counted by
``scripts/signoff/touched.py``), and every clock net, supply net and macro
is unchanged. The first round's settings now end its route after the 4th
iteration too (``a6589b1``), so that ``make top-eco-b0`` does not take the
machine's whole memory; the database signed off here was made with its
5th.

Gate-level run from a random start
----------------------------------

A sign-off of the second round with the A0 RTL passed its timing,
electrical and routing groups, and failed ``gatesim`` on the final netlist
from the first random start, in every test::

    [3000] %Error: drp_slice.sv:148: Assertion failed in civet_drp_tb.dut.u_u_slice0.g_credit[0].credit_in_range: 'assert' failed.

The other two random starts and the start from all ones passed, as every
start did on the first round. The reset synchronizer is four flops on the
clock. From a random start its output for the first four edges is the
random state of its own flops, so it can give one to three cycles of reset
before the port's reset reaches it at the fourth edge. The RTL's own checks
armed on any cycle of reset, so the slice's credit check armed on such a
cycle and then read credits from logic that was not yet reset. The nine
added cells changed the order in which the simulator drew the random
state, which is why the first round's draw passed. The checks now arm after
four cycles of reset in a row (every reset lasts at least eight cycles by
the interface's Resets section); as a B0 change of the RTL, this is a patch
(``eco/b0_checkers.patch``) that ``make eco-rtl`` applies to a copy, which
the B0 sign-off configurations read (``18a126e``). The A0 RTL keeps its
checks, and the A0 databases pass from the same three starts.

Third round
-----------

Flat timing of the second round (``scripts/signoff/flat_timing.tcl
--revision b0``, every partition's B0 netlist and parasitics inside) read
hold at FF 0.65 ps short at most, in both modes, on five lane inputs behind
``u_slice0`` (``g_lane[0].u_lane.in_data[14]``, ``[20]``, ``[9]``, ``[25]``,
``[29]``), and three more under 1 ps; setup +1.8 ps at SS. The stage's own
timing reads those pins at +22 to +27 ps of hold: a partition's view gives
each output one clock-to-output arc, its latest (``rec_data[14]`` of the
slice's fast view, 202 ps into 1.44 fF), so the views hide the early paths
that the flat netlist has. The third round (``eco_b0_3``, ``27061e8``) puts
one BUFx2 in front of each of the eight pins and changes nothing else::

    [INFO FLW-1013] g_lane[0].u_lane.in_data[14]$_DFF_P_/D: setup 653.6 ps, hold 22.2 ps here, one hold buffer.
    [INFO FLW-0975] Instances: 8 added, 0 resized, 0 changed in threshold voltage only, 0 moved, 0 removed, of 46304 without fillers. Wires of 8 nets destroyed.
    [INFO FLW-0972] 0 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS 6.5 ps (slow), hold WNS 1.1 ps (fast), 7.8 ps (slow), 0 hold endpoints and 0 slew pins over, SRAM clock pins at most 0.0 ps
    [INFO FLW-0996] 0 of 195 markers of the router's check name a routed net.

The three rounds touch 293 instances of 39,971 (0.73%: 117 added, 176
resized), with every clock net, supply net and macro unchanged.

B0 sign-off
-----------

``signoff run signoff/civet_drp_b0.toml --only`` every group but ``ir``
``--record -j 6`` (signoff 1.6d), with the scripts of ``253a840``, the
partitions' B0 databases and B0 views inside, and the B0 checks' patch::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PARTIAL civet_drp_b0 (not signed off): 28 passed; not applicable: lock, antenna, rebuilt, faults, record; not run: ir

Its figures: setup +9.0 ps at SS (estimate: the partitions' SRAMs and
register files have typical views only), hold +5.6 ps at SS and +0.5 ps at
FF, port skew 33.5 ps on core_clk at SS, power 332.1 mW (estimate), 299
instances touched by sign-off's count. They are in ``runs/signoff.csv``.
The ir group was not run, for the reason of the top's pending row. The
levels group first failed, reading no run of the partitions' own: their B0
runs are in ``build/signoff/drp_slice_b0`` and ``drp_switch_b0``, which the
macros now name (``253a840``). The partitions' B0 sign-offs were run again
with the B0 checks' patch before it and gave SIGNOFF PASS.

Own checks on the third round, with ``--revision b0``: flat timing passes
with every partition inside (setup +1.8 ps at SS, hold +1.1 ps at FF, both
modes; the worst boundary paths of each slice placement at FF +1.2 to
+7.2 ps); clock slew 74.5 ps at SS; targets pass (SLVT 4.8%, hold buffers
595.7 of 6,001.1 um2, 9.93%, with the edits' buffers, which the check now
counts, ``03ffd9c``; channels and scan chains as at A0); the scan shift
passes. ``make handoff REVISION=b0`` then wrote the B0 views of every level.
