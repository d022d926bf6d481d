drp_switch, first clock tree
============================

The same trial of the clock tree stage on the switch. The stage ran to its
end, with 4,349 hold buffers at a margin of 15 ps (6.8% of the cell area), and
setup missed by 110 ps::

    final | 0 | 75 | 9 | 1 | 0 | +0.0% | -110.410 | -671.0 | -217747.1 | 4329 | u_input/g_entry\[0\].u_gate.u_icg
    [WARNING RSZ-0062] Unable to repair all setup violations.

The worst paths end at clock gates. The gate of an input FIFO entry is clocked
at 173 ps, near the root, while the flops that drive its enable are clocked at
405 ps::

    404.60 source latency g_lane[5].u_lane/room[3]$_SDFF_PP1_/CLK ^
   -173.18 target latency u_input/g_entry[0].u_gate.u_icg/CLK ^
    258.43 setup skew

==============================  ==================
figure (propagated clocks)      this run
==============================  ==================
setup WNS, slow corner          -109.6 ps
worst from ``scan_en``          -109.6 ps
worst register to register      -90.7 ps
hold WNS, fast corner           -17.5 ps
cells (taps apart)              35,328
standard cell area              4,652 um2
utilization                     50.1%
==============================  ==================

The hold margin went down to 5 ps as on the slice. The clock gate paths are
open for the clock tree work: the gates must sit lower in the tree, or their
enables must come earlier in the cycle. Global routing and DRC were not run.
