drp_switch, A0 closing ECO in two rounds
========================================

The routed front end (``drp_switch_route_3`` with M5 open over the register
files) missed setup by 13 ps, had 55 to 65 data pins over 160 ps, 15 scan
outputs without a buffer, and, by the project's clock-slew check, 94 clock
pins over 80 ps. The worst were the inputs of leaf buffers on two branches of
the register tree whose driver stands north of the register file row while
most of its leaf buffers stand south of it::

    clknet_4_9_0_core_clk_regs: 106 um of wire (68 um on M5, 31 um on M6), 12 sinks
    func SS 138.0 ps at clkbuf_leaf_120_core_clk_regs/A

Closing M5 over the register files had made this worse, since the trunk of the
tree routes on M5 and M6 only, and a CTS buffer distance of 30 um changed
little (23 to 18 clock nets with a sink more than 30 um from its driver), so
the tree is mended in the ECO. ``clock_split_slow_nets`` (flow library) moves
the far sinks of a clock net over 70 ps to a copy of its driver placed at
their centre and fed from the same net.

The first round (``a0_1``) split the two branches, buffered the ports,
repaired slew, setup and hold, and routed every wire again on its guides::

    [INFO FLW-0939] clknet_4_9_0_core_clk_regs: 147 ps, 10 of 12 sinks moved to clock_split_buffer_0.
    [INFO FLW-0939] clknet_4_8_0_core_clk_regs: 95 ps, 8 of 11 sinks moved to clock_split_buffer_1.
    [INFO FLW-0971] after the ECO: setup WNS -31.5 ps (slow), hold WNS -4.3 ps (fast), ...

The new clock nets had no wires while the logic was repaired, and routing
every wire again moved the rest, so setup and hold ended worse than the
repair had seen. The clock slew was 68.4 ps at worst. A second round with
incremental routing stopped on DRT-1231 at an untouched scan enable pin, as on
the slice, and the second round (``a0``) routes every wire again too, with
margins of 15 ps for setup and 10 ps for hold::

    [INFO FLW-0975] Instances: 461 added, 10 resized, 0 moved, 0 removed, of 34604 without fillers.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0971] after the ECO: setup WNS 8.5 ps (slow), hold WNS 6.0 ps (fast), 14.9 ps (slow),
    0 hold endpoints and 13 slew pins over

=============================  ===========  ===========  ===========
figure                         base         a0_1         a0
=============================  ===========  ===========  ===========
setup WNS, SS                  -13.2 ps     -31.5 ps     +8.5 ps
hold WNS, FF                   -0.2 ps      -4.3 ps      +6.0 ps
clock slew, worst pin          138.0 ps     68.4 ps      see below
instances added, resized       none         373, 21      461, 10
router violations              0            0            0
=============================  ===========  ===========  ===========

Each round took about 40 minutes on 4 to 6 threads, most of it in detailed
routing.
