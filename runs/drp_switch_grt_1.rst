drp_switch, global routing that did not converge
================================================

Global routing of the third switch tree never reached zero overflow. We
stopped it twice, after 20 and after 12 minutes, and did not start detailed
routing.

With the platform's reduction of 25% on every layer, the router was still in
its extra iterations after 20 minutes, with 3,907 overflowed tiles (total
overflow 8,546). The overflow was horizontal, in the register file row at
x = 110 to 140 um::

    violation type: Horizontal congestion
        srcs: net:read_beat\[189\] net:read_beat\[18\] ... net:g_lane\[3\].u_lane/pool_rdata\[60\] ...
        comment: capacity:5 usage:14 overflow:9
        bbox = (110.0100, 18.2400) - (110.5800, 18.8100) on Layer -

A second run cut the reduction to 10% on M2, M4 and M6 and 15% on M3 and M5.
It came down to about 800 overflowed tiles and then stopped improving:

=========  ================  ==============
iteration  overflowed tiles  total overflow
=========  ================  ==============
5          729               1,216
10         810               1,024
15         773               1,007
20         806               5,585
=========  ================  ==============

Two things crowd that area. About 1,000 nets cross any vertical line between
x = 100 and 150 um (counted from pin boxes on the tree database), while the
28 um register files leave M2 and M4 only in the 13 um above and below them,
plus M6 over them. And each pin channel took the pins of two register files,
416 nets, which leave the channel on M3 and M5: at 8.64 um the channel had
about 420 vertical tracks. The low-capacity tiles in the report (capacity 5
and 6) are in those channels.

Wider pin channels alone did not help, and the register files were turned on
their side in the fifth switch placement, which has its own record.
