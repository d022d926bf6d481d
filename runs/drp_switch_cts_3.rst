drp_switch, clock tree with the register files and gates on the register tree
==============================================================================

This run closed the clock tree stage of the switch at both corners, on the
placement of the fourth switch run with the hold margin of 5 ps. It used the
same clock scripts as the third slice tree: the register file clock pins get
their own buffers on the free tree, and the four input FIFO gates are moved to
the tap that balances their branches against the free flops.

In the second tree the gates were clocked at 173 ps and the flops that drive
their enables at about 405 ps, and the register files hung on whatever leaf
was nearest. With the register files on their own buffers and the tree
rebuilt, the free flops sit at 272 to 313 ps and the gated flops at 276 to
299 ps. The gates are at 148 ps, which is what their 288-flop branches need.
Their enable paths now have 107 ps of slack::

    [INFO FLW-0936] clock_macro_buffer_4/A: sinks 11 ps late, tap wanted at 232 ps, clknet_4_13__leaf_core_clk_regs
    [INFO RSZ-0094] Found 27 endpoints with setup violations.
    final |  3 | 29 | 16 |  0 | 2 | +0.0% | 0.247 | 0.0 | 0.0 | 0 | g_lane\[0\].u_lane/u_pool/u_ram/raddr_in[2]
    [INFO RSZ-0032] Inserted 2322 hold buffers.

The 27 paths left for repair were the register file read addresses and the
``room`` flags that every lane reads from every other lane, 240 um apart. Both
are within 31 ps before repair, and repair closed them.

==============================  ===============  ===============
figure (propagated clocks)      second tree      this run
==============================  ===============  ===============
setup WNS, slow corner          -71.6 ps         +0.2 ps
setup TNS                       -126,335.6 ps    0
hold WNS, fast corner           -32.0 ps         +4.5 ps
hold buffers                    2,509            2,322
hold buffer area                4.1% of cells    3.8% of cells
clock at free flops             not recorded     272 to 313 ps
clock at gates                  173 ps           147 to 148 ps
clock at register files         not recorded     289 to 297 ps
cells (taps apart)              not recorded     33,197
utilization                     49.0%            48.8%
SLVT share                      not recorded     18.6%
==============================  ===============  ===============

Figures are from the placement estimate with clock wires on M5. The switch
has no margin left at this stage, so global routing is the test of this tree.
