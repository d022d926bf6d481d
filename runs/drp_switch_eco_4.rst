drp_switch, third ECO round routed incrementally
================================================

The second closing round (variant ``a0``) left 13 data pins over the 160 ps
limit at SS (166.2 ps at worst), on the pool read select nets of lanes 1
and 2. Each earlier round routed the whole front end again, because an
incremental detailed route stopped on DRT-1231 on nets that the round had
not touched, so a round moved slack by up to 50 ps and rerouted the clock
nets. This round routes only the nets that it changes and mends the two
nets. It ran in a work area of its own on a copy of the released front end,
with the released ``a0`` as ``a0_2`` and the round writing ``a0``
(``flow/drp_switch/eco_3.tcl``), on 4 threads. It started on the working
tree after ``3fcd821``, and ``8531ad1`` had landed by the last sign-off run. The sign-off run read ``signoff/drp_switch.toml`` with
``[files]`` pointed at the new database.

DRT-1231
--------

The router names one pin, and for a given database always the same one,
whatever the round changed. The slice's first ECO stopped on the same pin
with 44, 329 and 1,194 nets cleared, and a probe on the front end's
``a0`` that cleared three nets stopped where the earlier trial had::

    [ERROR DRT-1231] Pin g_fifo\[1\].u_fifo/used\[4\]$_SDFF_PP0_/D does not have access point
    [ERROR DRT-1231] Pin u_input/g_entry\[1\].stored\[174\]$_DFF_P_/D does not have access point

Both are the D pin of an SDFHx1, whose pin has an M2 bar 0.152 um long.
Neither net was touched, no neighbour moved, and no new cell or filler is
near. In both, the old wire runs into the bar on M2 and bends exactly on a
gcell line (the grid is 0.570 um) a few nanometres short of the end that
the router left at the access point:

==================  =================  ==================  ==================
pin                 M2 bar, x          bend, x             wire end, x
==================  =================  ==================  ==================
front end           21.074 to 21.226   21.090 (37 gcells)  21.105
slice               60.980 to 61.132   60.990 (107)        60.993
==================  =================  ==================  ==================

Both runs stopped in the pass that the router numbers 2, whose windows are
7 gcells wide and offset by 5, so that their edges lie on the gcell lines
that are 2 modulo 7, as 37 and 107 are. In such a search and repair pass
the router rips up every net that has a wire in a window, untouched ones
too. The window that ends on the line finds the pin through the bend but
none of its access points, and stops. The bend is where two windows of the earlier route met, so the cause
is a wire end of the previous route, met by a router that takes untouched
wires as its own. That also explains why clearing neighbours never helped.

The fix is that the router never sees an untouched wire as a net to route.
``flow/lib/eco.tcl`` now holds every wire that the round keeps: the net's
wire is set aside with its guides, and the router sees only its shapes,
as routing obstructions within 1 to 2 um of the guides of the nets to
route and as a special net without pins farther away. After routing, every
held wire is put back and compared with its digest. Untouched signal nets
whose M1, V1 or M2 wires cross a new, resized or moved cell are routed
again, since they block its pins. Clock nets are never among them. A cell
that only changes its threshold voltage keeps its wires. ``eco_reroute_all``
still routes everything again.

Two other ways of holding the wires failed first:

- All held shapes on special nets of their own routed clean in 5 minutes,
  and the front end's routing check and DRC then found 19 corner spacing
  errors (``Corner_Spacing/M2``, ``M3``, ``M2.S.6``, ``M3.S.6``), each
  between a routed and a held net. The router does not apply that rule
  against special nets. A special net that also carries the pins crashed
  the router in ``io::Writer::updateDbAccessPoints``.
- All held shapes as obstructions routed with no new error, but the
  router chases line ends where two pieces of a held wire meet, and its
  stubborn tile passes grew to 22 to 34 GB and were killed for memory
  while another run shared the machine.

The slew paths
--------------

Both nets run from the allocator to the lane logic west of the register
files. In both the driver switches fast and the far loads are slow, so the
wire sets the slew::

    net6492: driver place6493/Y BUFx24_ASAP7_75t_L, 19.8 ps, 35.3 fF of wire, 165 um mostly on M5 and M6
      6 loads of lane 2 at x = 60 to 66 um, 162.7 to 166.2 ps; u_xbar/place6491 beside the driver, 28.5 ps
    g_lane[1].u_lane/net6601: driver place6602/Y BUFx6f_ASAP7_75t_L, 56.5 ps, 21.5 fF of wire, 125 um on M2 to M4
      7 loads at x = 57 to 61 um, 162.2 to 163.3 ps

A stronger or SLVT driver does not mend that: the earlier trial's SLVT
swap left lane 2 at 163.8 ps, and its repair found the net and inserted no
buffer. The round therefore gives each net whose driver switches in under
half the limit a BUFx12f halfway between the
driver and its far loads (``eco_wire_repeater``), and the repeater drives
those loads::

    [INFO FLW-0980] net6492: driver 19.8 ps, 6 loads up to 166.2 ps, repeater g_lane[2].u_lane/eco_wire_repeater_012698 at (111.16, 9.15).
    [INFO FLW-0980] g_lane[1].u_lane/net6601: driver 56.5 ps, 7 loads up to 163.3 ps, repeater g_lane[1].u_lane/eco_wire_repeater_112699 at (84.11, 20.10).

In the flow's timing of the released ``a0``, the worst setup paths through
the two nets had 15.1 and 12.2 ps at SS, and hold on them 66.5 and 140.7 ps
at FF. No margin is kept for routing, since the wires that stay are not
routed again. Repair then found nothing
to do::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.

The round
---------

The round added the two repeaters and routed 14 nets, with every other wire
held::

    [INFO FLW-0975] Instances: 2 added, 0 resized, 0 changed in threshold voltage only, 0 moved, 0 removed, of 35065 without fillers. Wires of 2 nets destroyed.
    [INFO FLW-0983] Wires of 10 untouched signal nets across changed cells destroyed, to give the router their pins.
    [INFO FLW-0984] 34361 wires held, 279 of them clock nets and 4743 of them near the guides, and 14 nets to route, 0 of them clock nets.
    [INFO DRT-0199]   Number of violations = 432.
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO FLW-0972] 1 routing violations after detailed routing.

The router's last marker is a line-end keep-out on M3 between
``read_beat[38]`` and six obstruction pieces of one held wire. Pin access
took 2.8 minutes and routing 15.3 minutes, most of it in passes that chased
that marker, against about 40 minutes for a round that routes everything.
The repeater of lane 1 was placed at (84.11, 20.10) um in the channel
between the register files, which holds no row, and was legalized to
(83.65, 11.34) um below them. The lane 2 repeater stands at (111.46, 9.18) um.

The 14 nets are all data nets: the two mended nets, the two repeater
outputs, and ten untouched nets whose M2 wires or vias crossed the repeaters
(``read_beat[38]``, ``read_code[68]``, ``[69]``, ``[113]``,
``u_input/head_beat[135]``, and ``u_xbar/net6630``, ``net7715``,
``net8725``, ``_0553_``, ``_1350_``). No clock or supply net was routed.
A digest of each net's wire (its opcodes and data) in the released ``a0``
and in the new database shows that every wire outside those 14 is
unchanged, and the 279 clock nets give one combined digest before and
after::

    clock nets before 279 combined digest 839f2a856efb8f934ec53c890add9ce7
    clock nets after 279 combined digest of the same nets 839f2a856efb8f934ec53c890add9ce7
    clock nets with changed wires 0 []
    signal nets with changed wires 12
    new nets 2

The router's own check over the routed area (39.9 to 159.6 um by 1.7 to
30.8 um) gave the same 234 markers on the released and the new database,
none of them naming a routed net. All 234 lie between untouched nets, and
sign-off found no routing error on the released database.

Results
-------

Sign-off on the new database passed routing, DRC, slack, clocks and
slew, and ended in SIGNOFF FAIL on two items. The slew row of
``signoff/pending`` now covers nothing and must be removed. The RTL check
found 688 of 3,780 registers different from the RTL, because commit
``5da87c6`` changed ``rtl/drp_switch_lane.sv`` after the front end was
built. The same check passed on the first attempt of this round, run
before that commit, and the round changed no logic (equivalence with the
synthesized netlist passes).

===================================  ===================  ===================
figure (sign-off)                    a0, second round     a0, third round
===================================  ===================  ===================
setup WNS, SS                        +8.48 ps             +8.45 ps
hold WNS, FF                         +6.03 ps             +6.03 ps
hold WNS, SS                         +14.86 ps            +15.01 ps
data slew over 160 ps, SS            13 pins, 166.2 ps    none, 151.0 ps
data slew over 160 ps, TT and FF     4 pins, 163.2 ps     none, 148.5 ps
clock slew, TT                       44.67 ps             44.67 ps
instances added                      461 in the round     2 of 35,065
nets routed                          every one (34,373)   14
clock wires changed                  all rerouted         none of 279
routing rules, DRC                   pass                 pass
===================================  ===================  ===================

Open
----

- The round's own session was killed for memory after it had written
  ``6_1_fill.odb`` and ``.sdc``, as the router check started beside it
  (the session still held 25 GB from routing, and another run shared the
  machine). The check, the copy of the constraints and the final report
  and GDS (``do-6_report do-gds``) were run by hand on that database, so
  the round's closing figure line (FLW-0971) is missing.
- Only this round ran. The first two rounds still route every wire again
  (``set eco_reroute_all 1`` in ``flow/drp_switch/eco.tcl`` and
  ``eco_2.tcl``), the slice's round too, and ``make switch-eco`` still
  runs two rounds. None of them was rerun with incremental routing.
- Held wires keep their geometry, but the router does not see a held
  clock net's non-default rule, so a new wire may pass a clock wire at the
  default spacing. Whether one of the 14 does was not checked, and the
  clock slew, scan shift and target scripts were not run on this database.
- The router's passes on stubborn tiles take over 20 GB among the
  obstructions on 4 threads, and ``-droute_end_iter`` did not stop them.
  A round with many changed cells can run out of memory.
- The database is 81 MB against 66 MB, since the freed obstruction records
  stay in the file.
