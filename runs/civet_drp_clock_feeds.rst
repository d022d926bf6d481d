civet_drp, why the partition clock pins come late after global routing
=======================================================================

Probes on the tree database of the second routed top (``4_cts.odb`` of
``civet_drp_route_2``), one thread each, with the global-route settings of
``flow/civet_drp/route.tcl``. They read the clock path to each partition pin,
stage by stage, with placement estimates and with global-route parasitics,
and the global routes of the feed nets.

Arrival at the input of each stage, SS, placement against global route::

    stage (feed to the south-west slice)       placement   global route
    clock_partition_feed_u_slice2_1/A              153.4          157.4
    clock_partition_feed_u_slice2_2/A              200.8          377.7
    u_slice2/core_clk                              301.0          538.5

    u_switch/core_clk                              281.9          299.4
    u_slice0/core_clk                              304.3          313.1

The jump is one net. ``clock_partition_feed_u_slice2_net_1`` joins a repeater
at (166.8, 171.7), in the channel north of the front end, to one at
(142.3, 113.1), south of it: 82.9 um apart, which the estimate gives 13.7 ps.
Its global route is 366.5 um long and has no M7 at all (M4 149.3 um, M5 110.0,
M6 90.6): it goes round the east end of the front end at x = 271 um, and the
wire then costs 184.7 ps.

Global routing gives M7 no capacity over a partition. The routing resources
analysis reports 519,612 M7 resources for the whole top, 17% of the M7 tracks
over the die. With the 1,989 obstructions of the reserved tracks removed it
reports 799,581, which is the share of the die outside the partitions
(26.8%); the partitions' abstracts obstruct M1 to M6 only. No M7 guide of any
net lies over the front end, and a trial that gave clocks M6 to M7 only and
M7 an adjustment of 0 still routed this net round the east end (341.4 um).
So, as the flow stands, no top wire crosses a partition, and the plan's
north-south wiring over the partitions on M7 does not happen.

The cause is the class of the partitions' masters. With both typed CORE in
place of BLOCK for the global route alone, M7 has 1,891,210 resources (the
die less the reserved tracks), while M5 and M6 keep what they had, since the
abstracts' obstructions still block them. A global route of the same
database that way (three threads) routes the feed above over the front end on
M7 (86.6 um), but ends with 760 overflowed edges (M6 512, M4 214, M7 24),
against none with BLOCK. The congestion report (a second run, four threads)
puts 738 of its 740 overflows within 7 um of the front end's west edge
(x = 10.3 to 17 um), where its lane inputs have their M4 pins: typed CORE,
the block's pins get no access through its edge, which the BLOCK class gives.
With only the slices typed CORE (one thread), M7 has 1,638,166 resources and
the route ends with no overflow, but the band of the front end stays closed
to M7, so the feed above still goes round it (349.4 um). Its arrivals, against
placement estimates::

    pin or flops           placement   global route, masters typed CORE
    u_slice0                  304.3       314.2
    u_slice1                  291.4       359.8
    u_slice2                  301.0       302.3
    u_slice3                  301.4       397.9
    u_switch                  281.9       300.9
    top flops, mean           513.4       549.8
    top flops, latest         566.3       877.9

The feed to the north-east slice still comes late: its first stage hangs on
the tree's root net ``clknet_0_core_clk_regs``, which has 14 loads, 143.5 um
of half perimeter and 388 um of global route, and gives 67.4 ps of wire to
that stage against about 10 ps estimated. Star-shaped tree nets like this one
are far longer routed than estimated, with the masters typed either way.

What follows for the balance step (``flow/civet_drp/cts_repair.tcl``): it
chooses taps and lays feed repeaters on the straight line, on placement
estimates. A feed or far branch whose line crosses a partition is routed round
it, and long tree nets are slower routed than estimated. That gives the
1,615 ps slew at a far branch's feed repeater and the late pins of
``civet_drp_route_2``. The next tree is to be balanced again on global-route
parasitics, with the partitions typed CORE for that route if their pins can
keep their access, and with repeaters on the long tree nets.

A trial of the balance step
---------------------------

The tree stage was run again (two threads) with the feeds laid along the
shortest path round the partitions (outlines grown by 1.5 um), with repeaters
every 45 um of that path and taps chosen by its length. It is not in the flow.
Figures of its database, placement estimates against a global route with the
flow's settings::

    pin or flops               placement   global route
    u_slice0                      283.5        296.7
    u_slice1                      288.0        299.5
    u_slice2                      397.3        428.2
    u_slice3                      276.9        285.3
    u_switch                      263.5        276.2
    top flops, mean               502.2        576.9
    top flops, latest             552.4        804.7
    clock pins over 80 ps             0           58 (worst 1,354.4 ps)
    worst setup, SS                -70.6      -1,080.4
    worst hold                      +4.3        -557.6

The partition pins now agree with the estimates within 31 ps (the front end's
pin came 217 ps late before), but the south-west slice is 100 ps late
already on estimates, since every tap lies north of the front end and its
feed has to go round it. The top's flops still come 75 ps late on average,
and up to 252 ps: far-branch feeds between repeaters 36 to 42 um apart in the
north channel (for example from (231.6, 172.1) to (269.5, 171.9)) were routed
504 to 541 um long, because the channel's horizontal tracks on M4 and M6 are
taken by the top's east-west wiring. Balancing on estimates does not hold in
the channels either: the top's tree needs a trunk that reaches the south half
without the channels' tracks, and a balance read on global-route parasitics.

Made on the working tree of commit ``48d6bef``; logs
``probe_feed``, ``probe_feed2``, ``probe_feed3``, ``probe_m7``, ``probe_m7c_core``,
``probe_core``, ``probe_core2``, ``probe_slices_core`` and
``probe_eval_paths`` of the top's build.
