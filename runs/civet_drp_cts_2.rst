civet_drp, clock tree with the partitions off the macro tree
============================================================

The top's clock tree stage was run again on the placed database of
``civet_drp_place_3``, with the same early views (the slice from its clock tree
database, the switch from its placed database). It now ends with a database in
which hold is repaired at the fast corner. Setup is not closed.

The first tree went wrong at the switch view. It was written from the switch's
placed database, where the switch clock is one unbuffered net, and so its clock
pin carries that net's load and an insertion delay with no tree behind it::

    [INFO FLW-0961] Wrote the slow view of drp_switch from 3_place.
    pin("core_clk")   capacitance : 1966.0284;
                      min_clock_tree_path  values("0.00000")
                      max_clock_tree_path  values("861.71204")

The tree builder puts every partition pin on its macro tree, together with the
74 clock gates (``Clock net "core_clk" for macros has 79 sinks``). On the
database of that run the leaf buffer at the switch pin took the clock from
114 ps to 665 ps on that one net, which also fed the branch to ``u_slice0``.
The latency balancer then padded the other sinks towards the switch's 665 plus
862 ps (``inserted 339 delay buffers``), which put the slice pins at 1,380 to
1,865 ps and the free flops at 2,320 ps. ``cfg_clk`` has a tree of its own,
balanced by nobody against ``core_clk``, at 100 to 221 ps.

With the partitions off the tree, the builder's own register tree still had
two faults. One tree buffer (``clkbuf_3_7_0_core_clk_regs`` at x = 337 um,
y = 148 um) drives 15 leaf buffers 80 to 120 um away in the north-east corner,
with 360 ps of slew at their inputs. The balancer also padded the free flops
from about 400 to 568 ps to meet the gated branches as it had built them.

The clock construction of the top is now its own (``flow/civet_drp/clock.tcl``
and ``flow/civet_drp/cts_repair.tcl``):

- The five partition clock pins are taken off the net before the tree is built.
- The builder's delay buffers are removed, and one repeater pass holds every
  clock wire to 50 um.
- Every leaf buffer and clock gate is moved to a tap within 40 um whose arrival
  brings its flops to the mean of the free flops. The 18 gates that find no
  such tap, among them the two input-stage gates of 288 flops each, are fed
  from a far tap through repeaters every 45 um.
- Each partition pin gets its own buffer. The top's flops are clocked at the
  latest of their own tree and each partition's earliest pin arrival plus its
  own insertion delay, which is the mean of the shortest and longest clock tree
  path of its slow view (280 ps for the slice). A view without a tree counts as
  0. The root is padded to that figure, and each pin buffer is fed from the tap
  that puts the partition's registers with the top's flops.
- The root of ``cfg_clk`` is padded until its flops meet the core flops.
- The hold margin is 5 ps, as in the partitions, and the last legalization may
  move cells further than its default 100 rows.

The slices alone would ask for 156 + 280 = 436 ps at most, below the 477 ps
of the top's own tree. The switch pin cannot be reached before 802 ps through its
1,966 fF, and its view counts as having no tree, so it set the figure::

    [WARNING FLW-0972] The view of drp_switch has no clock tree (late path 861.71204 ps), so it is taken as 0.
    [INFO FLW-0975] Top flops to be clocked at 802 ps.
    [INFO FLW-0973] core_clk: 12 pad stages of 41.7 ps, free flops from 477 to 797 ps.
    [INFO FLW-0977] Core flops at 828 ps, cfg_clk flops at 843 ps.
    [INFO RSZ-0032] Inserted 5638 hold buffers.

==================================  ===================  ======================
figure                              first tree           this run
==================================  ===================  ======================
free flops, mean (slow)             2,320 ps             828 ps
free flops, 10th to 90th centile    not recorded         795 to 845 ps
gated flops, mean                   not recorded         837 ps
``cfg_clk`` flops                   100 to 221 ps        840 to 879 ps
slice pins (registers)              1,380 to 1,865 ps    549 to 573 ps (829 to 853)
switch pin                          665 ps               811 ps
setup WNS, slow corner              -2,027 ps            -195.8 ps
setup TNS                           -735,401 ps          -930.6 ps (33 endpoints)
hold WNS, fast corner               -2,163 ps            -6.2 ps (3 endpoints)
hold buffers of this stage          6,652 (limit)        5,638
cells named ``hold*``               not recorded         8,443, 10.8% of cell area
clock pins over 80 ps (slow)        not measured         4
==================================  ===================  ======================

Arrivals are at the slow corner with the SDC's late derate. The figures come
from the placement estimate with clock wires as M5, in the functional mode,
with both corners loaded in one session. The flow's own repair, with
``scan_en`` free, ended setup at -152.6 ps on the same gate.

Still open:

- The worst setup paths are the enables of the two input-stage gates
  (-195.8 and -167.4 ps). Each gate is clocked about 220 ps ahead of its 288
  flops, and its enable comes from ``s_axis_tkeep`` with 410 ps outside the
  block, counted from the mean arrival, and 264 ps of logic. A stronger gate or gates split by flop group were
  not tried. The rest are input-stage counters (up to -71.7 ps) and the top's
  scan chain ends into ``scan_in`` of the partitions (up to -47.3 ps).
- The switch view must come from the switch's clock tree database. Until then
  its pin has 1,583 ps of slew, its boundary hold is mended by buffers, and the
  top's flops sit near 830 ps. If the switch view shows the 299 to 327 ps of
  its own tree run, the same rule gives about 480 ps.
- Clock slew over 80 ps is also seen at ``clkbuf_0_u_input.send_clk/A``
  (100.6 ps, behind an ICGx1) and at two repeaters (87.8 and 87.6 ps).
- Hold buffers are over the 10% target. The database holds 8,443 cells named
  ``hold*`` and the placed database none, while the repair reports 5,638. The
  difference was not traced.
- The balance was made at the slow corner. The fast corner was checked through
  hold only, not pin by pin. Global and detailed routing were not run.

Balancing the register tree
---------------------------

The top was run again after the input stage's send and hold registers became
enabled flops. The partitions' views now come from their routed databases
(insertion 241 ps for the switch, 227 ps for the slices, as the flow reads
them). Setup still failed at the slow corner, and the cause was skew in the
top's own tree. We traced each group's offset in that database:

- ``u_stats`` (north-east corner) was fed from ``clkbuf_3_7_0_core_clk_regs``
  at x = 191 um, y = 104 um, through nine long-wire repeaters
  (``wire13466`` to ``wire13516``). Those took its leaf buffers from 329 to
  628 ps, and no tap within the 40 um reach was earlier.
- ``u_input`` (west strip) hung on repeater nets at 361 to 503 ps, and no tap
  in reach was as late as the mean. A BUFx3 repeater (``wire13536``) drove 11
  leaf buffers with 177 ps of slew.
- In ``g_lane`` the 72 gates were fed from far taps, 22 to 45 ps late, and
  some leaf buffers had been moved onto early repeater taps (410 ps).
- ``clkbuf_leaf_91_core_clk_regs`` had been moved onto the net of a repeater
  below itself. The loop left the 108 flops of six leaf buffers
  (``g_lane[1]``, ``u_sequencer`` and ``u_core_reset``) with no clock
  arrival.

The fix is in ``flow/civet_drp/cts_repair.tcl``:

- A clock input is never moved onto a net below itself.
- After the near moves, every free branch whose flops sit off the mean by
  the same amount, and every gate, is corrected: an early one gets BUFx24
  delay stages in front of it, a late one is fed from an earlier tap through
  BUFx24 repeaters every 45 um. The tap is chosen for the arrival that it
  gives at the input (0.65 ps/um of feed), and a tap takes two new feeds a
  pass at most. Seven passes are run, and before each one any clock buffer
  with more than 70 ps at its loads is given the tree's own type.
- Partition pin buffers use the same tap choice, and an early pin gets delay
  stages.
- The hold repair may insert buffers up to 30% of the instances. At the
  default 20% it stopped with RSZ-0060 in both full runs.

Arrivals are at the slow corner with placement parasitics, as 10th centile,
median and 90th centile, from the database before and after the change. The
target is the mean of the free flops (516 ps after)::

    [INFO FLW-0981] core_clk pass 6: 5 early and 34 late branches moved, free flops at 509 ps.
    [INFO FLW-0977] Core flops at 514 ps, cfg_clk flops at 527 ps.
    [INFO RSZ-0032] Inserted 8784 hold buffers.

=================================  ======================  ======================
figure                             before                  after
=================================  ======================  ======================
``g_lane`` (6,504 flops)           488 / 522 / 564 ps      506 / 514 / 530 ps
``u_input`` (622)                  405 / 432 / 544 ps      501 / 512 / 521 ps
``u_regs`` (233, ``cfg_clk``)      516 / 527 / 532 ps      517 / 527 / 532 ps
``u_stats`` (321)                  671 / 674 / 706 ps      511 / 522 / 540 ps
``u_sequencer`` (78)               no arrival / 410 / 546  500 / 513 / 525 ps
partition registers                508 to 589 ps           501 to 551 ps
free flops, range                  0 to 708 ps             461 to 663 ps
setup WNS, slow corner             -117.3 ps               -41.5 ps
setup TNS                          -46,357 ps              -13,527 ps
hold WNS, fast corner              +4.5 ps                 +4.3 ps
hold buffers                       6,453 (8.2% of area)    8,784 (10.7% of area)
worst clock slew, slow             178 ps                  75 ps
=================================  ======================  ======================

Still open:

- Hold buffers rose, and their area is over the 10% target. The repair found
  5,239 endpoints. In a trial run of the same tree (no repair, 15 ps
  tolerance), 4,580 of 5,285 were scan inputs from a neighbour in ``g_lane``. The branches are held to 10 ps of the target at the
  slow corner, which is still wider than those scan paths allow at the fast
  corner. The balance was not checked pin by pin at the fast corner.
- A few flops stay apart: ``u_stats.records[53]`` and ``[54]`` (663 ps, 142 ps
  of hold before repair), two of ``u_core_reset`` at 717 ps, and some of
  ``u_sequencer`` and ``g_lane`` at 461 ps. Their clock paths were not traced.
- The passes do not settle fully (34 late branches were moved in the last),
  and ``u_slice3`` sits 37 ps late.
- Setup still fails on the input stage (``u_input.beat_code``, -41.5 ps).
  Global and detailed routing were not run.
