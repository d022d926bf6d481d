drp_switch, closing rounds for make (A0)
========================================

The front end's closing rounds made again on the current ECO stage, so
that ``make switch-eco`` rebuilds a front end that signs off. They ran on
the routed ``base`` of the third ``make signoff`` (``runs/make_signoff_3.rst``,
whose base flow gave the earlier databases again), copied to a build folder
of their own, with the commands of ``make switch-eco THREADS=6`` (the share
that ``make signoff THREADS=12`` gives a partition), outside ``make signoff``,
at commits ``9dadbf2`` to the commit of this record (its second round's settings). Each ``FLW-0971`` line is the ECO
stage's own timing after extraction in a session of its own.

What the third make signoff met
-------------------------------

Its first round ended at setup -30.6 ps and its second stopped with
``GRT-0703`` in the global router's session. Three causes were read:

1. **Port budgets before the wires.** The stage sourced the level's SDC
   before it read the routed wires. The SDC takes each port's budget from
   the register whose clock arrives nearest the mean (``at_mean_arrival``)
   and keeps that register. Without wires it picked
   ``u_alloc/credit_in[4]``, whose clock arrived at 314.2 ps at SS once the
   wires were read, where the register that sign-off picks with them arrived
   at 270.2 ps: every input's hold read 44 ps too well in the round's own
   timing, and its setup 44 ps too badly (an analysis session on the first
   round's database, the SDC sourced before and after ``read_spef``). The
   stage now reads the wires first (``9dadbf2``).
2. **GRT-0703 in setup repair.** The second round's repair ran inside an
   incremental global-routing session, and stopped in the pass that removed
   its first buffer (``UnbufferMove``), the one move that joins two routed
   nets into one::

       5* |       1 |       3 |        0 |      0 |     0 |    -0.0% |  -16.122 | ...
       [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

   The same round with the whole level routed globally again (no session)
   removed 76 buffers without an error. Setup repair in a session now
   removes no buffer (``-skip_buffer_removal``); the second round below ran
   in a session with it and met no error.
3. **New nets read as bare pins.** The first round's repair read setup at
   +11.0 ps, and -24.3 ps once its new nets were routed (with the first fix
   in place): it had no estimate source, so the resizer read each new net as
   a bare pin load (``EST-0027``). The first round now estimates new nets
   from placement, as the later rounds did.

A second round that routed the whole level globally again (``eco_global_route``)
was tried once and read, after its route::

    [INFO FLW-0971] after the ECO: setup WNS -102.0 ps (slow), hold WNS -44.7 ps (fast), 2.7 ps (slow), 16 hold endpoints and 48 slew pins over, SRAM clock pins at most 0.0 ps

where its repair had read +10.3 ps: the leaf ``clkbuf_leaf_130_core_clk_regs``,
whose wires the global router had laid again, carried 55.2 fF for 12 sinks
and gave 189.5 ps of slew at ``u_alloc/credit_in[4]``. The front end's
rounds therefore keep the global router's guides and route every wire
again on them.

Rounds
------

Round 1 (``a0_1``, ``eco``): splits the long clock nets, buffers the
scan_out ports, repairs, and routes every wire again on its guides::

    [INFO FLW-0971] base: setup WNS -14.0 ps (slow), hold WNS -3.5 ps (fast), 14.1 ps (slow), 3 hold endpoints and 31 slew pins over, SRAM clock pins at most 0.0 ps
    [INFO FLW-0946] Split 3 clock nets over 70 ps.
    [INFO FLW-0975] Instances: 437 added, 5 resized, 29 changed in threshold voltage only, 0 moved, 0 removed, of 33284 without fillers. Wires of 407 nets destroyed.
    [INFO FLW-0972] 0 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS -0.3 ps (slow), hold WNS -3.5 ps (fast), 12.7 ps (slow), 2 hold endpoints and 2 slew pins over, SRAM clock pins at most 0.0 ps

Round 2 (``a0``, ``eco_2``), first run: repairs on the first round's
routed wires (setup margin 10 ps, hold 8 ps, slew 5 ps, new nets from
placement) in an incremental session, and routes every wire again on its
guides::

    [INFO FLW-0975] Instances: 298 added, 1 resized, 1 changed in threshold voltage only, 0 moved, 0 removed, of 33721 without fillers. Wires of 0 nets destroyed.
    [INFO FLW-0972] 0 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS 10.8 ps (slow), hold WNS 6.0 ps (fast), 20.3 ps (slow), 0 hold endpoints and 2 slew pins over, SRAM clock pins at most 0.0 ps

Repair had read setup +13.0 ps and hold +8.0 ps, and met no ``GRT-0703``
in its session. Its sign-off failed two groups and passed slack:

- electrical: 2 pins over 160 ps at every corner, on one net,
  ``u_xbar/net11501``: a BUFx16f whose output switches in 13.6 ps drives two
  loads about 100 um west over 25.8 fF of wire, 170.2 ps at
  ``u_xbar/_4429_/A`` at SS. Repair had found the net and added nothing;
  the first round had left it over too;
- clocks: 62.9 ps at TT, against 60 ps, at the clock pin of
  ``g_lane[2].u_lane/free_map[60]``, 76.1 um from the driver of its leaf,
  where no other register stands more than 45 um from its own.

An analysis session also read 83.3 ps at SS at ``clock_split_buffer_1/A``,
the input of a split buffer that the first round put at the centre of the
sinks that it took over, against the 80 ps of the project's clock-slew
check. The earlier make of these rounds met the same three
(``runs/drp_switch_eco_5.rst``) and mended them with named instances. The
ECO stage now finds them itself: registers farther from their leaf's driver
than a distance that the level gives (``eco_clock_far_sinks``, 60 um here)
move to the nearest leaf of the same level, clock buffers whose input reads
over a slew that the level gives (``eco_clock_pull_slew``, 70 ps at SS) are
pulled halfway toward their driver, and the long-wire repeater step
(``eco_wire_repeater``) takes such data nets.

Round 2, second run, the settings as committed::

    [INFO FLW-1018] g_lane\[2\].u_lane/free_map\[60\]$_SDFF_PP1_: clock pin 76.1 um from the driver of clknet_leaf_52_core_clk_regs.
    [INFO FLW-0919] g_lane\[2\].u_lane/free_map\[60\]$_SDFF_PP1_: clock pin moved from clknet_leaf_52_core_clk_regs to clknet_leaf_38_core_clk_regs, whose driver is 3.9 um away.
    [INFO FLW-1019] clock_split_buffer_2/A: clock input at 74.0 ps.
    [INFO FLW-1019] clock_split_buffer_1/A: clock input at 81.8 ps.
    [INFO FLW-0917] Clock buffer clock_split_buffer_2 pulled from (182.47, 6.75) to (188.51, 25.73) um.
    [INFO FLW-0917] Clock buffer clock_split_buffer_1 pulled from (152.44, 4.05) to (173.17, 25.17) um.
    [INFO FLW-0980] u_xbar/net11501: driver 13.6 ps, 2 loads up to 170.3 ps, repeater u_xbar/eco_wire_repeater_011926 at (130.22, 10.46).
    [INFO FLW-0975] Instances: 299 added, 1 resized, 1 changed in threshold voltage only, 2 moved, 0 removed, of 33721 without fillers. Wires of 306 nets destroyed.
    [INFO FLW-0972] 0 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS 3.5 ps (slow), hold WNS 5.9 ps (fast), 20.3 ps (slow), 0 hold endpoints and 0 slew pins over, SRAM clock pins at most 0.0 ps

Repair read setup +13.0 ps again; the route left +3.5 ps, 7 ps less than
the first run, the moved clock buffers' new clock nets among the changes.
Each route took 34 to 36 minutes and peaked at 14.3 GB on 6 threads.

Sign-off
--------

``signoff run signoff/drp_switch.toml`` on the second run's ``a0``::

    SIGNOFF PASS drp_switch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.003475 hold_slack_ns=0.005876 ...

Setup +3.5 ps (estimate: the register files' views are typical only), hold
+5.9 ps. The lock group was not applicable in that build folder, whose
checkout has no locked limits beside it; the commit's limits files are the
locked ones. The own checks on it pass::

    CLOCK SLEW PASS: drp_switch          (worst 70.8 ps at SS, clkbuf_leaf_130_core_clk_regs/A)
    TARGETS PASS: drp_switch             (SLVT 17.1%, hold buffers 5.33%, utilization 45.3%)
    SCAN SHIFT PASS: drp_switch
    SCAN INPUTS PASS: drp_switch: 24 of 24 scan_in bits reach one SI pin and nothing else

This front end is not the signed-off database of the README's table
(``runs/drp_switch_eco_5.rst``), on which the B0 rounds and the top were
built; it is what ``make switch-eco`` now builds from the base flow's
database.
