drp_switch, placement with keep-out blockages
=============================================

This run was built from a clean tree like the slice run of the same number,
with the control pins still in the middle of the north edge. It passed the
placement check, the floorplan check and ``signoff run --early``::

    PLACE CHECK PASS: constraints, macros and supplies of drp_switch
    drp_switch: utilization 46.5% of 13035 um2 (target 46.0%)
    drp_switch: 4522 scan flops, 24 chains of 188 to 189
    FLOORPLAN CHECK PASS: drp_switch
    SIGNOFF PARTIAL drp_switch (not signed off): 5 passed; ...

The setup repair at placement closed at zero::

    final | 17 | 196 | 1 | 0 | 1 | -0.0% | 0.100 | 0.0 | 0.0 | 0 | g_lane\[0\].u_lane/u_pool/u_ram/raddr_in[1]

==============================  ==================
figure                          this run
==============================  ==================
core                            317.6 x 41.0 um
setup WNS, slow corner          +0.1 ps
setup TNS                       0
worst register to register      +0.1 ps
worst from ``scan_en``          +3.9 ps
hold WNS, fast corner           -6.8 ps (ideal clocks, not repaired yet)
cells (taps apart)              30,429
standard cell area              4,187 um2
utilization                     46.5%
SLVT share                      19.9%
==============================  ==================

The worst path is still the allocator to the read address of a register file,
as in the second switch placement, and it is met only by repair. Global
routing, the clock tree on this database and DRC were not run.
