civet_drp, the committed flow from synthesis to global route
=============================================================

The top's base flow, as committed at ``a673db3``, ran in a fresh build
folder from synthesis to global route (``make top-synth``, then the flow's
``cts`` and ``5_1_grt.odb`` targets) on the A0 views of the slice and of the
front end's fourth closing round, on 8 threads. It is the first base run with
the scan pin plan in the floorplan's pin script, and it shows what a
``make signoff`` from a clean checkout would start its closing rounds from.

::

    [INFO GRT-0018] Total wirelength: 390618 um      (no overflow on any layer)
    [INFO RSZ-0038] Inserted 65 buffers in 47 nets.
    [INFO RSZ-0094] Found 679 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 650 hold buffers.
    global route report_wns: wns max -74.78, tns max -469.32; max slew violation count 12

The worst setup endpoint during repair was ``g_lane[4].u_lane.in_data[23]``.
The fifth routed top, from which the four closing rounds started, had setup
at -49.2 ps after its detailed route with the ports in their old places
(``runs/civet_drp_eco_1.rst``). A base run therefore still needs closing
rounds; with four of them, as ``make top-eco`` has, the top alone takes about
five hours on this machine, which with the partitions before it and the
sign-offs after it adds up to more than eight hours. The run was not routed further.
