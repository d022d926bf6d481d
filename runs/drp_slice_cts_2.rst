drp_slice, clock tree with a 5 ps hold margin
=============================================

The second trial of the clock tree stage, on the placement of the third slice
run, with the hold margin lowered from 15 to 5 ps::

    [INFO RSZ-0032] Inserted 1889 hold buffers.

==============================  ===============  ===============
figure (propagated clocks)      first tree       this run
==============================  ===============  ===============
hold margin                     15 ps            5 ps
hold buffers                    3,031            1,889
hold buffer area                about 8% (est.)  5.3% of cells
setup WNS, slow corner          -15.6 ps         -29.6 ps
hold WNS, fast corner           -2.7 ps          -7.4 ps
utilization                     53.1%            52.6%
SLVT share                      19.4%            20.6%
==============================  ===============  ===============

The hold buffers are now well inside the 10% limit. Setup is worse, and hold is
still short after the last legalization, because the SRAM clocks stay about
90 ps behind the flops (see the first tree). Both stay open for the clock tree
work. Global routing and DRC were not run.
