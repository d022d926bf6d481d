civet_drp, static IR drop at the middle of the front end
========================================================

The top's grid in the third routed top has one single-track (32 nm) M7 strap
per net every 5.376 um, on unreserved tracks. Rails in the strips and
channels rise to them by via stacks, and V6 joins them to the partitions'
M6 straps, which are the partitions' supply pins. Sign-off feeds the grid
where the chip's M8 rows (every 43.2 um from y = 21.6 um) cross the M7
straps, and counts each partition with its own run's power (front end
83.88 mW, slice 56.66 mW). Its ir check of that top
(``build/signoff/civet_drp_record/ir``) read::

    Worstcase IR drop: 2.33e-01 V
    Percentage drop  : 33.27 %
    drop/VDD: 33.271 % (at most 1.5), 233 mV at u_switch (139.887, 140.757)
    drop/VSS: 32.279 % (at most 1.5), 226 mV at u_switch (139.887, 140.373)

Diagnosis
---------

No current is lost in the joins. On ``6_final.odb``, 48 VDD and 48 VSS
straps cross the front end, and every VDD strap joins each of its 10 VDD M6
straps with a three-cut V6 (480 joins, 10 per strap, 48 per M6 strap). VSS
has 470, since the westmost VSS strap (x = 11.216 um) stands 0.66 um west of
the pins. A slice has 31 straps over 18 pins per net and 558 joins. The
front end's abstract has 10 M6 rects per net, each from 1.08 to 257.094 um
of its 258.174 um width, and its routed database has the same 10 M6 straps,
all of them pins, none cut and none on another layer. The M5 straps that
join them inside the front end are not in the abstract.

The drop is resistive, in two parts (picture: ``runs/civet_drp_ir_1.png``,
x = 130 to 150 um, y = 104 to 180 um; left as built, right fixed; light red
and blue the front end's VDD and VSS M6 pins, dark the M7 straps, black V6,
green the M8 rows at 108.0 and 151.2 um):

- The grid is too weak for the partitions. A 32 nm M7 strap has
  12.5 ohm/um, and one per net every 5.376 um is 67 ohm a square across the
  die, while the front end draws 5.8 W/mm2. With each partition's power
  spread evenly over its joins, the third routed top still reads 132 mV
  (18.9%) at the front end and 82 mV (11.7%) at the slices.
- Sign-off puts each partition's whole power on one node, the middle of its
  pins' bounding box, joined to every M6 pin at x = 139.887 um. Sign-off's
  current file has all 120 mA of the front end entering its pins there.
  Along the worst path from the feed point at (137.424, 151.2) um there are
  164 mV in the 2.34 um of M7 down to the join at y = 148.857 um, 14 mV in
  that join and 43 mV in the 2.46 um of the front end's own M6 pin to the
  middle.

The estimates come from our own scratch script (``analyze_power_grid``
with sign-off's layer resistances, feed rows and powers, one thread). A
partition is either one node, as sign-off has it, or cut into tiles, one per
join of the single-track grid, each with its share of the power. On the third
routed top the one-node model reads 229.0 mV (32.7%) at the front end's node
and 21.6 mV on average, against sign-off's 232.9 mV and 21.7 mV.

Fix
---

``flow/civet_drp/pdn.tcl`` now also adds straps over each partition: a VSS
strap on k = 1 and a VDD strap on k = 2 (mod 3) of every unreserved pair of
M7 tracks. They reach 12 um past the pins to the north and south, so that
the straps of facing partitions merge across the channels and meet the M8
rows that run there. They are added to the supply pins as well, and the
partitions' macro grid joins them to the M6 pins as before. A pair that
holds a top strap is left out, so that no strap end stands beside a longer
neighbour, and its other track stays free. pdngen builds the top grid first
and its definitions are then reset. Built in one run, pdngen joined each new
strap to the channel rails it crosses by an M2 to M7 via stack (93,323
stacks per net instead of 7,424, in a trial on the old outline). Everything
is found by query, and the same script ran on the 3:2 outline.

``flow/civet_drp/pdn_check.tcl`` now fails when a strap crosses a
partition's M6 pin without a V6 via. With the 10 vias of one strap removed
from the fixed grid, it ended::

    [WARNING FLW-0963] VDD strap at x 140.112 um has no V6 via on the pin of u_switch at y 165.057 um.
    [INFO FLW-0964] u_switch VDD: 12850 of 12860 strap crossings on its pins have a V6 via.
    [ERROR FLW-0965] 10 pin crossings lack a V6 via, or a partition has no strap over its pins.

Before and after
----------------

Floorplan probes, two threads at most, with the committed 3:2 top files
(die 427.680 x 285.120 um) and the old and the new ``pdn.tcl``. The drops
are estimates, with the top's own 25.25 mW spread evenly over its 2,332 tap
cells.

.. list-table::
   :header-rows: 1

   * - figure (VDD unless given)
     - before
     - after
   * - M7 supply shapes
     - 159
     - 4,395
   * - V6 joins on the front end, VDD / VSS
     - 480 / 470
     - 12,860 / 12,850
   * - joins per front-end M6 strap, VDD
     - 48
     - 1,286
   * - V6 joins on each slice, per net
     - 558
     - 15,030
   * - via stacks from M2, VDD
     - 11,632
     - 11,632
   * - reserved M7 tracks taken (``targets.py`` section)
     - 0 of 2,228
     - 0 of 2,228
   * - front end, power spread over its joins, VDD / VSS
     - 131.0 / 134.6 mV
     - 5.1 / 5.2 mV (0.72 / 0.74%)
   * - slices, power spread over their joins
     - 82.1 mV
     - 3.1 mV
   * - front end, one node as in sign-off, VDD / VSS
     - 228.0 / 222.3 mV (32.6%)
     - 43.5 / 42.9 mV (6.2%)
   * - top's own cells, worst, partitions spread
     - 64.8 mV
     - 22.3 mV (3.2%) at (419.8, 129.3)

The new straps laid onto the third routed top by the same script gave
5.2 mV (0.74%) at the front end with its power spread over its joins, and
43.5 mV (6.2%) at its one node, 42.7 mV of which lies in its own M6 pins
between the joins and the middle. The front end's own run read 0.94% with
its pins held ideal, so the two levels add up to about 1.7%.

Not run and still open
----------------------

- No placement, routing or sign-off ran on the fixed grid. DRC and LVS of
  the new straps and vias were not run. The vias are the same
  ``-cut_pitch {0.34 0.08}`` arrays as the existing joins.
- The ``[power]`` sources in the top's sign-off configuration must be
  written again by ``scripts/power_sources.py``. On the 3:2 outline there
  are 11,509 feed points on VDD instead of 553. Our runs on the fixed grid
  solved 1.56 million resistors (sign-off's run of the third top 0.77
  million) in 41 s a net.
- Sign-off's ir check will still read about 6% at the front end's middle,
  because it places the partition's power at one node. That figure is the
  front end's own M6 pins, not the top's grid.
- The top's own cells are now the worst. On the probe they read 22.3 mV
  (3.2%) at the east edge, with their power spread evenly. On the third
  routed top they read 40.4 mV (VDD) and 51.0 mV (VSS) at the clock feed
  repeaters near (362, 93) um, as before the fix (sign-off read 40.5 and
  52.9 mV there). A trial with the top straps every 2.688 um gave 11.1 mV
  (1.6%) on the probe, at twice the via stacks (23,790 per net). It is not
  in the flow, because its routing cost in the channels is unknown.
- The plan's Power section still describes the single-track grid. The
  clock trunk legs east of the front end (x about 273 um) find M7 taken
  below y = 113.7 um and above y = 170.9 um, where they have M5.
