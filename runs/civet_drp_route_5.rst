civet_drp, fifth routed top
===========================

The fifth routed top is the first with the dense grid (M7 straps on every
unreserved track pair with M5 and M6 straps down to the rails), the port
net names kept apart from inner nets, chains in their location order and
gates kept out of the channels. It was built with the top's make targets
on a clone of commit ``6846d6c`` (``top-synth`` to ``top-cts`` on 5
threads, global route on 6, detailed route and ``finish`` on 12), outside
``make signoff``, on the partitions of the second ``make signoff``
(``runs/make_signoff_2.rst``): the slice's closing round ``a0`` and the
front end's routed ``base``, whose closing rounds had run out of memory
there. The top's closing round was not run, so this is variant ``base``.
It was signed off with ``signoff run signoff/civet_drp.toml -D
variant=base`` and every group but drc and the function groups. That run
was stopped 49 minutes in, to free memory for the front end's round, with
antenna, ir and goals not reported: its ir group had solved VDD in a
minute and then held one core for over 40 minutes.

Route
-----

Placement moved seven gates out of the channels, among them the five reset
gates of the fourth top::

    [INFO FLW-0923] Moved _41844_ out of a channel onto g_lane\[0\].u_lane.in_valid$_SDFF_PP0_, past 4 repeaters.

Global route ended with no overflow, and its repair left setup at
-56.4 ps (``scan_out[36]``) and hold at +3.0 ps. The detailed route took
40 minutes and 22.5 GB and ended with no marker. The trunk's rule, which
now doubles spacing only, gave no rectangle-only or width marker, and
sign-off's routing check passed.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - fourth routed top
     - fifth routed top
   * - structure, equivalence, RTL comparison
     - fail on ``scan_out[3]`` (two drivers)
     - pass
   * - gate-level benches, LVS
     - pass
     - pass
   * - port skew
     - 88.4 ps
     - passes (clocks group)
   * - routing markers
     - 6 (Rect_Only, M5)
     - none
   * - setup, SS
     - register to register passes; output -50.8 ps on 13 ports
     - -13.6 ps on 12 endpoints (``s_axis_tvalid`` to ``u_input.beat_number[23]``); output -49.0 ps on 11 (``u_switch/scan_out[4]`` to ``scan_out[36]``)
   * - hold, SS / FF
     - -10.1 / -14.0 ps
     - -19.8 ps on 5 / -14.2 ps on 128 endpoints, all from scan_in ports to SI pins
   * - data slew over 160 ps, SS
     - 114 pins, up to 338.8 ps
     - 74 pins, up to 491.8 ps (``wire13649/A``)
   * - clock slew, own check
     - 75.5 ps
     - 74.5 ps, passes
   * - targets, own check
     - fail (channel cells, forked chain)
     - pass: no logic in a channel beyond 76 boundary registers, 23,741 of 23,741 flops on 120 chains of at most 255
   * - scan shift, own check
     - fail (chain 3 forks)
     - pass, 120 chains and 23,741 flops through the partitions
   * - hold buffers
     - 3.12% of cell area
     - 7.52% (6,045 buffers)

The hold buffers more than doubled without the chain reorder. That stays
under the 10% target, but B0's 10 ps of hold uncertainty will add more.

Flat timing with every partition inside (the slice's ``a0``, the front
end's ``base``) cuts the 88 partition scan inputs in the functional mode
and reads setup -35.1 ps at SS (``u_input.beat_number[23]``) and hold
-6.0 ps at FF (``g_lane[2].u_lane.write_ptr[0]`` SI) in both modes.

DRC
---

DRC was run afterwards on its own (``signoff run signoff/civet_drp.toml -D
variant=base --only drc -j 3``, signoff 1.6d, 79 minutes)::

    FAIL  drc          3 of 4 items passed, 4736 s
            fail pending/*: nothing fails under the pending row civet_drp:drc: remove the row
            note: the deck ran on 250 of the die's 1247 windows; --seed draws others
            note: 73170 markers lie in 15 rules that stock blocks break too, and are not judged

So the deck finds nothing beyond a stock block's markers in the 250 windows
that it drew, and the pending row for the top's DRC is removed. The
double-width trunk markers of the fourth top are gone with the
spacing-only rule.

IR drop
-------

Sign-off's ir run of this top had no partition power, since the partitions
had not been signed off in its build folder, and read 1.18% on VDD for the
top's own 21.2 mW. Our own check, with each partition's power of its own run
(slice 56.66 mW, front end 83.88 mW, estimates) spread over its V6 joins and
the configuration's feed points::

    VDD: worst 4.4 mV (0.63%) at clock_pad_east_9_1_buffer_0 (372.762, 101.790) um, average 1.1 mV
    VSS: worst 5.3 mV (0.75%) at output459 (427.005, 176.580) um, average 1.1 mV
    IR TOP PASS: civet_drp

The east region, which read 40.3% on the fourth top, now reads under
0.8%. Sign-off's own model, with each partition on one node, read 14.6% on
VDD and 21.9% on VSS at the front end's node on a global-route database of
the same grid (our run with sign-off's feed method), which is the front
end's own M6 straps and not the top's grid.

The remaining misses are the input stage's setup from ``s_axis_tvalid``,
the front end's scan outputs through the top, hold from the scan inputs
and the slew of long links. They are the closing round's work, which was
not run.
