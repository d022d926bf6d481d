drp_slice, first clock tree
===========================

This run tried the clock tree stage of the flow once, ahead of its turn, to
test its scripts: the SRAM clock pins taken off before the tree and hung on it
after, the constraints read again on the built tree, then setup and hold
repair with a hold margin of 15 ps. The stage ran to its end. It decided the
hold margin and showed two faults of the tree for the clock tree work.

The repair inserted almost one hold buffer for each flop::

    [INFO RSZ-0046] Found 1534 endpoints with hold violations.
    final |  83 | 3031 |  0 | +2.8% | 15.003 | 0.000 | g_bank[1].u_bank/record_code[16]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 3031 hold buffers.

Most of them sit on the shift paths from QN to the next SI, where the 15 ps
margin asked for more than the scan flop's own hold. At about 0.075 um2 each, the hold buffers came to
about 8% of the cell area, against the limit of 10%. We lowered the margin to
5 ps, the hold uncertainty of A0. The B0 ECO adds what its 10 ps needs.

==============================  ==================
figure (propagated clocks)      this run
==============================  ==================
setup WNS, slow corner          -15.6 ps
setup TNS                       -56.5 ps
hold WNS, fast corner           -2.7 ps
cells (taps apart)              18,295
standard cell area              2,740 um2
utilization                     53.1%
SLVT share                      19.4%
clock skew (setup)              214 ps
==============================  ==================

Open for the clock tree work:

- The SRAM clock pins, hung on the nearest leaf of the register tree, see
  357 ps of insertion against 268 ps at the flops. That costs the SRAM read
  paths 90 ps of setup and puts chains of hold buffers on the SRAM inputs
  (nine on one ``wd_in`` path).
- The tree builder took the 24 clock gates as macro sinks, so gated and free
  branches are balanced only coarsely.

Global routing and DRC were not run.
