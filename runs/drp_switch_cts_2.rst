drp_switch, clock tree with a 5 ps hold margin
==============================================

The second trial of the clock tree stage on the switch, with the hold margin
lowered from 15 to 5 ps::

    [INFO RSZ-0032] Inserted 2509 hold buffers.

==============================  ===============  ===============
figure (propagated clocks)      first tree       this run
==============================  ===============  ===============
hold margin                     15 ps            5 ps
hold buffers                    4,349            2,509
hold buffer area                6.8% of cells    4.1% of cells
setup WNS, slow corner          -109.6 ps        -71.6 ps
worst register to register      -90.7 ps         -71.6 ps
hold WNS, fast corner           -17.5 ps         -32.0 ps
utilization                     50.1%            49.0%
==============================  ===============  ===============

Setup still fails on the enables of the clock gates, which are clocked near the
root while the flops that drive them are clocked about 230 ps later. That is
open for the clock tree work, with the hold misses that the last legalization
leaves. Global routing and DRC were not run.
