drp_switch, control pins under the top channel
==============================================

The top brings the clock, reset and scan enable down the channel between
slices 0 and 1, which lies 174.6 um from the west edge of the switch. This run
moved those three pins there from the middle of the north edge (159.9 um). It
kept the placement closed and passed both checks::

    final | 12 | 299 | 2 | 1 | 1 | +0.0% | 0.030 | 0.0 | 0.0 | 0 | u_alloc/held_match\[20\]$_SDFF_PP
    PLACE CHECK PASS: constraints, macros and supplies of drp_switch
    FLOORPLAN CHECK PASS: drp_switch

==============================  ==============  ==============
figure                          third run       this run
==============================  ==============  ==============
setup WNS, slow corner          +0.1 ps         -0.1 ps
setup TNS                       0               -0.1 ps
worst register to register      +0.1 ps         +1.4 ps
worst from ``scan_en``          +3.9 ps         -0.1 ps
hold WNS, fast corner           -6.8 ps         -6.6 ps
cells (taps apart)              30,429          30,422
utilization                     46.5%           46.4%
SLVT share                      19.9%           20.1%
==============================  ==============  ==============

The repair ended at +0.03 ps, and the report after the last estimate reads
-0.1 ps on one ``scan_en`` path, well within the -45 ps allowed at placement.
The picture beside this record (drp_switch_place.png) is of this run. Global
routing, the clock tree on this database and DRC were not run.
