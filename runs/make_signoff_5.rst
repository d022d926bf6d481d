make signoff from a clean checkout, fifth run
=============================================

``make signoff THREADS=12`` on a fresh clone of commit ``98e6513``, with
``build/`` empty and ``HOME`` set to an empty folder, from 17:10 on
2026-12-27, on a machine whose build folders were all new. While the
partitions built, the clone was fast-forwarded to ``8f23732``, which
changed only the top's closing rounds (``flow/civet_drp/eco_skew.tcl``) and
records; make takes a step's key when the step starts, so the top's steps
carry the later content. Its keys at the start::

    make signoff: keys 5cce17fa05462205 92e40e881a876c7c f3682f64d5d937ab

The partitions' keys equal those of the fourth run (``runs/make_signoff_4.rst``).

Timeline
--------

- 17:38 slice base flow done, 17:42 front end's.
- 18:15 slice's closing round done; its sign-off (SIGNOFF PASS) and own
  checks passed by 18:45.
- 18:47 front end's two closing rounds done; the top's base flow and the
  slice's B0 rounds started. The clone was fast-forwarded again, to
  ``272523c`` (the top's closing rounds' port-skew step), before the top's
  closing rounds started.
- 19:57 top's base flow done (its final report: setup WNS -25.78 ps, TNS
  -27.66 ps); its closing rounds and the front end's B0 rounds started.

The partitions' rounds read as in the fourth run::

    drp_slice  a0: after the ECO: setup WNS 12.4 ps (slow), hold WNS 5.8 ps (fast), 15.1 ps (slow), 0 hold endpoints and 0 slew pins over, SRAM clock pins at most 67.5 ps
    drp_switch a0: after the ECO: setup WNS 3.5 ps (slow), hold WNS 5.9 ps (fast), 20.3 ps (slow), 0 hold endpoints and 0 slew pins over, SRAM clock pins at most 0.0 ps

Both partitions' sign-offs gave SIGNOFF PASS (28 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults), and their own checks
(clock slew, targets, scan shift, scan inputs) passed.

The top's routed base
---------------------

An analysis session on the routed base (its SPEF at every corner, then the
SDC) ran the closing rounds' port-skew step alone::

    [INFO FLW-1025] 2 of 1512 port registers over 40 ps from their clock's mean.
    [INFO FLW-1030] u_cfg_reset.meta_n$_DFF_P_: clock 56.4 ps from the mean of cfg_clk, 64.4 before, driven from net14662 by eco_port_clock_020572.
    [INFO FLW-1030] g_lane\[4\].u_lane.in_data\[19\]$_DFF_P_: clock 21.9 ps from the mean of core_clk, 46.8 before, driven from net14652 by eco_port_clock_120573.

Sign-off allows 5% of each clock's period, 90.9 ps for ``cfg_clk``, so the
step's window of 40 ps, set for ``core_clk``, takes the reset
synchronizer's first stage without need.

The top's closing rounds
------------------------

The route lock is shared by the top's rounds and the partitions' B0 rounds.
To let the top's rounds run one after another, the two B0 steps' waiting
``flock`` processes were held (SIGSTOP) from 20:40 to 21:22, while neither
held the lock.

Round figures (``close-civet_drp.log``)::

    base:            setup WNS -26.1 ps (slow), hold WNS -12.3 ps (fast), -17.6 ps (slow), 39 hold endpoints and 6 slew pins over
    a0_1 after:      setup WNS -36.1 ps (slow), hold WNS 1.5 ps (fast), 4.3 ps (slow), 0 hold endpoints and 1 slew pins over
    a0_2 after:      setup WNS -32.1 ps (slow), hold WNS 0.6 ps (fast), 3.9 ps (slow), 0 hold endpoints and 0 slew pins over; 28 routing violations

An analysis session on the routed base listed every setup endpoint under
10 ps by start and end::

    GRP    1    -26.1 s_axis_tlast -> u_sequencer.state[*]$_DFF_P_/D
    GRP   67     -2.3 s_axis_tkeep[*] -> u_input.beat_code[*]$_DFFE_PP_/D
    GRP    2      0.8 s_axis_tvalid -> u_sequencer.state[*]$_DFF_P_/D
    GRP   13      4.0 s_axis_tkeep[*] -> u_input.hold_code[*]$_DFFE_PP_/D

The path to ``state[2]`` runs from the stream pins on the west edge
(x 1.9 um) along the north channel to the sequencer at x 362.9 um, with
buffers at x 20.6 and 201.2 um, after an input budget of 410 ps. Its outputs
keep 50.3 ps, so the useful-skew edit left it. In the first round the
long-data-wire step put a repeater halfway along the last 161 um
(``eco_wire_repeater_4`` at 266.7 um), and setup repair's first move then
removed it (``UnbufferMove``): the worst slack went from -6.4 to -40.4 ps in
repair's own timing and stayed there. The same round gave 32 registers of the
input stage a later clock; hold repair then found 416 endpoints, and setup
repair strung rebuffers on the shared tkeep nets, so that after the round's
route the input stage's registers that kept their clock read down to
-35.7 ps (``u_input.beat_code[167]``, from ``s_axis_tkeep[29]``). The second
round, which removes no buffer, read -32.1 ps after its route.

The rounds did not converge, and at 21:22 the closing step was stopped
during the second round's router check, before the third round. The top's
sign-off then started and was stopped after its first groups (size, design,
bench and coverage passed), since it would have failed on the missing
closing database (``files.odb``). The top's clock-slew and targets checks
passed on the base flow's database, which the checks then took where the
closing rounds had written none; they no longer do.

The B0 steps
------------

Both partitions' B0 steps ran beside the top from 18:47 (the slice's) and
19:57 (the front end's), held as above from 20:40 to 21:22. When this record
was written (22:40) neither had ended::

    drp_slice  b0_1 after the ECO:        setup WNS -8.9 ps (slow), hold WNS -0.3 ps (fast), 55 slew pins over
    drp_slice  b0_1 after 3 mending passes: setup WNS -10.1 ps (slow), hold WNS -0.4 ps (fast), 49 slew pins over
    drp_switch b0_1 after the ECO:        setup WNS 22.5 ps (slow), hold WNS 1.0 ps (fast), 138 slew pins over
    drp_switch b0_2 after the ECO:        setup WNS 20.3 ps (slow), hold WNS 3.0 ps (fast), 124 slew pins over

(slew pins over the B0 limit of 110 ps). The slice's second B0 round, which
repairs setup and slew on the first round's routed wires, had not started,
waiting for the route lock; the front end's third round was running. The
run's steps end with its machine's session, so neither step leaves a stamp.

The top's sign-off, flat timing, hand-off and own IR check failed at once
for the missing closing database. Sign-off's ir group, tried again on the
top's routed base (``signoff run signoff/civet_drp.toml --only ir -D
variant=base`` with a folder of its own, signoff 1.6d, 2 threads, from
21:50): its solver read 14.59% on VDD at 331 mW by 21:53, as on the fourth
closing round, and its post-processing then held one core without a
verdict until the run was stopped at about 22:50 (``signoff/pending``).
