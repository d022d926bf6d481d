drp_switch, placement with spread scan ports
============================================

This run took the fix of the first run: control pins in the middle of the north
edge, scan ports spread along it with one strip of flops for each chain, and a
fanout limit of 32. Setup at placement then met timing with ideal clocks.

==============================  ==============  ==============
figure                          first run       this run
==============================  ==============  ==============
setup WNS, slow corner          -73.8 ps        +0.1 ps
setup TNS                       -186,673 ps     0
worst from ``scan_en``          -73.8 ps        +2.6 ps
worst register to ``scan_out``  -55.7 ps        +76.3 ps
worst register to register      +5.8 ps         +0.1 ps
cells (taps apart)              30,120          29,953
standard cell area              4,170 um2       4,128 um2
utilization                     46.4%           46.0%
SLVT share                      22.6%           21.7%
==============================  ==============  ==============

The core is 317.6 x 41.0 um (die 319.8 x 43.2 um), derived from 3,298 um2 of
standard cells at synthesis. The plan had 240 x 41 um for 22,000 cells; the
switch has 25,176 cells at synthesis and 29,953 after placement, so the
outline at the top must grow by about 80 um in x, or the switch must become
taller.

The worst register path, for the RTL owner::

    g_lane[0].u_lane/queued_two[3] -> u_alloc (request, grant) -> g_lane[1].u_lane/u_pool/u_ram/raddr_in[4]

It has 17 cells. Of its 832 ps, 97 ps is the flop, about 400 ps is allocator
logic, about 200 ps is buffering across the lanes to the register file of
lane 1 (two BUFx12f take 106 ps), and the register file needs 50 ps of setup.
The read address is not registered after the second allocator iteration, so
this path crosses the switch. It closes only by repair, with no margin for the
clock tree.

Global placement estimated routing overflow in 9.5% of its tiles (673.9 in
total), which needs watching at global routing. Clocks were ideal. Hold,
global routing and DRC were not run.
