Design review
=============

The plan was reviewed before design work by readers who had no part in it and were given only the requirements and the plan. Each finding below was shown with a concrete failing case. The table keeps the case, its severity, the fix that went into the specification, and the test or run that covers it. Bench runs are named by their ``+test`` argument in ``designs/civet_drp.json``. Model runs are the targets of ``make model`` and the performance model ``model/perf.py``.

A second reading of the plan added DR10 to DR12. Their status is given after the table. A review of the taller front-end outline added DR13 to DR18, and a review of the 3:2 top floorplan and its clock distribution DR19 to DR27.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Eight fixed queues of eight per lane, with a beat accepted only when all its target queues have room: uniform hashing puts two codes of one beat on one bank, one full queue stops all lanes, and two cycle models gave 6.1 codes per cycle with one allocator iteration and under 7.0 with two.
     - high
     - One shared 64-entry pool per lane (free list, a linked list per bank, next pointer in the entry), and two allocator iterations in two cycles.
     - ``model/perf.py`` at 7.2 or more; bench ``workload`` at 7.0 or more
   * - DR2
     - Two new codes for one set in consecutive cycles: the second one, in the compare stage, does not see the way that the first is taking in the allocation stage, takes the same way, and its later write replaces the first entry.
     - high
     - The allocation in flight counts toward fullness and leaves the free-way mask from the cycle it is allocated.
     - bench ``tables``; slice pipeline model
   * - DR3
     - Registered boundaries deliver a stop two or more cycles late: a one-cycle drop of ``m_rec_ready`` left a record nowhere to go, and a forced window write stalled a bank with codes still on their way to it.
     - high
     - Credits at every boundary, receive FIFOs at least as deep as the round trip, and no stage after the lookup issue ever stalls.
     - bench ``stalls`` and ``random``; FIFO overflow assertions in the RTL
   * - DR4
     - The pending-insert window takes up to two entries a cycle and frees one only in an idle bank cycle; at the start of a chunk, when every code is new, it overflows and a lost entry gives a second local code to the next repeat.
     - high
     - A bank issues a lookup only when the window has room for it and for every lookup already issued in either bank, and otherwise writes one of its entries. Twelve entries.
     - window-full assertion in the RTL; bench ``tables`` (all-new chunk); slice pipeline model
   * - DR5
     - A one-beat chunk after idle: registered "empty" flags still describe the idle cycles, the epoch advances before the beat's codes reach the compare stage, and the old chunk's partitions hand out local code 0 again.
     - high
     - The chunk ends when the count of kept codes accepted equals the count of records returned, and the epoch advance is acknowledged by every slice before the next beat is accepted.
     - bench ``chunks``; message model
   * - DR6
     - A reset asserted while ``s_axis_tvalid`` and ``s_axis_tready`` are both 1: the registered ready stays 1 to the next edge, the source retires the beat, and the block has been cleared.
     - medium
     - Handshake outputs are cleared by the reset synchronizer one cycle before the logic behind them (see DR11 for the final form).
     - bench ``reset_core``, ``reset_cfg``, ``reset_both``
   * - DR7
     - The kit's ``fakeram_256x64`` model ORs each write into the old word and ``fakeregfile_64x64`` has no model with its own pins, so the table clear leaves entries unknown and a reused way merges two entries.
     - medium
     - Own simulation models of both macros with a plain write; the RTL never reads a macro output after a cycle in which it was not read.
     - bench ``epoch`` (clear and lookup right after it); every bench run uses the own models
   * - DR8
     - The first latency table left out two boundary registers, and one allocator iteration came to about 960 ps at RVT, over the 909 ps period.
     - medium
     - Thirteen cycles counted register by register, each allocator iteration in its own cycle.
     - bench ``latency`` at 15 cycles or fewer; placed timing of ``drp_switch`` at the slow corner
   * - DR9
     - At 7.4 codes per cycle and a barrier of about 16 cycles, chunks shorter than about 1,800 codes give under 7.0, and the plan named no chunk length.
     - medium
     - The sustained figure is defined on 2,048-beat chunks with barriers counted, and the specification gives the figures for shorter chunks.
     - ``model/perf.py`` over chunk lengths; bench ``workload``
   * - DR10
     - Records of chunk 1 wait in a lane FIFO while chunk 2 starts, because the chunk ended when records came back from the slices. A later-chunk record on another lane is delivered first, and a code of chunk 2 with local code 1 follows chunk 1's records on one lane as if in one chunk. No port marks a chunk end.
     - high
     - The chunk ends only when every record of it has been accepted at ``m_rec``, and the new output ``m_rec_chunk_done`` pulses before any record of the next chunk.
     - bench ``chunks`` and ``stalls`` (chunk assignment checked by the pulse alone); message model
   * - DR11
     - An asynchronous reset assertion drops ``m_rec_valid`` and ``s_axis_tready`` at any point of the cycle, inside the other side's setup window, and ``cfg_rst_n`` alone changes register outputs that feed running ``core_clk`` logic.
     - medium
     - Both resets are synchronized for assertion and release. The synchronizer clears the handshake output registers one cycle before it resets the logic behind them. No flop has an asynchronous reset.
     - bench ``reset_core``, ``reset_cfg``, ``reset_both``; sign-off crossings check on the reset synchronizers
   * - DR12
     - A chunk of 1,024 distinct codes each repeated 16 times loads the busiest bank with about 2,288 lookups and 143 inserts, which bounds the chunk at about 6.7 codes per cycle, while a model that draws a bank for every distinct code reports 7.2.
     - medium
     - One workload generator for the model and the bench, in which every occurrence draws its bank uniformly. The specification states the adversarial figure as outside the sustained workload.
     - ``model/perf.py`` (both workloads); bench ``workload``
   * - DR13
     - The front end grows from 41 to 54 um in height, and the top with it. With slices of 166.4 x 94.5 um, two rows of slices, 12 um channels and the edge strips, the top comes to about 382 x 285 um, an aspect of 1.34 against the required 3:2.
     - high
     - None. A 3:2 top at this height needs about 45 um more width, which is about 12,800 um2 of empty top area on a top whose own cells fill about a third of what it has, or a new slice shape after the slice was routed. The deviation is stated in the plan and the README.
     - top floorplan run (FLW-0940 prints the die and its aspect)
   * - DR14
     - The pools sit in the middle of the front end, but the two north slices are one master at a pitch of about 178 um, so the farthest crossbar pin lies at least 134 um from the nearest pool channel, and the pool read, crossbar and output register of one cycle carry that wire with no budget of their own.
     - medium
     - None in the plan. The path is timed as a register-to-register path inside the front end and must meet the period at SS.
     - front-end setup at placement, after global routing and at sign-off
   * - DR15
     - Across the pool row, M2 and M4 are left only in the 26 um above and below the register files, about 1,264 raw tracks, for about 1,000 nets that cross from west to east, before rails, local nets and the router's derating.
     - medium
     - M6 over the register files stays open to signals, and the outline is judged by a global route of the front end before detailed routing.
     - front-end global routing, no overflow (``runs/drp_switch_grt_2.rst``)
   * - DR16
     - One allocator iteration was estimated at about 960 ps in RVT, above the 909 ps period, and the taller front end lengthens the credit wires into it. The plan gives no threshold-voltage mix.
     - medium
     - Synthesis and repair use LVT, RVT and SLVT, within the 35% SLVT limit, and the allocator is placed by the tool next to the pool row.
     - front-end setup at SS; the project's SLVT share check
   * - DR17
     - The floorplan table still gave the planned front end of 240 x 41 um and 2,650 um2 of cells, so the top outline could not be derived from it.
     - low
     - The table gives the measured cell areas and the outlines in use.
     - the plan, Floorplan
   * - DR18
     - The slice outline was sized to 50.6% at placement against the required 52%.
     - low
     - The project's utilization check holds each partition to its target within one point on the routed database, where the clock tree and repair have added their cells.
     - the project's targets check on the routed slice (52.3%)
   * - DR19
     - Every top port register is clocked about 510 ps after the ``core_clk`` port. Counted from the port, a record output needs 536 ps of late clock against a required time of 522 ps before any clock-to-output, and the stream inputs miss hold by about 140 ps.
     - high
     - None needed in the design. The port delays count from the mean clock arrival at each clock's registers, which the SDC reads from the built tree, and port skew is the spread around it. The plan now says so.
     - sign-off's port budgets and port skew at the top
   * - DR20
     - The top's share of static IR drop is 9.45 mV. A single-track M7 strap every 5.376 um, fed at both ends by M8 every 43.2 um, is about 540 ohm a segment and serves 232 um2 of SRAM at 2.4 uA/um2, 0.56 mA, which drops about 38 mV (6%).
     - high
     - The top's M7 straps over the partitions are widened and made more numerous, since M7 there carries no top signal.
     - sign-off's ir check at the top
   * - DR21
     - The plan gave two insertion delays for each partition (280 and 222 ps for the slice, 290 and 237 ps for the front end). With 280 ps the farthest registers are clocked at 570 ps and OCV costs 44.5 ps.
     - medium
     - One figure each, from the slow views in use (222 and 237 ps), naming the run.
     - the plan, Clock trees; the top's tree stage log (FLW-0989)
   * - DR22
     - Each half of the record pins, 94.5 um long and centred on its channel, would span y 128.8 to 223.2 um (north) and 61.5 to 156.0 um (south), overlapping by 27 um and over the clock pins at the middle.
     - medium
     - Each half moves off its channel's centre as far as needed, and the middle 4 um holds the five clock and reset pins. The plan gives the spans.
     - the floorplan check in CI (pin sides); the top's floorplan log
   * - DR23
     - A trunk wire of double width and spacing on M7 must stand 0.112 um from a minimum-width neighbour, and between two reserved DMA tracks 0.192 um apart no point is more than 0.096 um from both.
     - medium
     - The trunk's rule doubles spacing on M4 to M6 only and keeps M7 at its default. (A double width on M4 and M5 broke the kit's width and bend rules on the fourth routed top, so every width is now the minimum.)
     - the top's detailed route (no violation) and sign-off's DRC
   * - DR24
     - The region east of the front end is a gap of 78 um between the slices in the east column, which as a channel would break the 12 um limit.
     - medium
     - It is a logic region, with the top logic that faces the record pins of ``u_slice1`` and ``u_slice3``. The targets check reports the channels and this region apart.
     - the project's targets check (cell area by channel)
   * - DR25
     - ``cfg_clk`` and ``core_clk`` share no clock path inside the block, so OCV on paths between them is about 51 ps, not 39.
     - low
     - The plan gives 51 ps for these paths, which are timed on one ``core_clk`` cycle (909 ps).
     - the top's setup and hold at sign-off
   * - DR26
     - The plan gave strips of 5.4 um on the north and south edges, but the partitions' corners on the 2.16 um grid make them 7.0 and 6.5 um.
     - low
     - The plan gives the real strips.
     - the plan, Floorplan; FLW-0940 and FLW-0942 in the floorplan log
   * - DR27
     - The power plan named no rails for the top's own cells and no path from them to M7.
     - low
     - M1 and M2 rails with via stacks to every M7 strap, as the grid script builds them, are stated in the plan.
     - the grid check of the floorplan (PDN connections) and sign-off's power grid check

Status of DR10 to DR12
----------------------

- DR10 was fixed as proposed. The chunk sequencer counts records at the ``m_rec`` handshakes, and ``m_rec_chunk_done`` is a new port of the top. The bench checks chunk membership by the pulse alone.
- DR11 was fixed as proposed. The reset synchronizer now clears the handshake outputs one edge before the logic, at the edges that the interface note gives under Resets. The bench found ``m_rec_chunk_done`` still following the later logic reset, and it now follows the port reset with the other handshake outputs.
- DR12 was fixed as proposed. ``model/drp_workload.py`` and the bench's ``workload`` run draw the bank of every occurrence, and the interface note states the adversarial figure.

Results of the covering tests
-----------------------------

The bench runs were read from the sign-off bench check on the RTL, the model runs from ``make model`` and ``model/perf.py``, and the timing from the placement and clock tree runs recorded in ``runs/``.

.. list-table::
   :header-rows: 1

   * - id
     - result
   * - DR1
     - Bench ``workload`` passed at 7.153 codes per cycle. The performance model, now of the RTL as built, gives the same 7.153 on the bench's stream and 7.143 on average over six seeds of the generator, under the 7.2 planned (see the plan, Performance).
   * - DR2
     - Passed: bench ``tables``, and the slice pipeline model, which stops on a planted copy of the fault.
   * - DR3
     - Passed: bench ``stalls`` and both ``random`` runs, with the FIFO overflow assertions on.
   * - DR4
     - Passed: the window assertions in every bench run, bench ``tables`` and the slice pipeline model.
   * - DR5
     - Passed: bench ``chunks`` and the message model, which stops on a planted copy of the fault.
   * - DR6
     - Passed: bench ``reset_core``, ``reset_cfg`` and ``reset_both``.
   * - DR7
     - Passed: bench ``epoch``.
   * - DR8
     - Passed: bench ``latency`` at 13 cycles, and ``drp_switch`` met setup at the slow corner after placement and after its clock tree.
   * - DR9
     - Passed: the performance model over chunk lengths, and bench ``workload``.
   * - DR10 to DR12
     - Passed: the runs named in the table.
   * - DR13
     - Fixed by R1 below: the top is 427.680 x 285.120 um, an aspect of 1.500, which the outline check in CI holds within 3%.
   * - DR14
     - Passed: the front end's sign-off after its closing ECO reads +8.5 ps of setup at SS.
   * - DR15
     - Passed: global routing of the 256.0 x 54.0 um front end ended with no overflow (M2 at 38.9%).
   * - DR16
     - Passed: front-end setup at SS as under DR14, with 18.7% SLVT cells.
   * - DR17
     - Done: the plan's floorplan table gives the outlines and cell areas in use.
   * - DR18
     - Passed: the routed slice is at 52.3% by the project's targets check.
   * - DR19
     - Done: the plan states the reference of the port delays. Sign-off's port budgets and port skew at the top: see the fourth routed top (``runs/civet_drp_route_4.rst``).
   * - DR20
     - Fixed: straps on every free M7 track pair over the partitions. On a floorplan probe the top's share at the front end fell from 18.9% to 0.74% with its current spread over its pins (``runs/civet_drp_ir_1.rst``, an estimate); sign-off's ir check: see R6.
   * - DR21 to DR23, DR25 to DR27
     - Done in the plan. DR23: the trunk's rule keeps M7 at its default width; on the fourth routed top its double width on M4 and M5 gave 6 routing and 9 DRC markers, and the rule is now spacing only (not yet run).
   * - DR24
     - Done: the targets check reports the cells in each channel and fails on logic there; the third routed top fails it (1,210, 873 and 911 logic cells in three channels).

Review of the first full pass
-----------------------------

A review of the first full pass (the README, the plan, the run records, the pictures and the scripts as landed; nothing was run) gave ten findings. Each was fixed at its cause where it could be, and is listed here with its result.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix and result
     - covered by
   * - R1
     - The top was 381.9 x 285.1 um, an aspect of 1.34, and its own cells overflowed the east strip into both channels.
     - high
     - Fixed: 427.680 x 285.120 um (1.500), the added width in the west strip (input stage, 21.6 um) and the east region (56.9 um, record FIFOs, output retiming, register block and sequencer).
     - the outline check in CI (``scripts/check_top_outline.py``, which fails on a 1.34 case in ``tests/cases``)
   * - R2
     - The east halves of both channels were full of top cells, which took the tracks of the clock feeds and the west slices' records.
     - high
     - Fixed: placement blockages over every channel, hard for global placement and soft after it, so only repeaters and clock buffers stand there. On the fourth routed top the targets check, which now admits boundary registers, found 78 lane capture registers and five reset gates in the channels, which legalization had left there. Gates found in a channel after placement and after the tree now go onto the register that they drive, and their repeater line is dropped (``flow/civet_drp/channels.tcl``). Result: see ``runs/make_signoff_2.rst``.
     - the targets check (cells in each channel); ``runs/civet_drp_place_4.rst``
   * - R3
     - The top's clock tree was balanced on placement estimates and routed round the partitions, and its south half had no path that did not cross the front end.
     - high
     - Fixed in the plan and the tree script: a placed trunk from the east port to a hub east of the front end and along both channels, pin buffers opposite each partition pin (no partition pin moved), flop groups on taps of their own, balanced on estimates and again on global routes. At global route every tap stayed within 15 ps of its estimate and the arrivals lie within 11 ps.
     - the clock-slew check, sign-off's port skew and flat timing of the fourth routed top
   * - R4
     - ``flow/civet_drp/route.tcl`` passed ``-allow_congestion`` to every global route, so an overflowed route went on to detailed routing.
     - medium
     - Fixed: the wrapper is gone. A run with every scan pin on the south edge then stopped on GRT-0232 (99 gcells over the front end, one scan net), and the scan pins now stand on the side of their partitions.
     - the top's global-route log, no overflow (``runs/civet_drp_place_4.rst``)
   * - R5
     - ``SKIP_INCREMENTAL_REPAIR`` left the top without repair at global route.
     - medium
     - Fixed: the top repairs at global route (273 slew buffers, setup and hold repair, in the fourth routed top).
     - the record of the top's global-route stage
   * - R6
     - The top's static IR drop was 33.3% at the middle of the front end, its cause unread.
     - high
     - The cause was read: one single-track M7 strap per net every 5.376 um is too weak for a partition's current, and sign-off puts each partition's whole power on one node at the middle of its pins. The grid now has straps on every free track pair over the partitions. The fourth routed top then read 40.3% in the east region, whose own cells hung on the single-track straps, so every unreserved M7 track pair now carries a strap over the whole core, and M5 and M6 straps bring them down to the top's rails as in the partitions. Result: see ``runs/make_signoff_2.rst``.
     - sign-off's ir check at the top; ``runs/civet_drp_ir_1.rst``
   * - R7
     - Each ECO round routed the whole partition again (DRT-1231), which moved slack by up to 50 ps and rerouted the clock nets.
     - high
     - See ``runs/drp_switch_eco_4.rst``. With every round routed so (``runs/make_signoff_2.rst``), the front end's first round, with 460 new cells, ran out of memory twice in the router's stubborn-tile passes (48.7 GB on 6 threads, 49.0 GB on 4), and the slice's B0 round once. Now (``runs/drp_switch_eco_5.rst``): the incremental route runs on 4 threads at most and ends after its 5th iteration, before those passes; the router's check runs in a session of its own after the round; and up to three mending passes route the nets of the markers that name a routed net again, with every port net beside a port net among them, until the check names none. The front end's first round, which splits clock nets, routes every wire again, as A0 allows. Its third round and passes routed 150 and 74 nets and no clock net, and held all 274 clock nets unchanged, and the check after them named no marker on those nets; but sign-off then found markers and 4 shorts on nets of the incremental second round, which that check had not covered and which later passes did not clear, so the fourth round routed every wire again. Each check now covers every net that the incremental rounds before it routed. Not closed for B0, which must route incrementally: the slice's first B0 round, routed so, left 18 markers for sign-off (``runs/drp_slice_b0_2.rst``).
     - the front end's closing round for its 13 slew pins
   * - R8
     - The performance model reached 7.19 codes per cycle only with a window rule that the RTL lacks.
     - low
     - Fixed: the model follows the RTL's window and credit rules and gives the bench's 7.153 on the bench's own stream (``make model-bench``), 7.143 over six seeds of the generator.
     - ``runs/perf_model.rst``
   * - R9
     - ``rtl/drp_switch_lane.sv`` held a branch (two matches of one queue in one cycle) that no input reaches.
     - low
     - Fixed: proved unreachable by ``formal/drp_switch_match.sby`` (abc pdr, which fails on an allocator with a planted fault), and removed. An assertion of it stays in every bench run. The front end's mutants rose from 26 to 27 of 30.
     - ``make formal``; the bench runs; sign-off's bench of the front end
   * - R10
     - ``make top-handoff`` was not a step of ``make signoff``.
     - low
     - Fixed: ``make handoff REVISION=a0`` writes the hand-off views of every level, and ``make signoff`` runs it.
     - ``make signoff``


Findings of the closing runs
----------------------------

Faults that the top's closing runs showed in the RTL or the plan, each fixed at its cause where it could be.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - finding
     - fix and result
     - covered by
   * - C1
     - The sequencer's state captured ``s_axis_tlast`` in the cycle of its handshake (``last_taken = accept & s_axis_tlast``), so a path ran from the stream pins on the west edge, after the ports' input budget, across the whole top to the sequencer in the east region, under the AXI4-Lite pins. The fifth ``make signoff``'s routed top read -26.1 ps there with every other endpoint within 2.3 ps of zero, and its closing rounds made it worse (-36.1, -32.1 ps). A placement region for the state beside the stream pins stopped global placement (GPL-0304), and moving the state west after global placement traded the path for one from the outstanding count in the east (global route -102.1 against -73.4 ps).
     - The input stage registers ``last_taken`` beside the stream pins, as it registers ``beat_taken`` and ``lanes_taken``, and holds ``s_axis_tready`` low in the cycle after the TLAST handshake too, since the sequencer still reads ``accepting`` then; the performance model follows. The chunk's end is not later: the sequencer waits for its records for longer than the added cycle. The bench's workload gives 7.153 codes per cycle in 9,162 cycles and 13 cycles of latency, as before, and the model agrees (``make model-bench``).
     - sign-off's bench of the top; ``make model-bench``; the top's setup at global route and after its route
   * - C2
     - With ``last_taken`` registered, global placement put three of the eight ``lanes_taken`` registers of the input stage beside the sequencer, their only load, 300 to 380 um from the stream pins that feed them, and global route read -113.3 ps at ``lanes_taken[0]`` after the ports' input budget (the sixth ``make signoff``).
     - After global placement, every register of the input stage that captures from the stream pins and stands east of the west strip goes back into the strip, and the buffers that placement strung on its data input are removed (``flow/civet_drp/input_stage.tcl``). On the same placement those paths went from -95 to -107 ps to +209 to +255 ps, and placement's timing repair ended at -24.2 ps against -53.1 ps.
     - the top's setup at global route and after its route (``runs/make_signoff_6.rst``)
