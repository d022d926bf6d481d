civet_drp, routed top of the current base flow and its closing rounds (A0)
==========================================================================

The top's base flow with long-hop repeaters in its clock stage
(``runs/civet_drp_grt_4.rst``) was routed on, and its closing rounds written
for it, in a build folder of its own, on 8 threads, outside ``make signoff``.
The partitions inside are those of ``runs/drp_switch_eco_5.rst`` and
``runs/make_signoff_2.rst`` (their views), not the ones that the current
make targets build, so the figures below say how the rounds behave and do
not stand for the release.

``runs/civet_drp_eco_4.png`` is the first round's routed database: the
input stage in the west strip, the east region with the record FIFOs, the
register block and the sequencer, and the cells east of the front end.

Base route
----------

``make top-route top-gds`` from the global-routed database: 79 minutes,
22.0 GB. The flow's final report read setup -19.2 ps (its one SPEF read),
and 22 pins over the slew limit. An analysis session that reads the SPEF at
every corner and then the SDC, as sign-off does, read setup -17.4 ps at
``u_sequencer.state[0]``, -9.5 ps at ``state[1]`` and -4.7 ps at
``scan_out[49]``, and hold down to -4.8 ps at FF on 21 endpoints, most of
them scan inputs of the record lanes.

Round 1 (``a0_1``, ``eco``)
---------------------------

Repair with margins of 10 ps (setup, slew) and 5 ps (hold), then the whole
top routed globally and in detail again::

    [INFO FLW-0971] base: setup WNS -17.4 ps (slow), hold WNS -10.1 ps (fast), -12.5 ps (slow), 65 hold endpoints and 22 slew pins over, SRAM clock pins at most 0.0 ps
    [INFO FLW-0975] Instances: 518 added, 1 resized, 104 changed in threshold voltage only, 0 moved, 0 removed, of 43461 without fillers. Wires of 517 nets destroyed.
    [INFO FLW-0971] after the ECO: setup WNS -13.0 ps (slow), hold WNS -0.9 ps (fast), 8.6 ps (slow), 4 hold endpoints and 1 slew pins over, SRAM clock pins at most 0.0 ps

Clock slew, read in an analysis session with the SPEF (the largest input
slew on any clock net at SS): 81.4 ps at
``clkbuf_leaf_12_clock_group_east_net_regs/A`` on the routed base and
83.0 ps there after this round, against the 80 ps of the project's
clock-slew check; four more leaf buffers of the east group read 74 to
80 ps. The base flow's clock stage leaves them so, and the whole-level
route adds about 1.6 ps. The ECO stage's pull of slow clock buffers
(``eco_clock_pull_slew``, written for the front end) is the fix at hand;
it has not run on the top.

The round's own figures include the shift paths (``scan_en`` is left free),
hence the hold at SS. The global route ended with no overflow (M2 20.6%,
M4 11.6%, M5 2.3%, M6 2.8% of their capacity used). The detailed route took
71 minutes and 22.3 GB. Setup repair had read +3.7 ps. The worst path after
the route, read as sign-off does (-14.3 ps)::

    410.0  977.5 ^ input external delay
     10.0  987.5 ^ s_axis_tvalid (in)
     17.7 1005.2 ^ input366/Y (BUFx12f_ASAP7_75t_SL)
     20.3 1025.5 ^ _37177_/Y (AND2x4_ASAP7_75t_SL)
     10.5 1036.0 v _38841_/Y (NAND2x2_ASAP7_75t_SL)
     19.4 1055.4 v place10137/Y (BUFx12f_ASAP7_75t_SL)
    106.3 1161.7 v rebuffer19568/Y (BUFx12f_ASAP7_75t_SL)
     40.1 1201.8 v hop_repeater_205/Y (BUFx12f_ASAP7_75t_SL)
     62.6 1264.5 v rebuffer14758/Y (BUFx12f_ASAP7_75t_SL)
     47.8 1312.2 v hop_repeater_143/Y (BUFx12f_ASAP7_75t_SL)
     38.1 1350.3 v _42159_/Y (OA21x2_ASAP7_75t_SL)
     23.9 1374.2 v _42160_/Y (AO21x1_ASAP7_75t_SL)

The input budget leaves 499 ps of the 909 ps period; the path crosses the
top from the west strip to the sequencer in the east region through five
BUFx12f stages, one of which drives 26.1 fF and takes 106 ps.

Round 2, first run (``eco_2`` with threshold-voltage swaps)
-----------------------------------------------------------

Cells of the paths under 10 ps of setup slack changed to SLVT before the
global router's session, then repair in the session and an incremental
route of the changed nets::

    [INFO FLW-1002] 23 cells on slow paths changed to SLVT.
    [INFO FLW-0975] Instances: 35 added, 0 resized, 23 changed in threshold voltage only, 0 moved, 0 removed, of 43979 without fillers. Wires of 41 nets destroyed.
    [INFO FLW-0984] 38742 wires held, 1175 of them clock nets and 18186 of them as obstructions near the guides, 1263 port pin shapes as obstructions, and 133 nets to route, 0 of them clock nets.
    [INFO FLW-0972] 1 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS -12.9 ps (slow), hold WNS 3.0 ps (fast), 8.9 ps (slow), 0 hold endpoints and 0 slew pins over, SRAM clock pins at most 0.0 ps

No ``GRT-0703`` met the session's repair. The route took 15 minutes and
17.2 GB; the router's check after it, in its own session, 28.5 GB. Setup
repair read +2.2 ps at its start where the round's timing had read
-14.3 ps, and changed one cell. The likely cause is that repair estimates
from placement every net whose cells changed, and the swapped cells' nets
cross the top round the partitions.

Why repair reads the top too well
---------------------------------

An analysis session on the first round's database, with the round's own
constraints::

    SPEF wns -14.283
    SRC placement wns -14.283          (est::set_parasitics_src placement)
    INCR wns -14.283                   (global_route -start_incremental)
    [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
    AFTER repair_design wns -0.995

The five slew buffers alone took the worst slack from -14.3 to -1.0 ps in
the timer: each net that a buffer splits is estimated from placement, as
its straight distance, while the routed net went round the partitions. The
same session with every net estimated from placement read -40.1 ps, so the
stage does not estimate every net so; only the changed ones read short.

Round 2, two more runs
----------------------

- Changed nets estimated from their global routes
  (``est::set_parasitics_src global_routing``) in the session: repair
  stopped at its first step::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place10141/Y' and net 'net10140' at grid (399855, 240825): found route to 1 pins, expected 22

- No threshold-voltage swaps before the session, and 25 ps of setup
  margin, for the 15 to 17 ps that repair had read too well: repair ended
  at +5.1 ps (RSZ-0062), 58 instances added, 26 resized and 158 changed in
  threshold voltage by repair, 820 nets routed::

      [INFO FLW-0972] 10 routing violations after detailed routing.
      [INFO FLW-0971] after the ECO: setup WNS -14.8 ps (slow), hold WNS 3.0 ps (fast), 8.9 ps (slow), 0 hold endpoints and 8 slew pins over, SRAM clock pins at most 0.0 ps

  It was stopped before its check.

The committed second round has the first run's settings (-12.9 ps). The top
is not closed on its current base flow. What the next runs need, from these
readings: an estimate for the nets that repair splits across the top that
follows their routes (or repeaters placed along the channels, as the hop
step places them, before repair), a second whole-level round for the path
from ``s_axis_tvalid`` (the earlier base flow's top closed that path only in
its third whole-level round), and the pull of the east group's slow clock
leaf buffers in the first round.
