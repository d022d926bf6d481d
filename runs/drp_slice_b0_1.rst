drp_slice, first B0 round up to global routing
==============================================

B0 times every level with 10 ps of hold uncertainty and a 110 ps limit on
data transitions, where A0 had 5 ps and 160 ps. The B0 constraints are the A0
files with those two values replaced (``sdc/drp_slice.func.b0.sdc`` and
``.shift.b0.sdc``), and ``signoff/drp_slice_b0.toml`` judges the slice
against them. We first judged the signed-off A0 slice under B0, then built
the B0 round (``make slice-eco-b0``, settings in
``flow/drp_slice/eco_b0.tcl``) and ran it as far as global routing. Its
detailed route waits for the incremental mode of the ECO stage, which keeps
every untouched wire, as the freeze of the clock tree and power grid needs.

A0 under the B0 constraints
---------------------------

Sign-off on the A0 database with the B0 configuration::

    signoff run signoff/drp_slice_b0.toml -D variant=a0 --only timing,electrical \
        --out /var/cache/civet-drp/b0/slice_a0 -j 3

    FAIL  electrical   7 of 13 items passed, 53 s
            fail slew/func/SS: 582 pins over; worst g_bank[0].u_bank/place3298/Y 0.1455 ns (at most 0.11), ...
            fail slew/func/TT: 20 pins over; worst g_bank[0].u_bank/g_way[0].u_sram/u_ram/wd_in[37] 0.1311 ns ...
            fail slew/func/FF: 12 pins over; worst g_bank[0].u_bank/g_way[0].u_sram/u_ram/wd_in[37] 0.1282 ns ...
    PASS  slack        36 of 36 items passed, 53 s
    figures: period_ns=0.909 setup_slack_ns=0.008617 hold_slack_ns=0.00018 ...

Hold is met at both corners, only just at FF. The added 5 ps comes off
every hold slack, and A0's repair had left the FF endpoints a little over
5 ps, so they now crowd the zero line. Our own OpenSTA sessions on the
sign-off layout and parasitics gave the same worst slacks and these counts
(shift mode gives the same hold figures):

=====================================  ===========  ===========
figure (func mode)                     SS           FF
=====================================  ===========  ===========
setup WNS                              +8.6 ps      +197.7 ps
hold WNS                               +9.9 ps      +0.18 ps
hold endpoints below 2 / 4 / 6 ps      0 / 0 / 0    28 / 297 / 728
data pins over 110 ps                  582          12
worst data transition                  145.5 ps     128.2 ps
=====================================  ===========  ===========

The 582 pins at SS lie on 147 nets. Their drivers are 71 buffers of
placement and hold repair (61 of them LVT), 43 scan flops (``SDFHx1`` LVT,
with two to five loads), 22 inverters and 11 gates. Several are
resistive wires along the SRAM row, such as a ``BUFx16f`` that switches in
34 ps and reaches the ``wd_in`` pins at 137 ps. A slew margin of 5% would
take in 248 nets and one of 10% 373 nets.

The A0 slice has 1,135 hold buffers, 83.0 of 2,584.4 um2 of cell area
(3.21%, ``scripts/signoff/targets.py``), and 21.3% SLVT cells.

Hold inside the four placements
-------------------------------

The A0 settings assumed that flat timing at the top reads hold inside a
partition up to 6 ps worse than the partition alone. That figure has no
record, and a 6 ps margin would need buffers on 728 endpoints, more than the
658 instances that the 4% allows. We therefore timed the A0 top flat, with
the sign-off netlists and parasitics of every level under
``sdc/civet_drp.func.b0.sdc``, at FF, and compared every path that starts
and ends inside one slice copy with the slice alone:

==========  ==========================  ==============
copy        flat minus alone, per path  below 0 ps
==========  ==========================  ==============
u_slice0    -0.01 to +1.64 ps           0
u_slice1    -0.01 to +0.99 ps           0
u_slice2    -0.01 to +1.60 ps           0
u_slice3    -0.01 to +1.61 ps           0
==========  ==========================  ==============

Inside a slice the top's clock enters only through the common part of the
tree, which reconvergence pessimism removal takes out again, so the top's
own clock faults do not reach these paths. A first attempt read 124 to 145
violations per copy, but it had read the partitions' parasitics with '|' as
the divider and left them unannotated.

The round
---------

The round reads ``a0/6_final.odb`` and writes the variant ``b0``. Every fix
comes from the reports above:

- Slew repair on the 147 nets, with no margin. Nets that the round does not
  touch keep their wires, so a margin would only spend the disturbance
  budget on nets that already meet 110 ps.
- Setup repair with a 5 ps margin. No endpoint lies below that today, so it
  acts only on paths that the new buffers slow down, for which repair knows
  the wires from placement alone.
- Hold repair with a 1 ps margin, which covers nets that the router takes up
  again, since flat timing adds nothing.
- The clock tree stays as A0 built it. The settings mark the 369 clock nets
  from ``core_clk`` and their 537 buffers and inverters don't-touch, match no
  SRAM clock leaf (A0 gave them their M5 guides), split no clock net and set
  ``eco_reroute_all`` to 0, so only touched nets lose their wires. Flops and
  clock gates keep their masters because the flow's don't-use list holds
  every ``SDF*`` and ``ICG*`` cell. A first version also marked the sinks,
  and repair stopped on an SRAM data pin::

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'g_bank\[0\].u_bank/g_way\[0\].u_sram/u_ram/wd_in[11]' is dont_touch. Cannot insert a buffer.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net g_bank\[0\].u_bank/net3405

- The resizer gets placement as its estimate source. Without a source it
  takes every net that it adds or splits as a bare pin load (``EST-0027``),
  so its own view of the round is far too good, as the table below shows.

How the round was judged
------------------------

The trial ran the stage from a copy of ``flow/lib/eco.tcl`` in a work area of
its own under ``/var/cache/civet-drp/b0``, with the settings sourced through
a wrapper that replaced ``detailed_route``. In its place the wrapper wrote the
database, kept the stage's own extraction for every net that still had its
wire, estimated the 533 nets without wires from their placed pins, and
timed both corners. The same judgement with the global-route source gave
identical figures. The
stage's lines from that run::

    [INFO FLW-0995] Kept 369 clock nets and 537 clock buffers.
    [INFO FLW-0971] base: setup WNS 8.6 ps (slow), hold WNS 0.2 ps (fast), 9.9 ps (slow), 0 hold endpoints and 582 slew pins over, ...
    [INFO RSZ-0034] Found 147 slew violations.
    [INFO RSZ-0039] Resized 21 instances.
    [INFO RSZ-0038] Inserted 250 buffers in 142 nets.
    [INFO RSZ-0040] Inserted 2 buffers.
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 11 hold buffers.
    [INFO FLW-0975] Instances: 263 added, 23 resized, 0 moved, 0 removed, of 17402 without fillers. Wires of 182 nets destroyed.
    [INFO FLW-0971] before detailed routing, touched nets on placement parasitics: setup WNS 6.8 ps (slow), hold WNS 1.2 ps (fast), 9.9 ps (slow), 0 hold endpoints and 0 slew pins over, ...

The same round without the estimate source, judged the same way:

===============================  ===============  ==================  ==================
figure                           A0 under B0      round, no source    round, placement
===============================  ===============  ==================  ==================
setup WNS, SS                    +8.6 ps          -25.4 ps            +6.8 ps
hold WNS, FF                     +0.18 ps         -7.0 ps (6)         +1.16 ps
hold WNS, SS                     +9.9 ps          +4.1 ps             +9.9 ps
data pins over 110 ps, SS        582              1                   0
instances added, resized         none             243, 24             263, 23
hold buffer area                 3.21%                                3.20%
SLVT cells                       21.3%                                21.2%
utilization, before fill         52.3%                                52.5%
===============================  ===============  ==================  ==================

Legalization moved the 286 new and resized cells 2,561 um in all, up to
44.8 um for one, so the estimates at repair time differ from those judged
after it. On the touched nets the highest transition is 109.5 ps (at
``g_bank[0].u_bank/place3285/Y``), and six pins lie over 99 ps.

Instances touched
-----------------

Sign-off's ``frozen`` check gives added, removed, resized and moved cells as
separate figures, in which a resized cell that also moves counts twice, and
it has no key for macro places, supply wires or the wires of clock nets.
``scripts/signoff/touched.py`` compares the two databases, counts each
instance once without fillers and taps, and fails over 4% or when a macro,
a supply wire or a clock net has changed. ``make slice-eco-b0`` runs it last.
On the trial's database before detailed routing::

    instances of drp_slice in .../a0/6_final.odb, fillers and taps aside: 16466
      added       263  ...
      resized      23  ...
      moved         0
      removed       0
    touched 286 of 16466 (1.74%, at most 4%)
    macros           8  unchanged
    supply nets      2  unchanged
    clock nets     369  unchanged
    TOUCHED PASS: drp_slice

Sign-off's ``frozen`` check with the B0 table, run on the same database
through a copy of the configuration, passes all six kept items (ports, pins,
pin order, outline, logic and clock tree) and gives 263 added, 0 removed,
23 resized and 9 moved cells and 182 rerouted nets. The 9 are resized cells
that legalization moved, so its sum for the goal is 295.

On the base and A0 slices (the A0 round) ``touched.py`` counts 38 added and
4 resized, as that round's own line does, and 257 changed clock nets, since
that round routed every wire again. The bad input
``tests/cases/touched_spread_resize.tcl`` takes the A0 slice, swaps every
sixth gate to its SLVT twin, moves one SRAM by a row and cuts one clock leaf::

    touched 855 of 16466 (5.19%, at most 4%)
    macros           8  changed: g_bank\[0\].u_bank/g_way\[0\].u_sram/u_ram
    clock nets     369  changed: clknet_leaf_5_core_clk, clock_macro_0
    TOUCHED FAIL: drp_slice: 5.19% of the instances touched, 1 of the macros changed, 2 of the clock nets changed

A missing database fails too (``TOUCHED FAIL: drp_slice: database ... is
missing``).

Not yet run
-----------

- Detailed routing, fill and the final steps of the round, so no ``b0``
  database exists. The figures above rest on placement estimates for the 533
  new and cleared nets and on typical-only SRAM views, so they are
  estimates. Setup and hold slacks of 6.8 ps and 1.16 ps, and six touched
  pins within 11 ps of the slew limit, leave a second round possible.
- The sign-off of ``b0`` with ``signoff/drp_slice_b0.toml``, including its
  ``frozen`` check and goals, the clock-slew, targets and scan checks on
  ``b0``, and flat timing of a B0 top with the slice in all four placements.
- Flat timing of the A0 top at SS and in shift mode. Only func at FF was
  compared.
- B0 rounds of the front end and the top. Their configurations pass
  ``signoff validate``. On the A0 front end the B0 constraints give 1,518
  data pins over 110 ps at SS (worst 166.2 ps), hold +1.0 ps and setup
  +8.5 ps (timing and electrical only), and on the A0 top they pass the
  checks sdc, exceptions and constrained.
