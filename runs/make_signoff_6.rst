make signoff from a clean checkout, sixth run
=============================================

``make signoff THREADS=12`` on a fresh clone of commit ``3ac64bc``, with
``build/`` empty and ``HOME`` set to an empty folder, from 23:07 on
2026-12-27, on a new machine (Debian 13.6) whose build folders were all
empty. Its keys differ from the fifth run's, since the tools were built
again for this machine::

    make signoff: keys 7e8c0ffa3581eedb ec678d23f9a1faa0 9f68f818f8170272

Within the first three minutes the clone was fast-forwarded to ``b65ad39``:
the input stage registers ``last_taken`` (design review C1), the top's
useful-skew edit weighs hold, its port-skew window is given per clock, and
its first closing round keeps every buffer. The partitions' RTL and flow
did not change, and make takes a step's key when the step starts. The
four-state simulation had already run on the RTL of ``3ac64bc``; run by
hand on ``78b795a`` it passed as well (624 edges, 28 records).

Timeline
--------

- 23:51 slice base flow done, 23:57 front end's.
- 00:44 slice's closing round done; its sign-off gave SIGNOFF PASS at 01:01
  and its own checks (clock slew, targets, scan shift, scan inputs) passed.
- 01:27 front end's two closing rounds done; the top's base flow and the
  slice's B0 rounds started. The front end's sign-off gave SIGNOFF PASS at
  01:46 and its own checks passed.
- 02:28 the top's base flow was stopped in its detailed route (below), and
  with it every step of the top. The front end's B0 step was stopped too,
  so that the route lock, which its five rounds would have held for hours,
  stayed free for the slice's B0 rounds and the top.

The partitions read as in the fourth and fifth runs::

    drp_slice  a0: after the ECO: setup WNS 12.4 ps (slow), hold WNS 5.8 ps (fast), 15.1 ps (slow), 0 hold endpoints and 0 slew pins over, SRAM clock pins at most 67.5 ps
    drp_switch a0: after the ECO: setup WNS 3.5 ps (slow), hold WNS 5.9 ps (fast), 20.3 ps (slow), 0 hold endpoints and 0 slew pins over, SRAM clock pins at most 0.0 ps
    drp_slice:  setup_slack_ns=0.012374 hold_slack_ns=0.00393 ... SIGNOFF PASS drp_slice: 28 passed
    drp_switch: setup_slack_ns=0.003475 hold_slack_ns=0.005876 ... SIGNOFF PASS drp_switch: 28 passed

The top's base flow
-------------------

With ``last_taken`` registered, no path from the stream pins reaches the
sequencer. Placement's timing repair ended at -53.1 ps, against -307.3 ps
in the fifth run, and global route's repair started at -115.1 ps and ended
at -113.3 ps, both at ``u_input.lanes_taken[0]``::

    0* | ... | -115.120 | -53467.0 | -15218.1 | 429 | u_input.lanes_taken\[0\]$_SDFF_PP0_/D

An analysis session on the placed database showed why. Global placement
had put three of the eight ``lanes_taken`` registers beside the sequencer,
whose code count is their only load, while the other five stood in the west
strip with the rest of the input stage::

    u_input.lanes_taken[0]   380.7  178.2
    u_input.lanes_taken[3]   319.8  163.9
    u_input.lanes_taken[5]   316.0  166.1
    u_input.lanes_taken[1]    12.3  161.2   (and 2, 4, 6, 7 at x 7.8 to 12.5)

So the path from ``s_axis_tkeep`` crossed the whole top within the 410 ps
input budget's remainder, through a chain of 13 placement buffers. A route
from there would not close, and the base flow was stopped.

The fix (``flow/civet_drp/input_stage.tcl``, after global placement and
before the scan chains are stitched) puts every register of the input
stage that captures from the stream pins and stands east of the west strip
back into the strip at its own height, and removes the single-load buffers
that placement strung on its data input. Tried in an analysis session on
the same global placement, followed by ``repair_design``, detailed
placement and placement estimates::

    endpoint                    as placed    moved
    u_input.lanes_taken[5]/D    -106.9 ps    +209.3 ps
    u_input.lanes_taken[3]/D    -101.1 ps    +211.0 ps
    u_input.lanes_taken[0]/D     -95.0 ps    +254.6 ps

and every other endpoint read the same within 0.4 ps (worst
``u_stats.overflows[10]`` at -164.5 and -164.9 ps before timing repair).

The top with both fixes
-----------------------

With ``make signoff`` still running the slice's B0 rounds, the top's base
flow ran again by its make targets (``make top-clean top-synth top-gds
THREADS=8``) in a clone of ``3f81e4a``, on the partitions' views of this
run and under the same route lock. The moves found the same three
registers::

    [INFO FLW-1032] 3 input stage registers moved to the west strip, 13 buffers removed.

Placement's timing repair ended at -24.2 ps (``u_stats.overflows[61]``),
and global route, with no overflow on any layer, left one endpoint after
its repair::

    final | 23 | 195 | 4 | 0 | 4 | -0.0% | -74.573 | -52065.6 | -74.6 | 1 | u_input.s_axis_tready$_SDFF_PP0_/D

In an analysis session on that database (global-route estimates) the path
runs from ``CONTROL.ENABLE`` (``u_regs.enable``, a ``cfg_clk`` register at
x 405.6, y 273.0 um, under the AXI4-Lite pins) to ``s_axis_tready`` (x 5.7,
y 158.2 um), through 22 buffers::

    clock cfg_clk, network delay (propagated)     669.1
    u_regs.enable/QN                               757.4
    ... 9 hop repeaters, 11 other buffers ...
    u_input.s_axis_tready/D                       1498.5
    clock core_clk, network delay (propagated)     549.6 (+909.0)
    slack                                          -84.2

Two causes add up. The ``cfg_clk`` tree reaches the register block 120 ps
after the ``core_clk`` tree reaches the input stage, where the plan pads
``cfg_clk``'s root until its registers meet the ``core_clk`` ones, and a
transfer from ``cfg_clk`` to ``core_clk`` gets one ``core_clk`` period. And
the 500 um route round the partitions is buffered at about 1.4 ps/um (the
global route uses 2.3% of M5's and 2.8% of M6's capacity, against 20.3% of
M2's; which layers this net takes was not read). Paths
from the sequencer's state to the same register read +149.3 ps. Neither
cause was fixed in this session.

The detailed route ended at 04:21 with no violation, and the flow's final
report (``6_finish.rpt``, one extraction for every corner) read::

    wns max -20.87     tns max -105.44
    setup violation count 21     (worst: s_axis_tvalid -> u_input.beat_number[20], slow corner)
    hold violation count 139     (worst -23.07 ps: scan_in[4] -> u_regs.chunks_hi[8])
    max slew: 5 pins over 160 ps (_38854_/E 404.3 ps, _39251_/A 404.1 ps, _39240_/A 403.8 ps,
              hop_repeater_350/A 169.6 ps, hop_repeater_169/A 164.5 ps)

So the routed base stands 5 ps better than the fifth run's (-25.78 ps),
without the path from the stream pins to the sequencer, and the path from
``CONTROL.ENABLE`` is no longer its worst. Its closing rounds (``make
top-eco``) had just started when the session ended, and no sign-off, own
check or B0 round ran on the top. The three pins at 404 ps were not read.

What this run leaves
--------------------

- Both partitions: SIGNOFF PASS and own checks passing, with the figures of
  the fourth and fifth runs.
- The slice's B0 rounds: the second round's routed database, its router
  check, views and B0 sign-off not run.
- The front end's B0 rounds: not run on this A0 database.
- The top: a routed base at ``3f81e4a`` (-20.87 ps), outside ``make
  signoff``; no closing round, sign-off or own check.


The slice's B0 rounds
---------------------

The slice's first B0 round read as in the fifth run. Its slew repair put
253 buffers on 148 nets, which took setup to -19.3 ps at SRAM write-data
pins in its own timing, and setup repair brought that to +8.3 ps; after
the route and three mending passes::

    b0_1 after the ECO:           setup WNS -8.9 ps (slow), hold WNS -0.3 ps (fast), 10.2 ps (slow), 1 hold endpoints and 55 slew pins over
    b0_1 after 3 mending passes:  setup WNS -10.1 ps (slow), hold WNS -0.4 ps (fast), 9.8 ps (slow), 1 hold endpoints and 49 slew pins over

An analysis session on the first round's routed database (its SPEF, then
the B0 SDC) read the worst path from ``u_window/g_entry[0].bank_q`` to
``g_bank[1].u_bank/g_way[2].u_sram/u_ram/wd_in[8]`` at -8.9 ps, through
two hold buffers (``hold5362``, ``hold5363``, BUFx2 of regular threshold
voltage, 35 and 38 ps) and two wire buffers of the slew repair
(``wire6133``, ``wire6132``, BUFx12f of regular threshold voltage). The
second round, which swaps the drivers of nets over 100 ps to SLVT before
it repairs on the routed wires, read::

    b0 after the ECO:             setup WNS 6.7 ps (slow), hold WNS 1.2 ps (fast), 9.7 ps (slow), 0 hold endpoints and 0 slew pins over

Its router check then waited for the route lock, which the top's base
flow held from its global route on.

``runs/civet_drp_base_6.png`` is that routed base, drawn by
``scripts/layout_picture.py``: the input stage in the west strip, the
channels with their repeaters, and the top's own logic in the east region
and east of the front end.
