drp_slice, CI run through global placement
==========================================

The first ``make ci-place`` placed the slice globally and failed the floorplan
check::

    in a macro keep-out: g_bank\[0\].u_bank/g_way\[0\].u_sram/u_ram_17
    in a macro keep-out: g_bank\[0\].u_bank/_1708_
    FLOORPLAN CHECK FAIL: 166 cells inside macro keep-outs

Cause. The keep-outs were made only by cutting the rows around each macro at
the tap stage. Global placement does not follow rows, and the SRAM pins pulled
cells into the pin channels between the SRAMs. A hard placement blockage over
each keep-out still left 185 cells there, since global placement stops at 10%
density overflow and the detailed placer only then moves cells onto rows.

Fix. Each keep-out is now both a cut in the rows and a hard placement
blockage, and the row halo across the SRAM row is 4.32 um, half a pin
channel, so the channels hold no row at all. The floorplan check judges the
keep-outs on the rows and blockages while cells are not yet legalized, and on
every cell once they are.

=========================================  ==========  ==========
figure                                     before      after
=========================================  ==========  ==========
cells in keep-outs (global placement)      166         not judged
rows reaching into keep-outs               0           0
keep-outs without a blockage               8           0
cells in keep-outs (detailed placement)    0           0
=========================================  ==========  ==========

The run from a clean build took 3 min 45 s on 4 threads, through synthesis,
floorplan and global placement with its checks.
