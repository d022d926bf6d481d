drp_slice, first placement
==========================

This was the first run of the slice through synthesis, floorplan and placement,
on the RTL as it stood while it was being written. It set the core size and
showed that cells added during placement had no supply connection.

Synthesis gave 14,719 cells and 7,551 um2 with the eight SRAMs (687.97 um2 each
in Liberty), so 2,047 um2 of standard cells. The floorplan derives the core
from that figure, a growth of 1.25 for scan flops, taps and repair, 5,618 um2
of SRAM (LEF size) and the 52% target, at 350 rows (94.5 um). That gave a core
of 166.4 x 94.5 um.

The placement check found the supply pins of every buffer that placement had
added open::

    unconnected supply pin u_window/place3834/VDD
    unconnected supply pin g_fifo\[1\].u_fifo/place4277/VDD
    PLACE CHECK FAIL: 3708 unconnected supply pins

The power grid step runs ``global_connect`` once, so the port buffers, the
timing-driven buffers of global placement and the repair buffers joined no
supply. We added ``global_connect`` after chain stitching and after the setup
repair at placement. The next run passed the check.

========================  ======================
figure                    this run
========================  ======================
setup WNS, slow corner    +49.4 ps
setup TNS                 0
utilization at placement  50.7%
scan flops, chains        2,705 in 16 (at most 170)
open supply pins          3,708, then 0
========================  ======================

Clocks were ideal. Hold, global routing and DRC were not run.
