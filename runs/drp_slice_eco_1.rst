drp_slice, A0 closing ECO on the routed database
================================================

The ECO is a stage of its own (``make slice-eco``, rules in ``flow/eco.mk``,
script ``flow/lib/eco.tcl``, settings in ``flow/drp_slice/eco.tcl``). It
reads ``base/6_final.odb`` and is to write ``6_1_fill.odb`` and ``.sdc`` of
the variant ``a0``, from which the stock final steps make ``6_final`` and the
GDS. In one session it loads both corners, reads parasitics extracted from
the routed wires, buffers the scan_out ports, repairs slew, setup and hold,
legalizes only the new and resized cells, clears the wires of every touched
net, routes them incrementally, gives the SRAM clock leaves new guides on
M5, and fills.

The first attempts stopped in detailed routing (DRT-1231, below). The stage
that routes every wire again on its guides reached ``a0``, which passes the
whole sign-off.

Before the ECO
--------------

Our own extraction of the base database gives exactly sign-off's figures::

    [INFO FLW-0971] base: setup WNS 6.6 ps (slow), hold WNS -3.2 ps (fast), 7.1 ps (slow),
    2 hold endpoints and 5 slew pins over, SRAM clock pins at most 94.9 ps

The clock leaves of the SRAMs are the nets ``clock_macro_0`` to ``_7``. Six
of them run the 44 um up the pin channel on M3, and two on M5:

==========  ==============  ==================  =====================
leaf        layer of run    slew at SRAM, SS    wire delay, SS
==========  ==============  ==================  =====================
0, 2 to 6   M3              87.6 to 94.9 ps     37.6 to 41.0 ps
1, 7        M5              51.5 to 53.5 ps     20.8 to 21.7 ps
==========  ==============  ==================  =====================

The driver (a BUFx24) already switches in 16 to 19 ps, so a stronger driver
cannot help, and the wire resistance into the 25 fF clock pin sets the slew.
Global routing gives leaf clock nets the signal layers and does not reroute
a net whose pins have not moved, so the ECO writes the guides of each slow
leaf itself: a via stack at the driver, a run on M5 up the channel column
next to the macro edge, and an M4 stub into the pin. The M5 leaf is about
20 ps faster, so each of those SRAMs captures 20 ps earlier, and the setup
repair keeps a margin of 20 ps for the paths into them.

The repair
----------

The logic changes and the legalization behave as planned::

    [INFO FLW-0974] Buffered 15 output ports.
    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 4 nets.
    [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 17 hold buffers.
    [INFO FLW-0975] Instances: 38 added, 4 resized, 0 moved, 0 removed, of 17364 without fillers.

That is 42 of 17,364 instances (0.24%, against 4% allowed). Setup repair
estimated the worst path at +21.3 ps with the old leaves, and hold repair
reached +6.0 ps with 17 buffers, both on unrouted new nets.

Detailed routing on a routed database
-------------------------------------

Three traps were met, and the first two are handled in the script:

- After ``extract_parasitics`` in the same session, the detailed router read
  the routed wires with hundreds of thousands of markers (273,735 at 30% of
  the first pass, against 52 without the extraction). Every extraction now
  runs in an openroad session of its own on a written database.
- The router routes every net that has guides, so the first attempt
  reassigned tracks for all nets (78,492 vertical wires). Nets that keep
  their wires now lose their guides, and only the cleared nets are routed.
- The second pass stopped on a flop that the ECO did not touch::

      [INFO DRT-0199]   Number of violations = 1461.
      [INFO DRT-0199]   Number of violations = 201.
      [ERROR DRT-1231] Pin g_fifo\[1\].u_fifo/used\[4\]$_SDFF_PP0_/D does not have access point

  The router computes access points only for pins of nets that it routes
  (3,994 pins), and the second pass rips up routed nets near markers. About
  170 of the markers, M1 and M2 spacing, are seen with no change at all to the
  base database, so they are not the ECO's; sign-off found no routing
  violation on that database. Two runs also cleared the signal nets of the
  cells near each touched cell (329 nets within 1 um in the row, then 1,194
  within 2 um and the rows beside). Both stopped on the same pin in the
  second pass, so the pin does not lose its access to a new neighbour, and
  that clearing was taken out of the script again.

Each pass of the detailed router sweeps the whole die and takes 7 to 9
minutes on 4 threads, so one ECO round takes 25 minutes or more.

Routing every wire again
------------------------

The router keeps the guides of every net in the database. With
``eco_reroute_all`` set, the stage destroys every signal and clock wire after
the incremental global route and lets the detailed router route them all on
those guides, the SRAM clock leaves on their new M5 guides. That took four
passes on 4 threads with other runs beside it::

    [INFO FLW-0978] Wires of 16743 more nets destroyed, to be routed again on their guides.
    [INFO DRT-0199]   Number of violations = 5940.
    [INFO DRT-0199]   Number of violations = 996.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0971] after the ECO: setup WNS 8.6 ps (slow), hold WNS 5.2 ps (fast), 14.9 ps (slow),
    0 hold endpoints and 0 slew pins over, SRAM clock pins at most 66.3 ps

Results
-------

The sign-off run on ``a0`` (``signoff run signoff/drp_slice.toml``) ended in
SIGNOFF PASS, with its figures recorded in ``runs/signoff.csv``. The clock-slew
check reads at most 76.3 ps at SS, at a window entry gate's buffer, and the
SRAM clock pins 66.3 ps.

=======================================  ==============  ====================
figure                                   base            a0
=======================================  ==============  ====================
setup WNS, SS                            +6.6 ps         +8.6 ps
hold WNS, FF                             -3.2 ps (2)     +5.2 ps
data slew over 160 ps, SS                5 pins, 168.6   none
scan_out ports without a buffer          15              0
clock slew, SS, worst pin                94.9 ps         76.3 ps
instances added, resized, moved          none            38, 4, 0 of 17,364
router violations                        0               0
=======================================  ==============  ====================

Open
----

- Incremental routing alone still stops on DRT-1231, so every round routes
  the whole slice again (about 30 minutes on 4 threads).
