civet_drp, long-hop repeaters in the clock stage, to global route
=================================================================

The top's base flow with the long-hop step of the ECO stage moved into its
clock stage (``flow/civet_drp/cts_repair.tcl``, ``flow/lib/hops.tcl``),
run from the placed database of ``runs/civet_drp_grt_3.rst`` through the
clock stage and global route, on 8 threads, with the same partition views.
Every hop of over 90 um round the hard blocks got BUFx6f repeaters at most
45 um apart, after the slew repair and before the timing repair::

    [INFO FLW-0929] net14721 to wire13971/A: 313.2 um round the hard blocks, 6 repeaters.
    [INFO FLW-0929] net14722 to wire13751/A: 365.0 um round the hard blocks, 8 repeaters.
    [INFO FLW-0930] 207 long hops got 447 repeaters.

Against the run without them (the route stage's own report)::

    figure                               without      with
    worst setup slack at global route    -74.8 ps     -55.3 ps
    total negative slack                 -469.3 ps    -1,101.9 ps
    hold buffers of the route stage      650          615

The worst path is now ``s_axis_tvalid`` to ``u_sequencer.state[0]``: 410 ps
of input delay after the west port registers' clock, two gates in the west
strip, then about 300 um across the top through two hop repeaters and two
repair buffers, whose wires each add 33 to 55 ps at up to 167 ps of slew.
``scan_in[10]`` to a record lane's flop, the worst path without the
repeaters, no longer leads. Repair at global route ended with 161 endpoints
short; of the 60 worst, 54 are ``u_input.beat_code`` flops behind
``s_axis_tdata``, at up to -12.9 ps.
The step goes into the base flow for the worst slack and for the scan links'
slew; the closing rounds take what is left. The run was not routed further.
