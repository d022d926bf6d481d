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
  slice's B0 rounds started.

The partitions' rounds read as in the fourth run::

    drp_slice  a0: after the ECO: setup WNS 12.4 ps (slow), hold WNS 5.8 ps (fast), 15.1 ps (slow), 0 hold endpoints and 0 slew pins over, SRAM clock pins at most 67.5 ps
