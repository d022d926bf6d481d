civet_drp, second closing round (A0)
====================================

The top's second closing round (``eco_2``, variant ``a0_2``) ran on the first
round's routed database (``runs/civet_drp_eco_1.rst``, renamed ``a0_1``) in
its build folder, on 12 threads, with the scripts of commits ``b227757`` to
``ebb1167`` and the hold step of ``58c2f88``, on the views of the slice's
``a0`` and the front end's fourth round. It took three starts: the first
stopped in repair with GRT-0703, the second reached its detailed route with
27 partition scan_in pins short of hold and no buffer added, and the third ran
through.

Cause
-----

The first round left 18 scan outputs short of setup and 48 pins over the
slew limit, all on the partitions' scan port nets. The ports stood on the
north and south edges over the channels between the slices, and those
channels hold no row (12 um wide, and a row beside a partition needs 14 um):
a trial of the round's long-hop step on the first round's database found 47
of the 48 pins on hops of 99 to 266 um, measured round the partitions
through the rows, with no place for a repeater between. The nets ran on M2
and M3 (``wire13652/A``: 114 um of M2 and 101 um of M3, 375 ps).

The round
---------

- Scan pin plan (``flow/civet_drp/scan_pins.tcl``): each partition chain's
  ports go to the end of the channel that its partition faces, on the west
  or east edge nearer to its partition pin, between the stream or record
  pins. The floorplan's pin script uses the same plan, and a trial
  floorplan put all 241 scan ports where the round put them.
- The round removed the 934 buffers between the 176 moved ports and their
  partition pins, placed the ports, and put repeaters along a path through
  the rows on every hop of over 90 um (570 repeaters on 210 hops).
- The functional constraints now cut only setup into the partitions'
  ``scan_in`` pins, so that the flow repairs the shift mode's hold on them
  (the hold check is the same in both modes).
- Repair in an incremental global-routing session stopped with GRT-0703 on
  this database with or without any change (trials on ``a0_1`` and on
  ``base``), so the round routed the whole top globally again once its
  cells were placed (no overflow) and every wire in detail.
- Repair left 27 partition scan_in pins short of hold with no buffer added
  (RSZ-0064); the new step put 28 buffers in front of them.

::

    [INFO FLW-0971] base: setup WNS -82.7 ps (slow), hold WNS 8.0 ps (fast), 14.1 ps (slow), 0 hold endpoints and 48 slew pins over, SRAM clock pins at most 0.0 ps
    [INFO FLW-0966] 176 scan ports of partitions, 934 buffers between them and their pins removed.
    [INFO FLW-0930] 210 long hops got 570 repeaters.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO FLW-0962] 28 hold buffers at loads that repair left short.
    [INFO FLW-0975] Instances: 690 added, 14 resized, 0 changed in threshold voltage only, 0 moved, 936 removed, of 46423 without fillers. Wires of 114 nets destroyed.
    [INFO FLW-0972] 0 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS -23.2 ps (slow), hold WNS -4.1 ps (fast), 15.0 ps (slow), 2 hold endpoints and 2 slew pins over, SRAM clock pins at most 0.0 ps

The detailed route took about 35 minutes and 24 GB.

Timing sign-off
---------------

``signoff run signoff/civet_drp.toml --only slack,electrical,clocks``
(signoff 1.6d) on this database:

- every scan output meets setup; the first round's 18 misses are gone;
- setup fails at SS in the functional mode on 3 endpoints, -23.2 ps worst
  (``u_input.lanes_taken[7]`` to ``u_sequencer.state[0]``): the path
  crosses the top from the west strip to the east region, and six of the
  round's hop repeaters were put on its already buffered nets;
- hold fails at FF in both modes on 5 endpoints, -9.3 ps worst
  (``scan_in[61]`` to ``u_slice0/scan_in[5]``), where the round's own
  timing read -4.1 ps;
- 2 pins over 160 ps, both ``scan_en`` pins of lane flops at 161.6 ps,
  against 48 pins up to 455.5 ps after the first round;
- 8 ``scan_in`` ports reach their partition pins with no buffer;
- clocks (port skew) pass.

The third round (``eco_3``) repairs these four classes and routes only its
own nets.

Weakness
--------

The long-hop step buffers every hop over its limit, also functional nets that
met their limits with repeaters 90 to 120 um apart; on the path above that
cost about 20 ps. A step that buffers only hops whose loads are over the slew
limit would not have touched them.
