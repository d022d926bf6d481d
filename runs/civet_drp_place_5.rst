civet_drp, the sequencer's state beside the stream pins (not taken)
==================================================================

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
the region was not taken.

Moves after global placement
----------------------------

A script sourced after global placement, before the scan chains are
stitched, moved the registers and gates to the west strip by
``setLocation``, centred on the stream pins, for legalization and the
repairs that follow to place:

- the 23 registers and the whole cone of their inputs up to six levels (243
  gates east of the strip): placement's worst slack went from -307.3 ps (the
  fifth run's base) to -1,158.8 ps, and its total from -124,858 to
  -406,131 ps, since those gates also feed the east region (the worst path
  ran from ``state[1]`` to the register block's read data through a chain of
  BUFx3 wire buffers). Stopped at the tree stage.
- the three ``state`` registers alone, with the six gates east of the strip
  that lie on paths from the stream inputs to them (the RTL shows why:
  ``last_taken`` is ``accept & s_axis_tlast``, while ``beat_taken`` and
  ``lanes_taken`` are registered in the input stage). Placement read
  -499.5 ps (total -128,216), the tree stage -520.2 ps (the base -508.0), and
  global route -102.1 ps after its repair, no overflow, against the base's
  -73.4 ps. An analysis session on both global-route databases (placement
  estimates, endpoints under -20 ps)::

      base:  GRP    1    -71.3 s_axis_tlast -> u_sequencer.state[*]$_DFF_P_/D
      moved: GRP    3    -61.0 u_input.lanes_taken[*]$_SDFF_PP0_/QN -> u_sequencer.state[*]$_DFF_P_/D
      moved: GRP    1    -20.3 u_sequencer.state[*]$_DFF_P_/QN -> u_regs.s_axil_rdata[*]$_SDFFE_PP0P_/D

  The path from the stream pins is gone, but the state's step also reads the
  count of outstanding codes as updated in the same cycle from
  ``lanes_taken``, through the count's adder beside its registers in the
  east, so that path now crosses the top twice.

Neither move was taken, and the flow is unchanged. The state and the
outstanding count's update logic would have to move together, with the
count's registers, and the paths from them to the east region (the epoch,
the register block's read data) would then be the long ones, between
registers. Another way is an RTL change that registers ``last_taken`` in
the input stage like ``beat_taken``; its effect on the chunk end and the
latency would need the benches.
