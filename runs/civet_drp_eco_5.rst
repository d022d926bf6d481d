civet_drp, useful skew and clock-leaf pull in the top's closing rounds (A0)
==========================================================================

Runs in the build folder of ``runs/civet_drp_eco_4.rst`` (the routed top of
the current base flow and its first closing round ``a0_1``, on the views of
the earlier partitions), on 8 threads, outside ``make signoff``. The figures
say how the rounds behave; they do not stand for the release.

Reading the first round's worst path
------------------------------------

An analysis session on ``a0_1`` (SPEF at every corner, then the SDC, as
sign-off reads them) placed the cells of the worst path and timed the paths
from its endpoint::

    s_axis_tvalid at x = 0, y = 142 um; input366, _37177_, _38841_ and
    place10137 at x = 1 to 9 um in the west strip; rebuffer19568 at
    (116.3, 171.7); hop_repeater_205 at (167.1, 171.7); rebuffer14758 at
    (256.0, 171.7); hop_repeater_143 at (311.9, 149.9); _42159_ at
    (374.4, 150.9); u_sequencer.state[0] at (379.3, 149.9)
    FROM u_sequencer.state[0]/QN worst setup slack 301.2 ps
    FROM u_sequencer.state[1]/QN worst setup slack 365.0 ps

The data path runs 380 um east along the channel north of the front end
through repeaters that repair and the hop step placed; its first wire, 125 um
from place10137, reached rebuffer19568 at 194 ps of slew. The capture
register's clock arrives 497 ps after the port at SS, 70 ps before that of
the register from which the ports' budgets count (``at_mean_arrival``), and
every path from the register has 300 ps to spare. The register can take its
clock later; the path itself has little left to give.

Cause and fix
-------------

Useful skew, as an edit script of the top's rounds
(``flow/civet_drp/eco_skew.tcl``, sourced by the ECO stage through
``eco_edit_script``): each register endpoint under a given setup slack whose
outputs keep 100 ps gets one or two ``BUFx4_ASAP7_75t_L`` cells in front of
its clock pin, by ``insert_buffer -load_pins``, beside the register. In a
first analysis session the edit, run at global scope, overwrote the ECO
stage's own variables (``before``, ``added``) and the stage stopped after
legalization (``missing value to go with key``); the edit now runs in a
procedure of its own.

The same rounds pull every clock buffer whose input reads over 75 ps at SS
toward its driver (``eco_clock_pull_slew``), for the east group's leaf
buffers at 81.4 ps (routed base) and 83.0 ps (``a0_1``).

Second round with both (``a0v5``)
---------------------------------

The second round's settings with the skew edit at -5 ps (endpoints under
it), a target of 10 ps and 25 ps counted a cell, and the pull at 75 ps::

    [INFO FLW-0971] base: setup WNS -14.3 ps (slow), hold WNS -1.2 ps (fast), 8.6 ps (slow), 4 hold endpoints and 1 slew pins over, SRAM clock pins at most 0.0 ps
    [INFO FLW-1002] 23 cells on slow paths changed to SLVT.
    [INFO FLW-1022] u_sequencer.state\[0\]$_DFF_P_: setup -14.3 ps, outputs 301.2 ps; 1 clock buffers, clock 28.2 ps later.
    [INFO FLW-1022] u_sequencer.state\[1\]$_DFF_P_: setup -6.4 ps, outputs 323.0 ps; 1 clock buffers, clock 28.1 ps later.
    [INFO FLW-1019] clkbuf_leaf_12_clock_group_east_net_regs/A: clock input at 83.0 ps.
    [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
    [INFO RSZ-0032] Inserted 32 hold buffers.
    [INFO FLW-0975] Instances: 39 added, 0 resized, 23 changed in threshold voltage only, 5 moved, 0 removed, of 43979 without fillers. Wires of 41 nets destroyed.
    [INFO FLW-0984] 38705 wires held, 1168 of them clock nets and 21135 of them as obstructions near the guides, 1263 port pin shapes as obstructions, and 174 nets to route, 9 of them clock nets.
    [INFO FLW-0972] 1 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS -1.3 ps (slow), hold WNS 3.0 ps (fast), 8.9 ps (slow), 0 hold endpoints and 0 slew pins over, SRAM clock pins at most 0.0 ps

Five leaf buffers of the east group (76.0 to 83.0 ps) were pulled. Setup
went from -12.9 ps (the same round without the two steps,
``runs/civet_drp_eco_4.rst``) to -1.3 ps. An analysis session on the
round's own extraction read no clock input over 74 ps at SS and two setup
misses::

    u_sequencer.state[0]$_DFF_P_/D  -1.34 (VIOLATED)
    u_input.beat_code[66]$_DFFE_PP_/D  -0.54 (VIOLATED)

On the first, the clock came about 24 ps later, but repair had split the
long first wire for its slew with a ``BUFx16f_ASAP7_75t_R``
(``wire21123``), and the path reached rebuffer19568's output 10.4 ps later
than before; repair had read +2.2 ps. The second ends at a register of the
input stage from ``s_axis_tkeep[29]`` at -0.5 ps, which the rule left to
repair, as it was over -5 ps. The round's router check was killed for memory
beside the make signoff run's partition routes, and the round was not
routed further.

Port skew bounds the skew
-------------------------

Sign-off's clocks group holds every register on a port path within 5% of
the period (45.45 ps) of its clock's mean latency, each latency taken midway
between early and late (the SDC helpers' ``mean_clock_arrival``), and
u_sequencer.state[0] captures ``s_axis_tvalid``. An analysis session on
``a0_1`` with the edit (each step as the round's timer reads it, placement
estimates for the new nets)::

    MEAN 533.15 (core_clk, slow)
    u_sequencer.state[0]: 1 clock buffer, clock 20.4 ps later, 19.1 ps from the mean (-0.3 before)
    u_sequencer.state[1]: 1 clock buffer, clock 25.8 ps later, 19.1 ps from the mean (-5.2 before)
    u_input.beat_code[64]: 1 clock buffer, clock 26.3 ps later, 3.6 ps from the mean (-21.0 before)

A second BUFx4 on state[0] took its clock 45.7 ps later in all, 25.3 ps for
the second cell, which would leave it about 44 ps from the mean, at the edge
of the limit. A run of the second round with a target of 20 ps and no bound
(two cells on state[0]) was stopped before it started, for that reason. The
edit now keeps each register within 40 ps of the mean, counting 30 ps a cell,
so that state[0] gets one cell, and it takes every register under 0 ps (not
-5 ps) to 20 ps. In the same session the edit's first form read the latency
of the register again before the timer had taken in the new cell (the same
figure as before it), and the helper is now called after the timer updates.

Since the clock can give state[0] only about 20 ps, its data path has to
give the rest: the round's long-data-wire step (``eco_wire_repeater``, an
SLVT BUFx12f halfway along a wire whose driver switches in under half the
limit while its far loads are over it) now runs before repair, which had
split the first wire with a ``BUFx16f_ASAP7_75t_R``.

Second round with the window and the wire repeater (``a0v7``)
-------------------------------------------------------------

The committed settings at that point (every register under 0 ps to 20 ps,
within 40 ps of the mean, and the wire repeater)::

    [INFO FLW-1022] u_sequencer.state\[0\]$_DFF_P_: setup -14.3 ps, outputs 301.2 ps; 1 clock buffers, clock 28.2 ps later, 26.3 ps from the mean of core_clk (-0.3 before).
    [INFO FLW-1022] u_sequencer.state\[1\]$_DFF_P_: setup -6.4 ps, outputs 323.0 ps; 1 clock buffers, clock 28.1 ps later, 26.6 ps from the mean of core_clk (0.1 before).
    [INFO FLW-1022] u_input.beat_code\[64\]$_DFFE_PP_: setup -1.0 ps, outputs 590.6 ps; 1 clock buffers, clock 28.5 ps later, 5.7 ps from the mean of core_clk (-21.0 before).
    [INFO FLW-1022] u_input.beat_code\[66\]$_DFFE_PP_: setup -0.8 ps, outputs 574.2 ps; 1 clock buffers, clock 28.8 ps later, 5.7 ps from the mean of core_clk (-21.2 before).
    [INFO FLW-0980] net10136: driver 12.3 ps, 1 loads up to 194.3 ps, repeater eco_wire_repeater_021123 at (62.70, 163.49).
    [INFO FLW-0972] 2 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS -1.0 ps (slow), hold WNS 3.0 ps (fast), 8.9 ps (slow), 0 hold endpoints and 0 slew pins over, SRAM clock pins at most 0.0 ps

Repair read +4.7 ps. u_sequencer.state[0] met; the analysis session on the
round's extraction read ``u_input.beat_code[99]`` at -1.01 ps (from
``s_axis_tkeep[29]``) and ``u_stats.chunks[57]`` at -0.65 ps (from the core
reset's fan-out). The router's check named 4 of its 310 markers on routed
nets. The mending passes were left out to save the route lock for the make
signoff run, and the next round read the round's database with the check's
list carried (``ECO_CARRY``).

Third round (``a0v8``) and the input stage
------------------------------------------

The same settings again, on ``a0v7`` (``flow/civet_drp/eco_3.tcl``)::

    [INFO FLW-1002] 18 cells on slow paths changed to SLVT.
    [INFO FLW-1022] u_input.beat_code\[99\]$_DFFE_PP_: setup -1.0 ps, outputs 588.0 ps; 1 clock buffers, clock 29.0 ps later, 6.0 ps from the mean of core_clk (-21.1 before).
    [INFO FLW-0975] Instances: 1 added, 0 resized, 18 changed in threshold voltage only, 0 moved, 0 removed, of 44021 without fillers. Wires of 7 nets destroyed.
    [INFO FLW-0972] 0 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS -0.8 ps (slow), hold WNS 3.0 ps (fast), 8.9 ps (slow), 0 hold endpoints and 0 slew pins over, SRAM clock pins at most 0.0 ps

The analysis session then read ``u_input.beat_code[135]`` at -1.55 ps,
which had read +1.17 ps after the second round: the input stage's registers
stand about 21 ps before the mean, and dozens of them end paths from the
stream inputs within 5 ps of zero, so a rule that takes only those under
0 ps leaves another one short in each round. The rounds now take every
register under 5 ps, up to 32.

Third round with every register under 5 ps (``a0v9``)
-----------------------------------------------------

``flow/civet_drp/eco_3.tcl`` with the rule as committed at ``14d9d54``
(slack 5 ps, up to 32 registers), on ``a0v7``: 11 registers got a later
clock. After its route the round read setup +5.8 ps (slow), hold +3.0 ps
(fast) and no slew pin over, with 11 routing violations; its router check
and mending passes were not run. An analysis session on its extraction
(SPEF, then the SDC) read setup +5.77 ps.

Sign-off on that database, ``signoff run --only clocks,slack,electrical -D
variant=a0v9`` with a folder of its own: slack PASS (setup +4.95 ps, hold
+2.52 ps), electrical PASS, and clocks FAIL on port skew::

    port_skew  func  SS  core_clk  53.9 ps  (limit 45.45 ps)  g_lane[4].u_lane.in_data[23]

Three of its 1,428 port registers were over the limit. The same three read
48.5 to 54.7 ps from the mean in an analysis session on the routed base
(``m_rec_data[38]``'s register at 48.5 ps, behind a single-sink wire buffer
of the tree, and two input registers of lane 4 at 54.0 and 54.7 ps in the
south channel on leaf 76 of the east group, which reaches them last), so
the base flow's tree made them, not the skew edit or the pull.

Late port registers
-------------------

The rounds now move every register on a port path that stands over 40 ps
from its clock's mean to the nearest clock leaf within 40 um whose driver
reads within 30 ps of the mean (``eco_port_skew_moves``). In an analysis
session on the routed base the moves took ``m_rec_data[38]``'s register
from 48.5 to 7.6 ps and found no such leaf within 40 um of the two lane-4
input registers; no round with the moves has been routed, and the rounds
have not run on the top that ``make signoff`` builds on the new partitions.

An analysis session on the slice's tree database of the fifth ``make
signoff`` exercised the moves with a window of 9 ps (and 6 ps of tolerance
in place of the rule's 10 ps less): it moved 24 input registers, among them at least two (the lines read)
onto a leaf behind a FIFO entry's clock gate, which would have stopped their
clock. A register now moves only between nets that one clock port reaches
through buffers alone (``eco_clock_root``); run again, the session moved
the same 24 registers, none onto a gated net::

    [INFO FLW-1025] 24 of 299 port registers over 9 ps from their clock's mean.
    [INFO FLW-1027] in_code\[11\]$_DFF_P_: clock moved from clknet_leaf_63_core_clk_regs (9.3 ps from the mean) to clknet_leaf_61_core_clk_regs (3.1 ps at its driver, 16.1 um away), now 3.1 ps.

A register with no earlier leaf within reach
--------------------------------------------

On the tree database of the fifth ``make signoff``'s top, the east clock
group reaches its westmost sinks, in the south channel at x 112 to 148 um,
through a chain of five buffers from (301, 119), and its leaf there, a
BUFx24 with 14 sinks, took 36 ps from input to output (an analysis session,
placement estimates)::

    clknet_leaf_77_clock_group_east_net_regs  BUFx24_ASAP7_75t_L  at (136.6,104.5) in 640.7 out 676.4 sinks 14 bbox x 112.6-147.8
    MEAN 630.2 (core_clk, slow)

The nearest leaf of the same tree that reads within 30 ps of the mean stood
82 um away. Such a register is now driven, with its leaf's input net, by an
SLVT BUFx4f of its own beside it. In the first form, the register's clock
pin moved to the leaf's input net by odb and insert_buffer then stopped on
that net with EST-0104 (inconsistent parasitics state), which it does on any
net whose pins odb changed after the timer ran; the buffer is now inserted
on the leaf's own net first and then takes its input from one level up, the
moves follow, and the useful-skew edit leaves the registers on nets so
changed. The same session then::

    [INFO FLW-1030] u_cfg_reset.meta_n$_DFF_P_: clock 71.3 ps from the mean of cfg_clk, 86.6 before, driven from net14662 by eco_port_clock_019699.
    [WARNING FLW-1031] u_cfg_reset.meta_n$_DFF_P_: clock 71.3 ps from the mean of cfg_clk, still over 40.0 ps.
    [INFO FLW-1030] g_lane\[4\].u_lane.in_data\[19\]$_DFF_P_: clock 12.3 ps from the mean of core_clk, 47.5 before, driven from net14652 by eco_port_clock_119700.

The figures after a change leave out the wire that the leaf's input net
gains, which that session did not estimate again; the routed round is the
judge.
