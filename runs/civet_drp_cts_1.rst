civet_drp, first clock tree
===========================

The top's clock tree stage was run once on the placed database of
``civet_drp_place_3``, with the same early partition views. It stopped in hold
repair::

    [INFO FLW-0937] Moved 64 clock inputs, free flops at 2320 ps.
    [INFO RSZ-0046] Found 15176 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -2163.335 | -1904740.875 | u_stats.clear_seen$_DFF_P_/D
    [INFO RSZ-0032] Inserted 6652 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The clock-gate balancing step that the partitions use reads the free flops of
the top's ``core_clk`` tree at 2,320 ps of insertion delay, and asks for clock
gate taps near 2,200 ps. The partition views give their own trees 193 to 367
ps (``min_clock_tree_path`` and ``max_clock_tree_path`` of the slice's slow
view), and ``cfg_clk`` has a tree of its own from its port on the east edge,
which the tree builder does not balance against ``core_clk``. So every path
from ``cfg_clk`` registers into ``core_clk`` registers, such as the statistics
clear, sees about 2.2 ns of hold violation, which no hold repair can mend.

Open: find why the top's tree reaches 2.3 ns (the partition clock pins on the
macro tree, the balancing script's reading of the views' latency, or both),
and balance ``cfg_clk`` against ``core_clk`` at the top. Setup after the tree,
routing and the fast-corner hold of the top were not reached.
