drp_slice, routed with the M4 tracks on the SRAM pins, and the first sign-off
=============================================================================

With the M4 tracks moved onto the SRAM pin centres and no signal capacity on
M5 and M6 over the SRAMs, global routing had no overflow and detailed routing
converged in seven passes::

    [INFO FLW-0940] M4 tracks at 0.024 um plus 0.048 um.
    [INFO DRT-0199]   Number of violations = 5959.
    [INFO DRT-0199]   Number of violations = 1174.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Fill, the final report and the GDS followed, and the whole sign-off ran on
that database (``signoff run signoff/drp_slice.toml -j 4 --record``). Layout,
decks, clocks and IR drop passed; three checks failed::

    FAIL  electrical   fail slew/func/SS: 5 pins over; worst g_bank[1].u_bank/place4555/A 0.1686 ns (at most 0.16)
                       fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  slack        fail hold/func/FF: -0.003166 ns (at least 0), g_bank[1].u_bank/alloc_code[28]$_DFF_P_/QN to
                       g_bank[0].u_bank/record_overflow$_SDFF_PP0_/SI; 2 of 6298 endpoints miss
    FAIL  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught
    SIGNOFF FAIL drp_slice (not signed off): 24 passed; failed: mutants, slack, electrical

The slew and hold misses come from the wires. Repair at the tree and at
global routing worked on estimates, and extraction moved the clock arrivals
by up to 10 ps: the two hold misses are scan links from a QN straight to the
next SI, between flops 36 ps apart in clock arrival. The scan_out ports hang
on the QN nets of the last flops, because the chains are stitched after the
ports are buffered. A repair after detailed routing was then tried and not finished (third slice
route record), so this database stays the slice's delivered one.

==============================  ==================
figure (sign-off, extracted)    this run
==============================  ==================
setup WNS, SS                   +6.6 ps
hold WNS, FF                    -3.2 ps (2 endpoints)
data slew, SS                   168.6 ps (5 pins over 160)
clock slew at flops, TT         22.3 ps (limit 60)
port register skew, SS          12.0 ps (limit 45.5)
IR drop, VDD and VSS            0.43% and 0.40% (limit 1.5%)
DRC, LVS, routing               pass (stock markers only)
cell area                       2,581 um2
wire length                     147,225 um
power                           56.7 mW (estimate, SRAMs at 3 mW)
==============================  ==================

The SRAM clock pins stayed within the 80 ps clock limit at sign-off, so the
concern from the third tree is closed by the extracted figures.
