civet_drp, 3:2 floorplan and designed clock distribution, placement to global route
====================================================================================

The top was widened to 3:2 (427.680 x 285.120 um), its channels were kept
plain by placement blockages, and its clock was given a designed trunk (the
plan, Top regions and Top clock distribution). Each idea was judged at
placement or global route before any detailed route. The runs were made on
the working tree of the commits named below, with 8 threads (the probe of the
scan change with 4), on the partitions' closing views of ``make signoff`` at
``48d6bef``.

Placement
---------

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - setup after placement repair (SS, estimates)
     - what the paths showed
   * - 1
     - west strip 10.8 um, soft channel blockages
     - -1,015.3 ps, 2,883 endpoints
     - 67, 58, 85 and 21 logic cells still in the four channels; the input stage
       spilled into the channels' west ends and the edge strips
   * - 2
     - west strip 10.8 um, blockages hard for global placement, soft after it
     - -905.7 ps, 5,804 endpoints
     - channels clean; the input stage spread over the north and south strips and
       the east region, and its capture enable ran from the stream pins to
       (400, 50) um and back
   * - 3
     - west strip 21.6 um
     - -213.1 ps, 407 endpoints
     - input stage in the west strip; worst paths from the reset synchronizer to
       the statistics counters, through wires with 490 to 510 ps of slew
   * - 4 (``cccf2de``)
     - as 3, scan pins on the side of their partitions
     - -65.0 ps, 3 endpoints (``u_sequencer.state[0]``)
     -

The soft blockage alone left about 230 cells in the channels, so the
blockages are hard for global placement and turn soft after it (FLW-0946),
which lets repair buffers stand in a channel.

Tree stage
----------

The trunk has 3 repeaters from the port to the hub and 7 along each channel,
BUFx24 every 45 um. Run 4, registers of each flop group and of each partition
(pin arrival plus the slow view's insertion delay, 222 ps for a slice and
237 ps for the front end), FLW-0989::

    After the tree builder: registers at east 507, west_south 568, west_north 582, u_slice0 603,
      u_slice3 485, u_slice2 601, u_slice1 484, u_switch 543 ps; latest 603 ps.
    Balanced on placement estimates: registers at east 611, west_south 595, west_north 608,
      u_slice0 600, u_slice3 616, u_slice2 600, u_slice1 616, u_switch 596 ps; latest 616 ps.
    Read on global routes: registers at east 626, west_south 599, west_north 606, u_slice0 594,
      u_slice3 623, u_slice2 597, u_slice1 622, u_switch 593 ps; latest 626 ps.
    Balanced on global routes: registers at east 626, west_south 623, west_north 630, u_slice0 623,
      u_slice3 623, u_slice2 626, u_slice1 622, u_switch 619 ps; latest 630 ps.

On the routed parasitics every tap stayed within 15 ps of its estimate, where
the second and third tops moved by up to 177 ps, so the feeds now run where
the script laid them. After the second balance the eight arrivals lie within
11 ps. ``cfg_clk`` was padded by 17 stages to 623 ps.

Within each group the tree builder built its nets alone, and the gated
branches of the east group came 100 ps after its free flops. Padding each
branch to the group's latest, as first written, followed one branch of a
single flop at 648 ps and added 1,502 stages. The target is now the arrival
below which nine in ten of the group's flops lie, and the later branches are
listed (FLW-0991): in run 4, 131 of 153 branches of the east group got
332 stages.

The first tries of the stage failed on the script, not the design: the tree
builder's names with escaped brackets (CTS-0056), its dummy loads
(an unconnected output), a balance that moved leaf buffers onto gated nets
(taps are now on the free tree only), and remove_buffers while the global
route was incremental (EST-0104).

After the stage (run 4, estimates): 460 buffers for slew, setup -89.4 ps on
7 endpoints, all scan inputs (``SI``) of the top's own chains, and hold
repaired with 1,990 buffers to +5.0 ps.

Global route
------------

Run 3's global route ended with no overflow, but the incremental route after
repair stopped the stage (GRT-0232): 99 gcells with overflow, all on one net
straight across the front end at x = 217.2 um, from a repair buffer legalized
south of the front end at (124.8, 104.4) um to ``u_switch/scan_in[9]`` on its
north edge. Every scan pin stood on the south edge, so the chains of the
front end and the north slices had to go round the front end. Run 4 puts
those scan pins on the north edge (FLW-0949)::

    [INFO GRT-0096] Final congestion report:
    M2             1171224        267225           22.82%             0 /  0 /  0
    M4             1146820        160874           14.03%             0 /  0 /  0
    M6              788888         20348            2.58%             0 /  0 /  0
    M7              357707           289            0.08%             0 /  0 /  0
    Total          6566747        669111           10.19%             0 /  0 /  0

Repair at global route then added 341 buffers for slew, inserted 136 hold
buffers and ended at setup -134.8 ps on 17 endpoints, every one a scan input
or scan port of the top's own chains (worst ``g_lane[4].u_lane.in_data[27]``
``SI``). The top's chains were stitched in rows across the whole die, so each
row jumped from the west strip to the east region, and their scan pins stood
in the middle of the south edge: one link from ``scan_in[21]`` to the east
region had 745 ps of slew. The functional paths meet at global route, the
worst ``u_sequencer.state[0]`` at +2.7 ps on placement estimates.

Run 5 keeps each of the top's chains in its region (west strip or east) with
its scan pins on that region's edge. Its figures are in the run table.

Not run here: detailed routing of runs 1 to 3 and 5, and any sign-off check
on them.
