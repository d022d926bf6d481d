drp_slice, first B0 round, routed
=================================

The slice's first B0 round (``eco_b0``, the first step of ``make
slice-eco-b0``) ran three times on the signed-off A0 slice of the second
``make signoff`` (``runs/make_signoff_2.rst``), on 4 threads, in a build
folder of its own that links that A0 database. The constraints are the B0
SDC (10 ps of hold uncertainty, 110 ps data transition). The lines are the
stage's own.

Diagnosis before the round
--------------------------

::

    [INFO FLW-0995] Kept 369 clock nets and 537 clock buffers.
    [INFO FLW-0971] base: setup WNS 12.1 ps (slow), hold WNS 1.2 ps (fast), 10.0 ps (slow), 0 hold endpoints and 622 slew pins over, SRAM clock pins at most 0.0 ps

Hold meets B0's uncertainty already (+1.2 ps at FF). The B0 work is the
transition limit: 622 pins on 153 nets are over 110 ps, almost all of them
nets that meet A0's 160 ps with long wires or many loads. Repair buffered
them and resized a few drivers::

    [INFO RSZ-0034] Found 153 slew violations.
    [INFO RSZ-0038] Inserted 253 buffers in 148 nets.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    [INFO FLW-0975] Instances: 264 added, 22 resized, 0 changed in threshold voltage only, 0 moved, 0 removed, of 17402 without fillers. Wires of 185 nets destroyed.
    [INFO FLW-0984] 16034 wires held, 369 of them clock nets and 13773 of them as obstructions near the guides, and 1061 nets to route, 0 of them clock nets.

Routing
-------

1. With the near wires as obstructions and no end to the route's passes,
   the router went from 16 GB to 42 GB in its first stubborn-tile pass (the
   6th iteration, 62 markers) and was killed.
2. With every held wire on special nets, the route took 8 GB and ended with
   8 markers, but the check after the round found 379 markers on routed
   nets against the held wires (327 corner spacing, 42 end of line, 8
   spacing, 2 shorts): the router skips those rules against special nets.
3. With the near wires as obstructions again and the route ended after its
   5th iteration (16 GB)::

    [INFO FLW-0972] 62 routing violations after detailed routing.
    [INFO FLW-0971] after the ECO: setup WNS 1.1 ps (slow), hold WNS -0.3 ps (fast), 9.5 ps (slow), 1 hold endpoints and 57 slew pins over, SRAM clock pins at most 0.0 ps

   The check after the round named 67 of 238 markers on routed nets, and
   sign-off's routing check (``--only routing`` on that database) found 18,
   among them one short on M2.

Touched instances (``scripts/signoff/touched.py``)::

    touched 286 of 16466 (1.74%, at most 4%)
    supply nets      2  unchanged
    clock nets     369  unchanged
    TOUCHED PASS: drp_slice

Result
------

The round does not close B0: 57 pins stay over 110 ps and hold is 0.3 ps
short at FF on one endpoint once the new nets are routed, and its routing
has markers. The make target now renames this round ``b0_1``, mends its
markers, and adds a second round (``eco_b0_2``) with 10 ps of slew, 5 ps of
setup and 3 ps of hold margin on the routed wires of the first.

The mending passes on this round (``b0_1``) then ran with the scripts of
``0cdb52b`` to ``b0db80e``: the check named 67 of 238 markers on routed
nets, then 16 of 184 after a pass on 28 nets, 16 of 184 after one on 8,
and 4 of 172 after passes on 4 and on 1 net, which left those 4. The
round then read setup +0.4 ps, hold +0.2 ps at FF and 48 pins over
110 ps. The second round (``eco_b0_2``) reached its detailed route with
1,784 nets to route among 15,784 held wires and was stopped there, at
15.8 GB, when the front end's B0 route started beside it and the machine's
memory ran out. It was not run again, so no ``b0`` database of the slice
exists.

Sign-off of the mended first round
----------------------------------

``signoff run signoff/drp_slice_b0.toml -D variant=b0_1 -j 8`` on the
mended ``b0_1`` (signoff 1.6d)::

    FAIL  electrical   7 of 13 items passed, 48 s
            fail slew/func/SS: 48 pins over; worst g_bank[0].u_bank/g_way[0].u_sram/u_ram/wd_in[40] 0.1218 ns (at most 0.11), ...
            fail slew/func/TT: 2 pins over; worst g_bank[0].u_bank/g_way[0].u_sram/u_ram/wd_in[40] 0.1165 ns (at most 0.11), ...
    PASS  slack        36 of 36 items passed, 50 s
    PASS  frozen       6 of 6 items passed, 63 s
    PASS  routing      6 of 6 items passed, 190 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for drp_slice_b0: run once with --record, and commit it
    figures: ... setup_slack_ns=0.000421 hold_slack_ns=0.000154 ...
    SIGNOFF FAIL drp_slice_b0 (not signed off): 27 passed; failed: electrical, record; ...

So the mending passes left routing clean for sign-off, the freeze holds,
setup (+0.4 ps) and hold (+0.15 ps, with B0's 10 ps of uncertainty) meet,
and the touch goal passes. B0's open work on the slice is 48 pins over
110 ps at SS, up to 121.8 ps, on SRAM write-data pins, which the second
round was to repair, and the record row, which waits for a passing run.
