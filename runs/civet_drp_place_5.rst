civet_drp, a placement region for the sequencer's state (not taken)
===================================================================

Cause
-----

On the routed base of the fifth ``make signoff`` (``runs/make_signoff_5.rst``)
the top's worst setup path ran from ``s_axis_tlast`` on the west edge to
``u_sequencer.state[2]`` at x 362.9 um (-26.1 ps), and every other endpoint
was within 2.3 ps of zero. The sequencer's state, its count of outstanding
codes and its count of codes taken capture from the stream inputs in the
cycle that a beat is taken; placed freely, they joined the rest of the
sequencer in the east region. Their other inputs (the record handshakes,
registered in the east) and their outputs (the input stage's accept, the
statistics) are paths between registers with the whole cycle, so these 23
registers belong beside the stream pins.

Tries
-----

A region in the west strip around the pins of ``s_axis_tvalid`` and
``s_axis_tlast`` (``odb::dbRegion_create``, a box and a group of the 23
registers ``u_sequencer.state``, ``outstanding`` and ``code_count``), made
with the partitions in the floorplan step, on a copy of the top flow with
the fifth run's partition views, 8 threads:

.. list-table::
   :header-rows: 1

   * - region
     - global placement
   * - inclusive, 191.0 um2 (x 0.432 to 21.6 um, y 137.7 to 146.7 um)
     - GPL-0304: RePlAce diverged at initial iteration with steplength being nan
   * - exclusive, the same box
     - GPL-0302 (target density 0.55 too low for the free area), then GPL-0304
   * - inclusive, 922.6 um2 (y 120.4 to 164.0 um)
     - GPL-0304

The global placer diverges on any region here, and its advice (a smaller
initial density penalty) would change the placement of the whole top, so
the region was not taken and the flow is unchanged. What is left to try:
moving the 23 registers with their gates from the stream inputs to the
west strip after global placement, by script, before legalization; or a
register stage on the sequencer's inputs, an RTL change whose latency and
chunk-end behaviour the benches would have to show.
