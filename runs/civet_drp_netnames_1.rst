civet_drp, the second driver of scan_out[3]
===========================================

The fourth routed top failed structure, equivalence and the RTL comparison
on one fault: ``scan_out[3]`` had two drivers in the final netlist, chain 3
forked after its 111th flop, and nine registers of lane 0 differed from the
synthesised netlist (``runs/civet_drp_route_4.rst``). We read the stage
databases of that run (``build/civet_drp/results/asap7/civet_drp/base``)
with a short odb script that looks, for every port, for a net that bears the
port's name but is not the port's net.

Cause
-----

No stage up to detailed placement has such a net. The tree stage
(``4_1_cts.odb``) has one, and the global route keeps it::

    4_1_cts: port scan_out[3] on scan_out[3]14799; named net: {load_slew14643 A} {wire14644 Y}

The slew repair after the tree buffered the net from the last flop of
chain 3 to its port. It put the port on a new net (``scan_out[3]14799``)
and left the old net, which keeps the port's name, between two of its
buffers (``wire14644`` drives it, ``load_slew14643`` reads it). Verilog then
writes that inner net as ``scan_out[3]``, the port bit itself, beside
``assign scan_out[3] = \scan_out[3]14799``. So the port has two drivers,
and every load of the inner net reads the port. Among those loads were the
record registers of lane 0 that the flop's QN also feeds, which is why
equivalence found them changed.

Fix
---

``flow/lib/net_names.tcl`` renames any net that bears a port's name while
the port sits on another net. It runs after the tree stage's repairs, after
global route (``POST_GLOBAL_ROUTE_TCL``) and in every ECO round, at every
level. On a copy of the fourth top's tree database it renamed exactly this
net, to ``scan_out_3_inner``, and a second call found nothing. The netlist
written from that copy has one driver on ``scan_out[3]``::

    [INFO FLW-0922] Net scan_out[3] is not on port scan_out[3]; renamed scan_out_3_inner.
    renamed 1
    again 0

The full effect (structure, equivalence, the RTL comparison, the chain
check and the scan-shift simulation) is judged on the next routed top.
