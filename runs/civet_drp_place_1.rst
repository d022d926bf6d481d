civet_drp, first placement
==========================

This was the first run of the top through synthesis, floorplan and placement
with real partition abstracts. The slice views came from its clock tree
database and the switch views from its placed database, so the partition
arcs are early estimates and the switch's clock pin still carries an unbuffered
insertion delay (862 ps).

The outline came out at 381.9 x 272.2 um (aspect 1.40). The channels between
the partitions are 11.3 um, 10.8 um and 12.0 um wide. Synthesis gave 7,767
flops at the top, of which 8 are the reset synchronizers that stay plain flops.

After the setup repair of the place stage every remaining violation was a path
from ``scan_en``::

    u_stats.overflows[60]$_SDFF_PP0_/SE (SDFHx1_ASAP7_75t_L)  827.31  846.86  -19.55 (VIOLATED)
    u_regs.codes_hi[31]$_SDFFE_PP0P_/SE (SDFHx1_ASAP7_75t_L) 1736.34 1755.77  -19.43 (VIOLATED)
    scan_out[23] (output)                 432.00  450.43  -18.43 (VIOLATED)

Of 2,286 violating endpoints, 2,283 were SE pins and 3 were scan outputs. The
flow frees ``scan_en`` so that the scan paths get hold repair, and the
functional SDC had given it the 450 ps outside budget of the other scan ports.
A buffer tree to 7,759 SE pins takes about 400 ps on top of that. Because
``scan_en`` only changes while the shift clock is stopped, we set its outside
delay to zero in the functional SDC of the top. The partitions keep their
boundary budget for it, since their flow cuts its setup paths after the tree.

========================  ==============
figure                    this run
========================  ==============
setup WNS, slow corner    -19.6 ps
setup TNS                 -15,893 ps
hold WNS, ideal clocks    -1.3 ps
top cell area             about 4,690 um2
========================  ==============

Clocks were ideal. The scan chains were stitched with a limit of 340 flops
instead of 300 (see the second run). Global routing and DRC were not run.
