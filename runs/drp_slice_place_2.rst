drp_slice, placement with spread scan ports
===========================================

The slice took the same pin and chain change as the switch, on a newer RTL
(2,865 flops). It met setup at placement, and its checks passed.

==============================  ==============  ==============
figure                          first run       this run
==============================  ==============  ==============
setup WNS, slow corner          +49.4 ps        +1.6 ps
worst from ``scan_en``          not reported    +1.6 ps
worst register to register      not reported    +32.7 ps
worst input to register         not reported    +124.3 ps
cells (taps apart)              15,259          14,668
standard cell area              2,349 um2       2,331 um2
utilization                     50.7%           50.5%
SLVT share                      28.5% (synth)   24.2%
chains                          16 of 170       16 of 179 to 180
==============================  ==============  ==============

The slice has 14,668 cells against the 20,000 of the plan.

The worst register path::

    g_fifo[0].u_fifo/used[5] -> lookup issue -> g_bank[1].u_bank/g_way[3].u_sram/u_ram/addr_in[0]

It has 16 cells. The lookup issue logic takes about 370 ps, and the SRAM address
then reaches four SRAMs spread over 80 um through five buffers (about 290 ps).

Checks on bad inputs
--------------------

Each check of the placed database was run once on a broken copy:

===============================================  =============================================================
input                                            result
===============================================  =============================================================
SDC with ``get_ports xbar_nothing*``             ``PLACE CHECK FAIL: constraint matches nothing``
SDC without the boundary input delays            ``PLACE CHECK FAIL: 119 unconstrained endpoints``
SRAM moved 4 um onto its neighbour               ``macros ... overlap``, ``... is not fixed``; the floorplan check: ``pin channel of -12.72 um``
three buffers with VDD disconnected              ``PLACE CHECK FAIL: 3 unconnected supply pins``
floorplan database, chains not yet stitched      ``chain 0 from scan_in[0] ends at nothing after 0 flops``
database path that does not exist                ``FLW-0940`` and ``FLOORPLAN CHECK FAIL: ... is missing``
===============================================  =============================================================

``signoff run --early`` on this database passed lock, placement (taps),
constrained and exceptions, and failed sdc because the configuration gives no
``[[timing.port]]`` for the partition ports. Clocks were ideal. Hold, global
routing and DRC were not run.
