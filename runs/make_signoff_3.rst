make signoff from a clean checkout, third run (resuming)
========================================================

``make signoff THREADS=12`` on a fresh clone of commit ``18a126e``, with
``build/`` empty and ``HOME`` set to an empty folder, from 03:30, the first
run with resuming steps (``flow/signoff.mk``, RESUMING). Two starts before
it, on ``b045551`` and ``0427f00``, were stopped in the partitions' base
flows when the rules of the keys and B0's patch of the RTL's checks changed,
since both change every key. At 05:29 the clone was fast-forwarded to
``03ffd9c``, which changed the top's B0 rounds, the top's B0 sign-off
configuration and the targets check, and no input of the partitions' build
steps: the slice's build key read the same before and after.

Its summary when this record was written, with the slice's B0 rounds
running (the steps that judged a database, and the front end's and the
top's first failures)::

    fourstate                PASS
    build-drp_slice          PASS
    build-drp_switch         PASS
    close-drp_slice          PASS  worst slack min -1.01
    close-drp_switch         FAIL  make[2]: *** [flow/eco.mk:64: switch-eco] Error 2
    build-civet_drp          FAIL  make[2]: *** [flow/civet_drp/civet_drp.mk:28: top-synth] Error 2
    clock-slew-drp_slice     PASS  CLOCK SLEW PASS: drp_slice
    targets-drp_slice        PASS  TARGETS PASS: drp_slice
    scan-shift-drp_slice     PASS  SCAN SHIFT PASS: drp_slice
    scan-inputs-drp_slice    PASS  SCAN INPUTS PASS: drp_slice: 16 of 16 scan_in bits reach one SI pin and nothing else
    signoff-drp_slice        PASS  SIGNOFF PASS drp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-civet_drp        FAIL  signoff run: error: unrecognized arguments: placement,macros,grid,...

Every other step that had ended failed on a database that the front end's
failure left missing, the top's among them. The slice's sign-off passed with
its lock group among its 29. The slice's first B0 round read, after its
route, setup -7.5 ps, hold -0.3 ps at FF and 58 pins over 110 ps; its
second had not ended. The closing round now keeps in place the two
cells that change only their threshold voltage, and its setup reads 0.3 ps
apart from the A0 database that the B0 rounds were made on, so those
rounds need not give the same result here.

The slice
---------

Its base flow gave the database of ``runs/make_signoff_2.rst`` again
(setup +6.6 ps, hold -3.2 ps at FF on 2 endpoints, 5 slew pins, SRAM clock
pins up to 94.9 ps). Its closing round now counts its two threshold-voltage
swaps apart and reads as before within 0.3 ps::

    [INFO FLW-0975] Instances: 38 added, 2 resized, 2 changed in threshold voltage only, 0 moved, 0 removed, of 17364 without fillers. Wires of 41 nets destroyed.
    [INFO FLW-0971] after the ECO: setup WNS 12.4 ps (slow), hold WNS 6.2 ps (fast), 15.1 ps (slow), 0 hold endpoints and 0 slew pins over, SRAM clock pins at most 67.5 ps
    [INFO FLW-0996] 0 of 190 markers of the router's check name a routed net.

Its route peaked at 27.6 GB. ``worst slack min -1.01`` is the last line of
the views' log, not a sign-off figure.

The front end
-------------

Its base flow read as before (setup -14.0 ps, hold -3.5 ps at FF on 3
endpoints, 31 slew pins). Its first closing round, which routes every wire
again, ended at setup -30.6 ps, and the second, which routes incrementally,
stopped in the global router's session::

    [INFO FLW-0971] after the ECO: setup WNS -30.6 ps (slow), hold WNS -4.0 ps (fast), 12.4 ps (slow), 2 hold endpoints and 5 slew pins over, SRAM clock pins at most 0.0 ps
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

This is the GRT-0703 that the top's rounds met (README, known weaknesses),
now on the front end. The signed-off front end came from the same rounds
run by hand with the ECO stage of ``e87ae11`` to ``b01a047``
(``runs/drp_switch_eco_5.rst``); with the current stage they do not reach
it, so ``make`` does not rebuild the signed-off front end. The rounds need
to be made again on the current stage before a ``make signoff`` can pass.

The top's sign-off step
-----------------------

The list of the top's sign-off groups was written on continued lines, which
make joins with spaces, and ``signoff run`` took the words after the first
as stray arguments. The list is one word since ``5cc6869``.
