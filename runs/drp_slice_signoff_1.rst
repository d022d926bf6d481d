drp_slice, first whole sign-off
===============================

.. image:: drp_slice_final.png

The routed slice (``6_final.odb`` and ``6_final.gds`` of the slice flow) was
run through every check with ``signoff run signoff/drp_slice.toml``. The
SRAMs have typical-only views, so every figure that involves them (timing to
and from the macros, power and IR drop) is an estimate. The verdict::

    SIGNOFF FAIL drp_slice (not signed off): 24 passed; failed: mutants, slack, electrical

What passed: lock, design, bench (tested as the four slice instances of the top
bench), coverage, gatesim (24 runs on the synthesized and final netlists),
size, equiv, rtl, structure, crossings, placement, macros, grid, routing (0
router violations), power, ir, drc, lvs, corners, parasitics, clocks, sdc,
constrained and exceptions.

The failures, in the tool's words::

    fail hold/func/FF: -0.003166 ns (at least 0), g_bank[1].u_bank/alloc_code[28]$_DFF_P_/QN to g_bank[0].u_bank/record_overflow$_SDFF_PP0_/SI; 2 of 6298 endpoints miss
    fail slew/func/SS: 5 pins over; worst g_bank[1].u_bank/place4555/A 0.1686 ns (at most 0.16)
    fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
    fail all: 76.667 % (at least 85), 23 of 30 caught

The hold misses are two scan inputs that the last legalization moved after
hold repair. The slew misses are on the address fan-out of bank 1, where one
issue decision drives four SRAMs about 80 um apart. The scan outputs leave
straight from chain-end flops. Each of these is a routed-database ECO. The
mutants that survived are listed in the check's report; the bench was
extended for two of them afterwards (stale-way hits on every lane, and local
codes past 256 in every partition, followed by a code of another partition). With that bench the slice-level mutants check passes, 26 of 30 caught.

The project's own clock-slew check reads 94.9 ps at the clock pins of six of
the eight SRAMs at the slow corner, against 80 ps. Every flop clock pin is
within the limit.

=====================  ==============
figure                 value
=====================  ==============
setup slack, SS        +6.6 ps
hold slack, FF         -3.2 ps
clock latency          241 ps
clock skew             38 ps
placed cells           16,420
cell area              2,581 um2
core                   15,727 um2
utilization            52.3%
power (estimate)       56.7 mW
IR drop (estimate)     0.43%
router violations      0
DRC markers beyond stock  0
=====================  ==============
