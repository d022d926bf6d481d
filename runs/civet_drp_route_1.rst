civet_drp, first routed top
===========================

The top was synthesized again after the input stage lost its clock gates,
placed on the views of the routed partitions (base variants), given the clock
tree of ``flow/civet_drp/cts_repair.tcl`` as it stood before its balance step,
and routed. Its tree left register groups far apart at the slow corner (input
stage median 432 ps, statistics 674 ps, record FIFOs 522 ps), and setup after
the tree was -117.3 ps (TNS -46.4 ns).

Global-route repair ran for more than 25 minutes on that setup and was
stopped. To reach a routed database in this pass, routing was run again with
``SKIP_INCREMENTAL_REPAIR=1`` on the command line, so nothing was repaired
after the tree. Global routing ended with no overflow (14.3% usage) and
detailed routing with no violation after about 70 minutes on 6 threads. The
GDS merge first stopped on the partitions' missing GDS and then on the register
files', and the top's configuration now names both.

A first sign-off run was stopped in its DRC step once the rest had been read. With every miss listed in ``signoff/pending`` and the register block's unread write bits and constant response bits allowed, a second whole run ended in SIGNOFF OPEN (16 checks passed, 13 open, DRC on 227 of 1,131 windows). Most misses come from one fault. The balance step had moved the input of a leaf buffer onto a net that
it drives itself::

    fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (clkbuf_leaf_91_core_clk_regs, ...)
    fail clock/func: 111 register clock pins have no clock: g_lane[0].u_lane.in_data[0]$_DFF_P_/CLK, ...
    error run: the bench does not build: ... Wire inputs its own output, creating circular logic

Without repair after the tree, the scan connections from the top to the
partitions' scan inputs are bare long wires (1,083 ps of slew at
``u_switch/scan_in[12]``, setup -300.9 ps), and hold misses by up to
-210.6 ps at FF on ``beat_code`` into the front end. Port skew is 233 ps
against 45 ps, from the unbalanced tree. Placement, grid, routing, SDC,
corners, parasitics, bench, coverage and mutants passed.

The balance step was corrected before this run ended (no clock input is moved
below itself, early branches get delay stages and late ones earlier taps), and
on the same placement it put every register group within about 30 ps of the
target, with setup at -41.5 ps after the tree (``runs/civet_drp_cts_2.rst``).
That tree was not routed: its global route kept 14 overflowed gcells
(GRT-0116), and the pass ended there.

=============================  ====================  ====================
figure                         first routed top      balanced tree, CTS
=============================  ====================  ====================
setup WNS, SS                  -300.9 ps             -41.5 ps
hold WNS, FF                   -210.6 ps             +4.3 ps
port skew, SS                  233 ps                not measured
hold buffers                   8.3% of cell area     10.7%
unclocked registers            111                   0
router violations              0                     not routed
=============================  ====================  ====================
