civet_drp, placement with 32 top chains
=======================================

The second placement held its chains to 340 flops, over the 300 allowed,
because the top has 7,759 flops of its own and the package gave it 24 chains.
The package now gives the top 32 chains, which adds eight scan ports on each
side. The top was synthesized again and placed on the same partition views as
before (the slice after its clock tree, the switch after placement), so its
timing is an early estimate. The stitch and the end of the placement repair::

    [INFO FLW-0957] Stitched 234 cfg_clk flops into 1 chains of at most 234.
    [INFO FLW-0957] Stitched 7525 core_clk flops into 31 chains of at most 243.
    tns max 0.00
    wns max 0.00
    worst slack max 4.12
    PLACE CHECK PASS: constraints, macros and supplies of civet_drp

========================  ==========  ==========
figure                    second run  this run
========================  ==========  ==========
top chains                24          32
longest chain             340 flops   243 flops
setup WNS, slow corner    0.0 ps      0.0 ps
worst slack               +1.8 ps     +4.1 ps
========================  ==========  ==========

The clock tree, hold at the fast corner, global and detailed routing of the top
were not run.
