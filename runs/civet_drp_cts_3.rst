civet_drp, clock tree with the chains in clock order
====================================================

The top was built again from synthesis on the partitions' closing views (the
slice's ECO variant ``a0``, the front end's second ECO round), with the
balanced tree of ``flow/civet_drp/cts_repair.tcl``. The tree stage of the
previous database (``civet_drp_cts_2``, on earlier views) had inserted 8,784
hold buffers, 10.7% of the top's cell area against a budget of 10%. A read of
that database showed where they went: 4,495 of their chains ended on the SI
pin of a top flop, a direct QN-to-SI link of a scan chain between two leaves
of the tree.

The chains are stitched by location before the tree exists. Once it is built,
``top_scan_reorder`` (``flow/civet_drp/scan.tcl``) keeps each chain's flops
and orders them leaf by leaf, latest leaf first, in 10 ps bins of the early
arrival::

    [INFO FLW-0962] Ordered 32 chains by clock arrival: links between leaves 6005 before, 1456 after;
                    chain wire 18898 um before, 39777 um after; 119 idle buffers removed.
    [INFO RSZ-0046] Found 1379 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1827 hold buffers.

A trial on the previous database had compared a full sort (636 shift links
still short of hold, 58.7 mm of chain wire) with 10 ps bins (765, 41.4 mm);
the bins were kept.

The partitions' clock pins and the top's flops after the tree::

    u_slice0: pin at 283 ps, registers at about 505 ps.
    u_slice1: pin at 267 ps, registers at about 489 ps.
    u_slice2: pin at 286 ps, registers at about 508 ps.
    u_slice3: pin at 288 ps, registers at about 510 ps.
    u_switch: pin at 260 ps, registers at about 497 ps.
    Core flops at 499 ps, cfg_clk flops at 491 ps.

Summary of the tree stage (``flow/lib/stage_report.tcl``, placement
parasitics)::

    cells 32714 (taps 3376 more)
    cell area 5492.4 um2, macro area 79681.9 um2, core 108226.1 um2
    hold buffers 1827, 133.2 um2 (2.4% of cell area)
    Vt SL 1431 cells (4.4%)
    setup WNS -57.2 ps, TNS -8955.5 ps (slow corner)
    hold WNS 5.0 ps (fast corner)
    clock at free pins: 7759, 452 to 564 ps, mean 509 ps
    clock at gate pins: 72, 363 to 450 ps, mean 395 ps
    clock at macro pins: 5, 260 to 288 ps, mean 277 ps

Made on the working tree after commit ``37c6f25``, 8 threads.
