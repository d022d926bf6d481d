make signoff from a clean checkout, fourth run
==============================================

``make signoff THREADS=12`` on a fresh clone of commit ``ca1b169``, with
``build/`` empty and ``HOME`` set to an empty folder, from 12:35 on
2026-12-27. The clone's ``build/.route.lock`` was a link to a lock that the
machine's other runs at that time took too (the top's closing-round runs
of ``runs/civet_drp_eco_5.rst``), so that no two large routes shared the
machine's 47 GB; the link is not part of the checkout. Its keys::

    make signoff: keys 5cce17fa05462205 92e40e881a876c7c 8cffb30fda594b92

Its summary when this record was written (the steps that had ended)::

    fourstate                PASS  tb/fourstate/civet_drp_fourstate_tb.sv:314: $finish called at 300879 (1ps)
    build-drp_slice          PASS
    build-drp_switch         PASS
    close-drp_slice          PASS  worst slack min -1.01
    clock-slew-drp_slice     PASS  CLOCK SLEW PASS: drp_slice
    targets-drp_slice        PASS  TARGETS PASS: drp_slice
    scan-shift-drp_slice     PASS  SCAN SHIFT PASS: drp_slice
    scan-inputs-drp_slice    PASS  SCAN INPUTS PASS: drp_slice: 16 of 16 scan_in bits reach one SI pin and nothing else
    signoff-drp_slice        PASS  SIGNOFF PASS drp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    close-drp_switch         PASS  worst slack min 3.86
    clock-slew-drp_switch    PASS  CLOCK SLEW PASS: drp_switch
    targets-drp_switch       PASS  TARGETS PASS: drp_switch
    scan-shift-drp_switch    PASS  SCAN SHIFT PASS: drp_switch
    scan-inputs-drp_switch   PASS  SCAN INPUTS PASS: drp_switch: 24 of 24 scan_in bits reach one SI pin and nothing else
    signoff-drp_switch       PASS  SIGNOFF PASS drp_switch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``worst slack min`` is the last line of the views' log, not a sign-off
figure. Sign-off's lock group is not applicable in a clone outside the
working folder, where the locked limits that it compares against are not
at hand; CI's lock check covers the copy in ``signoff/``.

The partitions
--------------

Both base flows took about an hour (slice to 13:30, front end to 13:38).
The slice's closing round ended at 14:33, and the front end's two rounds at
15:40; their rounds' own figures equal those of the runs that made the
rounds (``runs/drp_slice_eco_2.rst``, ``runs/drp_switch_eco_6.rst``), as
runs at a fixed thread count do::

    drp_slice  a0:   after the ECO: setup WNS 12.4 ps (slow), hold WNS 5.8 ps (fast), 15.1 ps (slow), 0 hold endpoints and 0 slew pins over, SRAM clock pins at most 67.5 ps
    drp_switch a0_1: after the ECO: setup WNS -0.3 ps (slow), hold WNS -3.5 ps (fast), 12.7 ps (slow), 2 hold endpoints and 2 slew pins over, SRAM clock pins at most 0.0 ps

Sign-off's figures and the own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - drp_slice
     - drp_switch
   * - setup slack, SS (estimate)
     - +12.4 ps
     - +3.5 ps
   * - hold slack, FF
     - +3.9 ps
     - +5.9 ps
   * - port skew
     - 12.1 ps
     - (passes)
   * - worst clock pin slew, any corner and mode
     - 67.5 ps (SRAM clock pin)
     - 70.8 ps (clkbuf_leaf_130_core_clk_regs/A)
   * - SLVT share
     - 21.3%
     - 17.1%
   * - hold buffer area
     - 3.21%
     - 5.33%
   * - utilization
     - 52.3%
     - 45.3%
   * - longest scan chain, flops on chains
     - 180, 2,865 of 2,865
     - 189, 4,522 of 4,522
   * - power (estimate)
     - 56.7 mW
     - 83.7 mW

The B0 steps and the top
------------------------

This run was started before the step graph made the front end's B0 rounds
wait for the top's base flow. At 15:40 the top's base flow and both
partitions' B0 rounds started side by side; the slice's first B0 round took
the route lock and the front end's waited for it. The B0 rounds of both
partitions could not end that day (the front end's five rounds take
several hours of the lock), while the top's base flow can, so both B0 steps
were stopped by hand at 16:00, and their steps and the B0 checks that
depend on them read FAIL. The top's base flow then took the lock at its
global route (16:05).

The top's base flow read setup WNS -73.4 ps at ``u_sequencer.state[0]``
after its global route, with no overflow. The machine that ran it was shut
down at about 16:50, during the top's detailed route, and the run ended
there: no top database, no closing round and no top sign-off came of it,
and its folder was lost with the machine. The fifth run
(``runs/make_signoff_5.rst``) starts again from a clean checkout.
