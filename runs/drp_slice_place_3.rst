drp_slice, placement with keep-out blockages
============================================

This run is the current reference of the slice at placement. It was built from
a clean tree with the keep-out blockages and the 5 ps hold margin, on the RTL
of 2,865 flops, and passed the placement check, the floorplan check and
``signoff run --early``::

    PLACE CHECK PASS: constraints, macros and supplies of drp_slice
    drp_slice: utilization 50.6% of 15727 um2 (target 52.0%)
    drp_slice: 2865 scan flops, 16 chains of 179 to 180
    FLOORPLAN CHECK PASS: drp_slice
    SIGNOFF PARTIAL drp_slice (not signed off): 5 passed; ...

==============================  ==================
figure                          this run
==============================  ==================
core                            166.4 x 94.5 um
setup WNS, slow corner          +4.1 ps
setup TNS                       0
worst register to register      +13.7 ps
worst from ``scan_en``          +4.1 ps
hold WNS, fast corner           -7.0 ps (ideal clocks, not repaired yet)
cells (taps apart)              14,721
standard cell area              2,341 um2
utilization                     50.6%
SLVT share                      23.3%
==============================  ==================

The picture beside this record (drp_slice_place.png) shows the placed layout,
with SRAMs in grey, flops in red, other logic in blue, buffers in yellow and
taps in green. Global routing, the clock tree on this database and DRC were
not run.
