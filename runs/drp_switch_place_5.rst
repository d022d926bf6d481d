drp_switch, register files on their side
========================================

This run rebuilt the switch from the floorplan with the register files turned
on their side, after global routing of the upright row failed (see the record
of the first switch global route). A first attempt at the old orientation with
pin channels of 17.28 um made it worse (about 2,000 overflowed tiles, all
horizontal, at x = 80 to 140 um), because the longer row put more of the
crossing traffic over the register files.

The eight register files now lie in one row across the middle of the core,
lane 0 in the west. Even lanes are R90, with their pins on the south edge,
odd lanes R270, with their pins on the north edge. The row is 8.36 um high
instead of 28 um, so M2 and M4 have 32.7 um of the 41 um height for the
crossbar traffic. Each macro is moved east onto the first place where its pin
centres lie on M5 tracks (the pin pitch of 0.096 um is two M5 tracks). The
supply bars of a turned register file run north to south, so the register
file grid now joins them to the M6 straps of the core grid by via stacks::

    [INFO FLW-0921] 8 register files on their side from y 17.55 um, 4.32 um apart.
    VDD via VIA45_5_1_58_58 (36 in each macro), VSS (38)

Legalization then failed at a placement density of 0.60 and again at 0.50::

    [WARNING DPL-0005] Overlap check failed (15).
     g_lane\[6\].u_lane/u_pool/u_ram_450 (TIEHIx1_ASAP7_75t_L) overlaps g_lane\[6\].u_lane/u_pool/u_ram_431 (TIEHIx1_ASAP7_75t_L)

The overlaps were left by the placement improver that runs after the
legalizer (``improve_placement``). With it off (``ENABLE_DPO = 0``) the
legalizer alone gave a clean placement. The density stays at 0.50.

==============================  ===============  ===============
figure                          upright row      on their side
==============================  ===============  ===============
setup WNS at placement          -0.1 ps          -2.0 ps
setup WNS after the tree        +0.2 ps          +1.1 ps
hold WNS after the tree         +4.5 ps          +4.9 ps
hold buffers                    2,322 (3.8%)     2,830 (4.5%)
clock at free flops             272 to 313 ps    299 to 327 ps
clock at register files         289 to 297 ps    310 to 326 ps
clock at gates                  147 to 148 ps    147 ps
cells (taps apart)              33,197           34,059
utilization                     48.8%            49.2%
SLVT share                      18.6%            18.7%
==============================  ===============  ===============

The floorplan check of CI now fails on the orientation only, because it
expects the upright mirrored pairs (MY and R0) of the slice::

    FLOORPLAN CHECK FAIL: g_lane\[0\].u_lane/u_pool/u_ram is R90, its pair needs MY so the pins face the channel

Utilization (46.6% at placement) and the scan chains pass.
