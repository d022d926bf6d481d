civet_drp, global routes of the balanced tree
=============================================

Three global routes of the database of ``civet_drp_cts_3``, each on the same
placement and tree.

First, with the platform's layer adjustment of 0.25 and ``-allow_congestion``
on the first route only: 39 overflowed gcells after the first route, all that
the report lists on the gcells that straddle the switch's south pin edge, and
the stage stopped in the incremental route after repair::

    srcs: net:xbar_code\[197\] net:xbar_code\[198\] net:xbar_code\[199\]
    bbox = (198.3600, 114.0000) - (198.9300, 114.5700)
    [ERROR GRT-0232] Routing congestion too high.

A trial route of the same database with 0.1 on M3 and M5 ended with no
overflow (M3 at 14.9%, M5 at 8.9%), so ``flow/civet_drp/route.tcl`` sets that.

Second, with 0.1 on M3 and M5: the first route ended with no overflow, but
repair (983 buffers in 331 nets for slew and capacitance) stopped the stage
on GRT-0232 again, inside its own incremental route. The route script now
lets every global route of the top end with overflow.

Third, with that: repair design and setup repair ran through, with setup
-289.0 ps at ``u_slice0/scan_in[10]`` (the scan connections into the
partitions, which the functional constraints now cut, see
``scan_inputs.py``). Hold repair found 2,637 endpoints, the worst -131.8 ps at
``u_switch/xbar_credit[3]``, and passed 330 endpoints in 15 minutes, so the
run was stopped. A read of the tree's database with placement and with global
route parasitics shows why::

    clock pin        placement    global route   (latest arrival, ps)
    u_slice0           315.8         311.0
    u_slice1           310.3         285.6
    u_slice2           329.2         452.1
    u_slice3           331.2         375.9
    u_switch           303.3         520.6
    free flops, mean   567.6         607.1

The balance step puts each partition's clock pin where its registers meet the
top's flops, on placement estimates. After global routing the front end's pin
comes 177 ps later against the top's flops, and the south-west slice's 83 ps,
so the inputs of the front end miss hold. The feeds of the partition pins
have to be balanced on global-route parasitics; that was not done in this
pass.

The database that was routed to GDS in this pass (``civet_drp_route_2``) has
the third route without repair after it (``SKIP_INCREMENTAL_REPAIR=1`` on the
command line), so that the detailed route could start in the time left.

Made on the working tree after commit ``cf65764``, 8 threads (third route: 14
threads, after ``bc30fb0``).
