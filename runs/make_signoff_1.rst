make signoff from a clean checkout
==================================

``make signoff THREADS=14`` on a fresh clone of commit ``48d6bef``, with
``build/`` empty, on this machine (15 cores, 47 GB). The two partitions built
side by side with 7 threads each, the top with 14, and the checks that
overlap other builds with 3. It ran from 17:43 to 20:48 by its logs, about
3 hours 5 minutes.

Its summary, sorted by step::

    build-civet_drp          PASS
    build-drp_slice          PASS
    build-drp_switch         PASS
    clock-slew-civet_drp     FAIL  298 pins over the limit
    clock-slew-drp_slice     PASS
    clock-slew-drp_switch    PASS
    flat-timing              FAIL  6 negative slacks
    fourstate                PASS
    scan-inputs-drp_slice    PASS  16 of 16 scan_in bits reach one SI pin and nothing else
    scan-inputs-drp_switch   PASS  24 of 24 scan_in bits reach one SI pin and nothing else
    scan-shift-civet_drp     PASS
    scan-shift-drp_slice     PASS
    scan-shift-drp_switch    PASS
    signoff-civet_drp        FAIL  19 passed; failed: gatesim, equiv, rtl, structure, power, record;
                                   open: ir, slack, clocks, electrical, levels
    signoff-drp_slice        PASS  SIGNOFF PASS drp_slice: 28 passed
    signoff-drp_switch       PASS  SIGNOFF OPEN drp_switch: 27 passed; open: electrical
    targets-civet_drp        PASS
    targets-drp_slice        PASS
    targets-drp_switch       PASS

(A step's PASS means that the step ran to its end; the word after it is the
step's own verdict.)

The partitions came out as before: the slice with setup +8.6 ps at SS and
hold +5.2 ps at FF, the front end with +8.5 ps and +6.0 ps and the same 13
slew pins up to 166.2 ps; the front end's detailed route (variant ``base``)
has the same database digest as the one built in the working tree.

The top (the third routed top): synthesis on the partitions' closing views,
the tree stage with the chain reorder's corrected end (``c685ce4``), slew
repair after the reorder and removal of the 31 tree buffers left off the tree
(``48d6bef``), global route with no overflow, detailed route with no violation
(53.6 minutes), GDS. Against the second routed top:

- equivalence, RTL comparison, gate-level benches, power and structure now
  pass. They failed in this run only on the rows of the second top, under
  which nothing failed any more. The RTL comparison's ``s_axil_bresp[1]``
  difference is gone with the rest.
- record failed on ``power_mw`` (335.8 mW, an estimate on the SRAMs' typical
  views), the first power figure of the top, which had not been recorded.
- IR drop runs for the first time and fails: 33.3% on VDD (233 mV) near the
  middle of the front end, 21.7 mV on average.
- slack: setup -1,249.5 ps at SS, hold -686.7 ps at SS and -617.5 ps at FF;
  port skew 609.1 ps; 918 data pins over the slew limit, up to 3.263 ns; clock
  slew up to 1,602.8 ps at a far-branch feed (298 pins). The causes are in
  ``runs/civet_drp_clock_feeds.rst``.

The top's rows in ``signoff/pending`` were then rewritten for these figures,
and the top's whole sign-off was run again on the same databases with
``--record`` (``runs/civet_drp_route_3.rst``).
