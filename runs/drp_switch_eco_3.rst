drp_switch, a third ECO round that was not kept
===============================================

After the two closing rounds, the front end's sign-off kept 13 data pins over
the 160 ps limit, on two nets of lanes 1 and 2 (166.2 ps at worst). A third
round was run on the routed database of the second, with the settings of the
second and a slew margin of 25 ps (repair to 135 ps), and, as before, every
wire routed again on its guides::

    [INFO FLW-0971] base: setup WNS 8.5 ps (slow), hold WNS 6.0 ps (fast), 14.9 ps (slow), 0 hold endpoints and 13 slew pins over
    [INFO RSZ-0034] Found 139 slew violations.
    [INFO RSZ-0038] Inserted 157 buffers in 122 nets.
    [INFO FLW-0975] Instances: 189 added, 20 resized, 0 moved, 0 removed, of 35065 without fillers. Wires of 218 nets destroyed.
    [INFO FLW-0978] Wires of 34155 more nets destroyed, to be routed again on their guides.
    [INFO FLW-0972] 0 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS -43.3 ps (slow), hold WNS 7.6 ps (fast), 14.1 ps (slow), 0 hold endpoints and 19 slew pins over

Routing all 34,373 wires again for 189 new cells moved setup by 52 ps and left
more slew pins than it mended, so the round does not converge and its result
was not kept: the front end stays on the second round (variant ``a0``), and
``make switch-eco`` runs two rounds.

A probe on the second round's database read the two drivers and tried a
change of threshold voltage, which keeps the footprint and needs no routing::

    net6492: driver place6493 BUFx24_ASAP7_75t_L, 7 loads, 166.2 ps
    g_lane[1].u_lane/net6601: driver place6602 BUFx6f_ASAP7_75t_L, 7 loads, 163.3 ps
    both drivers to SLVT: lane 1 under the limit, lane 2 still 6 pins up to 163.8 ps
    setup 8.5 ps, hold 6.0 ps at FF, unchanged

The lane 2 net is limited by its wire, not its driver, so it needs a buffer on
the wire and a route of that net alone. A second trial round did just that
much: the two drivers changed to SLVT (``eco_slew_vt``, kept in the ECO
script), repair with no margin, and incremental routing of the changed nets
and, to give the router new access points, of the signal nets of every cell
within 2 um of a changed cell::

    [INFO FLW-0979] 2 drivers of nets over the slew limit changed to SLVT.
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0098] No setup violations found
    [INFO FLW-0975] Instances: 0 added, 2 resized, 0 moved, 0 removed, of 35065 without fillers. Wires of 255 nets destroyed, 255 of them nets of neighbours.
    [ERROR DRT-1231] Pin u_input/g_entry\[1\].stored\[174\]$_DFF_P_/D does not have access point

Repair found the lane 2 net and inserted no buffer, and incremental routing
stopped on a pin far from any changed cell, so rerouting neighbours does not
avoid DRT-1231. The neighbour option was taken out again. The way round that
the sign-off command's notes on closing give, to destroy the wires of each net that DRT-1231 names
and route again, one pin per attempt, and a buffer placed by hand on the lane
2 wire were not tried in this pass; the 13 pins stay a listed miss.

The first trial was made on the working tree after commit ``37c6f25`` and the
second after ``631f7b3``, both at 6 threads.
