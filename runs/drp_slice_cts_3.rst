drp_slice, clock tree with the SRAMs and gates on the register tree
====================================================================

This run closed the clock tree stage of the slice at both corners. It was run
on the placement of the third slice run, with the hold margin of 5 ps.

The SRAM clocks of the second tree were 90 ps behind the flops because the
script that hung them on the tree after CTS took the nearest net with a flop
on it, and that was often a gated net of the pending-insert window::

    g_bank[0].u_bank/g_way[0].u_sram/u_ram/clk   415 ps   clknet_3_0__leaf_u_window/g_entry[9].entry_clk
    g_bank[0].u_bank/g_way[3].u_sram/u_ram/clk   306 ps   clknet_leaf_12_core_clk_regs

Besides the delay, an SRAM clocked from a window entry would only see a clock
edge while that entry is written. The late SRAM clock also put chains of up to
seven hold buffers on the SRAM write data, which set the worst setup path
(``u_window/g_entry[0].bank_q`` to ``wd_in[34]``, -29.6 ps).

The clock scripts now walk the tree from ``core_clk`` through buffers only and
stop at clock gates. Each SRAM gets its own copy of the nearest free leaf
buffer, driven from that leaf's input net, and each SRAM buffer and each clock
gate is then moved to the tap of the free tree whose arrival brings its sinks
to the mean arrival of the free flops::

    [INFO FLW-0934] Gave 8 macros a clock buffer on the register tree.
    [INFO FLW-0936] clock_macro_buffer_0/A: sinks 45 ps late, tap wanted at 197 ps, clknet_1_0_0_core_clk_regs
    [INFO FLW-0937] Moved 14 clock inputs, free flops at 270 ps.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 897 hold buffers.

The tree builder already balanced the gated branches against the free flops
(gated 274 ps, free 278 ps). The gates themselves sit at 134 to 166 ps because
each branch (the ICGx1 and one level of BUFx24) takes about 120 ps. Their
enable paths have 65 ps of slack or more, so the gates were left at ICGx1.
Setup from ``scan_en`` is now left out of repair, since sign-off holds it low
in the functional mode and times it at 10 ns in shift.

==============================  ===============  ===============
figure (propagated clocks)      second tree      this run
==============================  ===============  ===============
setup WNS, slow corner          -29.6 ps         +21.4 ps
setup TNS                       -132.7 ps        0
hold WNS, fast corner           -7.4 ps          +5.0 ps
hold buffers                    1,889            897
hold buffer area                5.3% of cells    2.5% of cells
clock at free flops             263 to 286 ps    264 to 285 ps
clock at gated flops            250 to 319 ps    269 to 286 ps
clock at SRAMs                  306 to 415 ps    273 to 315 ps
cells (taps apart)              17,153           16,155
utilization                     52.6%            52.1%
SLVT share                      20.6%            21.6%
==============================  ===============  ===============

Figures are from the placement estimate with clock wires on M5. Open from this
run: the SRAM clock pins lie at the north end of the SRAMs, 44 um from the
nearest row, and their estimated slew is 80.2 to 80.8 ps at the slow corner
against the clock limit of 80 ps. Routing and DRC are in the next records.
