drp_switch, global routing of the taller outline
================================================

The front end was given a core of 200 rows (54.0 um) in place of 152 rows
(41.0 um), at the same cell area, and pin channels of 12.96 um in place of
8.64 um. The register file row stays upright and in the middle of the core,
which now leaves 26 um of M2 and M4 above and below it for the traffic that
crosses it. The layer adjustments went back to the platform's 25%.

The first run sized the core with the earlier growth factor of 1.42 over the
synthesized cell area, 264.0 x 54.0 um. Global routing converged at once::

    M2              343291        128864           37.54%             0 /  0 /  0
    M4              347532        125620           36.15%             0 /  0 /  0
    Total          1722152        518444           30.10%             0 /  0 /  0

but the utilization came to 44.5% against the 46% target, since the growth
factor measured in that run was 1.36. The core was cut to 256.0 x 54.0 um.

The second run stopped early in detailed routing on three register file pins::

    [ERROR DRT-0255] Maze Route cannot find path of net read_beat\[73\] in worker of routeBox ( 119700 15960 ) ( 123690 19950 ).

The register files stand at y = 14.04 um, on the row grid, and their pins are
M4 squares centred 12 nm above a multiple of 48 nm from the macro origin. That
puts every pin 24 nm off the platform's M4 tracks (12 nm above each multiple
of 48 nm), so the router has to jog into each pin. The slice met the same
error, and the route step now moves the M4 tracks onto the pin centres for
the register files too (``route_tracks_on_macro_pins`` in the flow library).

========================  ==============  ==============  ==============
figure                    41.0 um core    264.0 x 54.0    256.0 x 54.0
========================  ==============  ==============  ==============
overflowed tiles          about 800       0               0
layer adjustment          10 to 15%       25%             25%
highest layer usage       not reached     37.5% (M2)      38.9% (M2)
utilization               48.8%           44.5%           45.8%
setup WNS at SS           not reached     +0.6 ps         -1.5 ps
========================  ==============  ==============  ==============

The figures of the last column are from the third run, which went on to
detailed routing.

Detailed routing of the third run converged in about 25 minutes on 6
threads::

    [INFO DRT-0199]   Number of violations = 12818.
    [INFO DRT-0199]   Number of violations = 2580.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The flow's final report reads setup at -13.0 ps (TNS -74.1 ps) at the slow
corner, on paths from the allocator's credit flops through the pool read
select to the register file read address, whose wires grew in detailed
routing::

    u_alloc/credit_some[4]$_SDFF_PP1_ -> g_lane[1].u_lane/u_pool/u_ram/raddr_in[4]
    -12.97   slack (VIOLATED)

These are left to the closing ECO on the routed database.
