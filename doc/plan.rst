Civet-DRP plan
==============

Civet-DRP is the dictionary-remapping partitioner of a data-lake ingest accelerator. It takes eight 32-bit global codes per cycle on AXI4-Stream, hashes each to one of 128 partitions, gives it a dense local code within its partition and chunk, and returns an 80-bit record for it on one of eight record lanes. It is built in ASAP7 at 1.1 GHz (909 ps) in three levels. What is seen at the ports and registers is in the interface note. This note is the specification of how it is built.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - SRAMs
     - planned cells
   * - top
     - ``civet_drp``
     - 1
     - none of its own
     - 10,000 plus record FIFOs
   * - front end
     - ``drp_switch``
     - ``u_switch``
     - 8 x ``fakeregfile_64x64``
     - 22,000
   * - slice
     - ``drp_slice``
     - ``u_slice0`` to ``u_slice3``
     - 8 x ``fakeram_256x64``
     - 20,000

The sizing parameter is ``WAYS``, the ways per bank, which the architects accept from 2 to 6. Each slice has ``2 x WAYS`` SRAMs, so the 40 SRAMs of the block fix ``WAYS = 4``. A table then holds 8,192 entries per chunk.

Pipeline
--------

Cycle 0 is the edge that accepts the beat. Without contention a code passes these registers.

.. list-table::
   :header-rows: 1

   * - cycle
     - level
     - work
   * - 0
     - top
     - beat captured, kept lanes and beat number formed, sent to the front end
   * - 1
     - front end
     - input FIFO, bypassed when empty
   * - 2
     - front end
     - hash of each lane's code, destination bank chosen
   * - 3
     - front end
     - write into the lane's pool, request raised
   * - 4
     - front end
     - allocator, first request-grant-accept iteration
   * - 5
     - front end
     - allocator, second iteration, pool read address registered
   * - 6
     - front end
     - pool read, crossbar, output register
   * - 7
     - slice
     - bank input FIFO, bypassed when empty
   * - 8
     - slice
     - set index hashed, SRAM address registered (lookup issued)
   * - 9
     - slice
     - all ways read, tag, window and in-flight compare, hit vector registered
   * - 10
     - slice
     - allocation loop, record formed
   * - 11
     - slice
     - slice output register
   * - 12
     - top
     - record lane FIFO, bypassed when empty
   * - 13
     - top
     - record output register, ``m_rec_valid`` high

That is 13 cycles against the limit of 15. One allocator iteration, with its two round-robin arbiters and the pool read address, needs about 960 ps at RVT, so each iteration has its own cycle.

Front end
---------

Each input lane has a ``fakeregfile_64x64`` whose 64 entries form one shared pool. A free list and one linked list per destination bank keep the queues in it. Each queue keeps a spare tail slot, so an enqueue is a single write. A pool entry holds the code (32 bits), the beat number (24 bits) and the next pointer (6 bits). The lane bits of the row index come from the crossbar input that wins. A beat leaves the input FIFO when every kept lane has a free entry.

An 8 x 8 round-robin allocator with two request-grant-accept iterations, one per cycle, gives each bank at most one lane and each lane at most one bank per cycle. It grants a bank only against a credit from that bank's input FIFO in the slice. Its pointers move only on accepted grants, so no queue starves. While one queue of a lane is held full by a stopped record lane, the record of a code that is already in the lane's pool for another bank, with the other banks free of other traffic, is returned within 32 cycles of its beat (the bench's ``stalls`` run, seed 3, measures at most 15). The pool is shared by all banks, so once the stopped lane's codes fill it the lane takes no more beats, and the other banks' codes behind them wait for the stopped lane.

Slice
-----

Each slice owns 32 partitions in two banks. Each bank has four ``fakeram_256x64``, one way each, indexed by the set. An entry is valid when its valid bit is set and its epoch equals the slice's current chunk epoch.

.. list-table::
   :header-rows: 1

   * - entry bits
     - field
   * - 31:0
     - code
   * - 36:32
     - partition within the slice
   * - 48:37
     - local code
   * - 56:49
     - chunk epoch
   * - 57
     - valid
   * - 63:58
     - zero

A lookup reads every way of its set. The hit vector combines the ways with the pending-insert window and with the allocation in flight in cycle 10. A miss with a free way takes the next local code of its partition. The 32 counters of 12 bits are shared by both banks. When both banks allocate for one partition in a cycle, bank 0 takes the count and bank 1 the count plus one. The counter loop closes in one cycle, because the next codes must see the new count.

A new entry waits in the pending-insert window (12 entries, each tagged with its bank, set and way) and is written in a cycle when its bank issues no lookup. It holds its way from the cycle it is allocated, so the free-way choice and the fullness count include the window and the allocation in flight. A window entry stays visible until every lookup that read its set before the write has passed the compare.

No stage after the lookup issue stalls. A bank issues a lookup only when it holds a record credit and the window has room for that lookup and for every lookup already issued in either bank. Otherwise it skips the slot, and one of its window entries is written in it. The window therefore cannot overflow.

Flow control
------------

Every partition boundary is registered on both sides, with the top's wire in between. A stop therefore arrives at least two cycles late, and each boundary uses credits. The sender's counter starts at the receiver's FIFO depth, drops by one per transfer and rises by one per credit pulse. The FIFO must be at least as deep as the round trip from a credit spent to the same credit usable again, or the boundary cannot carry one transfer per cycle.

.. list-table::
   :header-rows: 1

   * - boundary
     - unit
     - round trip
     - depth
   * - top input stage to front end
     - beat
     - 4 edges
     - 4
   * - front end to each slice bank
     - code
     - 6 edges
     - 6
   * - slice bank to top record lane
     - record
     - 8 edges
     - 8

Each round trip is counted from the edge where a credit is spent to the edge where the same credit can be spent again. For beats: the top's input register (credit spent), the front end's input register, the FIFO pop with its credit flop, the top's credit input register, and a send in the same cycle through a hold register. For codes: the allocator's match, the pool read address, the front end's output register, the slice's input register, the slice's credit flop and the front end's credit input register. For records: the lookup issue (credit spent, since no later stage stalls), cycles 9 to 11, the top's input register, the output register with its credit flop, and the slice's credit input register, which can be spent in the cycle it is captured. Every depth equals its round trip, so any register added in one of these loops costs throughput.

Partition interfaces
--------------------

.. list-table::
   :header-rows: 1

   * - signals
     - from
     - to
     - use
   * - ``beat_valid``, ``beat_code[255:0]``, ``beat_keep[7:0]``, ``beat_index[23:0]``
     - top
     - front end
     - a beat with at least one kept lane, and its beat number
   * - ``beat_credit``
     - front end
     - top
     - one input FIFO entry freed
   * - ``xbar_valid[g]``, ``xbar_code``, ``xbar_row``
     - front end
     - slice
     - one code for global bank ``g`` with its row index
   * - ``xbar_credit[g]``
     - slice
     - front end
     - one bank input FIFO entry freed
   * - ``rec_valid[b]``, ``rec_data``
     - slice
     - top
     - one record of bank ``b``
   * - ``rec_credit[b]``
     - top
     - slice
     - one record lane FIFO entry freed
   * - ``ctl_epoch_advance``
     - top
     - slice
     - step the epoch, clear the counters, drop the window
   * - ``ctl_done``
     - slice
     - top
     - the advance or the table clear has finished
   * - ``core_rst``
     - top
     - partitions
     - synchronous reset from the top's synchronizer, registered again on entry

The top sends ``ctl_epoch_advance`` only when every record of the chunk has been delivered, so a slice never sees an advance during its table clear or with codes in its pipeline. The slices do not guard against that case.

Chunks
------

TLAST ends a chunk. After the TLAST beat the top holds ``s_axis_tready`` low and compares the kept codes accepted in the chunk with the records accepted at ``m_rec``. When they are equal it pulses ``m_rec_chunk_done`` and ``ctl_epoch_advance``. Each slice steps its 8-bit epoch, clears its counters, drops the old window entries and answers with ``ctl_done``. The top accepts the next beat only after all four answers. So a code of the next chunk can never meet an old epoch or an old count.

After a reset, and when the epoch wraps to zero, each slice writes all 256 sets of every way to zero before it answers. That takes 256 cycles with the input held off, once every 256 chunks.

A chunk barrier costs the drain of the pipeline (about 13 cycles after the last beat), the record lanes, and the epoch handshake of about 6 cycles. At 2,048 beats per chunk that is about 1% of the time.

Performance
-----------

The ceiling set by the single-port table SRAMs is 8 / (1 + 1/16) = 7.53 codes per cycle, because every new code costs its bank one write cycle. On the specified workload the busiest of the eight banks gets about 2,090 of the 16,384 codes of a 2,048-beat chunk, and the barrier costs about 20 cycles, which puts the reachable rate near 7.24.

The performance model (``model/perf.py``, figures in ``runs/perf_model.rst``) is a cycle model of the RTL as built, with every control register, credit, barrier and clear. Its beat credit comes back through the top's hold register in four edges, which the four-entry input FIFO covers. A slice bank issues a lookup only with a window slot for it and for every lookup of either bank not yet allocated, the last free slot goes to the two banks in turn, and a bank writes a window entry only in a cycle in which it issues no lookup. On the testbench's own workload stream the model gives 7.153 codes per cycle in 9,162 cycles, the testbench's figure (``make model-bench``). On the generator's stream it gives 7.143 on average over six seeds, from 7.089 to 7.195. The block therefore reaches less than the 7.2 codes per cycle that we planned, and meets the required 7.0 with 0.09 to spare on the lowest seed. Against the bound of about 7.21 that the busiest bank and the barriers set, the banks lose about 3% of their cycles holding a code back for a full window.

Chunks shorter than 2,048 beats give less: 7.05 at 1,024 beats, 6.75 at 512 and 6.36 at 256 in the model on generator seed 1, and up to about 1.5% less on seeds 2 to 6 (down to 6.94, 6.65 and 6.26). A chunk of 1,024 distinct codes each repeated 16 times gives about 6.7, because every occurrence of a code goes to one bank, and that input is outside the specified workload.

Clocks
------

``core_clk`` runs at 909 ps. ``cfg_clk`` runs at 1,818 ps, divided by two from ``core_clk`` outside the block with rising edges aligned. The SDC declares it as a clock generated from the ``core_clk`` port, divided by two, on the ``cfg_clk`` port, so transfers between the two are timed by STA and need no synchronizer. A one-cycle event of the core domain is made sticky or counted in the core domain, because ``cfg_clk`` can miss it.

In shift mode both clock ports carry 100 MHz in phase and ``scan_en`` is 1.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the ``drp_clock_gate`` wrapper, with the test enable on ``scan_en``. They gate FIFO storage and window entries, which load rarely.

Clock trees
~~~~~~~~~~~

Each partition's tree is built from its ``core_clk`` pin with BUFx24 buffers and estimated as M5 wires. Its trunk routes on M5 and M6 and its leaves on the signal layers. The SRAM and register-file clock pins are taken off the net before the tree is built and get a buffer of their own on the register tree, and every clock gate is moved to the tap that puts its branch with the free flops. Their slow timing views carry insertion delays of 222 ps (slice) and 237 ps (front end), the mean of each view's shortest and longest clock tree path (views of the closing ECOs, ``make signoff`` at commit ``48d6bef``).

Top clock distribution
^^^^^^^^^^^^^^^^^^^^^^

Both clock ports enter on the east edge at the die's middle height, between the two halves of the record pins. The partitions' clock pins stay where their floorplans put them, so no partition is rebuilt for the top's tree:

.. list-table::
   :header-rows: 1

   * - pin
     - position at the top
   * - ``u_slice0/core_clk``, ``u_slice1/core_clk``
     - south edge of the slice, x = 104.9 and 285.5 um, y = 181.4 um
   * - ``u_slice2/core_clk``, ``u_slice3/core_clk``
     - north edge of the slice, x = 104.9 and 285.5 um, y = 103.1 um
   * - ``u_switch/core_clk``
     - north edge of the front end, x = 195.6 um, y = 170.6 um

``core_clk`` runs west from its port through a chain of repeaters to the hub, a buffer just east of the front end at the die's middle height. Three trunks leave the hub on fixed paths, none of which crosses a partition:

- north: up the region east of the front end to the middle of the north channel, then west along the channel's centre line to the west strip;
- south: the same into the south channel;
- east: back to the middle of the east region.

The trunks are placed by the tree script, with a repeater every 45 um on the path, and their wires have a rule of double spacing on M4 to M6 at minimum width. Along the channels they run on M4 and M6, in the region east of the front end on M5, since the supply straps take every free M7 track. The kit forbids widths of an even multiple of the minimum on M4 and M5, so the rule doubles spacing only. Each partition's clock pin gets a pin buffer in the channel straight opposite the pin, fed from the trunk that passes it, with a delay chain in front of the buffer that sets the pin's arrival. The top's own flops are grouped by region (the east region with the region east of the front end, and the west strip north and south of the die's middle), and each group's tree is built by the tree builder from a tap of its own on a trunk, so that no tree wire leaves its region. The channels hold no flops, so no tree reaches into them. Each group is padded branch by branch to the arrival below which nine in ten of its flops lie.

The budget at SS, on placement estimates of BUFx24 repeaters every 45 um (about 0.65 ps per um of trunk):

.. list-table::
   :header-rows: 1

   * - segment
     - length
     - delay
   * - port to hub
     - about 155 um
     - about 125 ps
   * - hub to the farthest partition pin (``u_slice0``, ``u_slice2``), with the pin buffer
     - 212 um
     - about 165 ps
   * - slice tree, from its slow view
     -
     - 222 ps
   * - registers of the farthest slices, after the port
     -
     - about 510 ps
   * - front-end tree, from its slow view
     -
     - 237 ps

Every other partition pin and every flop group is delayed at its tap to meet the farthest slices' registers at about 510 ps, within 20 ps. The port delays of the specification count from the mean clock arrival at the registers of each clock, which the SDC reads from the built tree (as a virtual clock with the block's insertion delay would give), and port skew is the spread of the port registers around that mean. So the 510 ps of insertion does not enter the port budgets, and the port registers of the top (the input stage and the output retiming) stand within the 45 ps of port skew when they are balanced with the rest. Between a partition register and a top register, about 390 ps of each clock path lie below the hub, so the 5% OCV of sign-off costs about 39 ps of each such path at SS. ``cfg_clk``'s tree is built by the tree builder from its port over the register block, inside the east region, and padded at its root until its flops meet the ``core_clk`` flops, because the two clocks are timed as synchronous. Its clock paths share nothing with ``core_clk`` inside the block, so OCV costs about 51 ps (5% of 2 x 510 ps) on a path between the two domains, which is timed on one ``core_clk`` cycle (909 ps), since ``cfg_clk`` is generated from ``core_clk`` by two and no multicycle path is set. The skew between the two ports outside the block is the chip's, and the specification gives their rising edges as aligned. Every pin of every tree must see at most 80 ps of slew at each corner.

On the fourth routed top the trunk measured about 1 ps per um rather than 0.65, and the registers are clocked at about 625 ps after the port (``runs/civet_drp_place_4.rst``), so OCV costs about 45 ps on a path between a partition and a top register.

The tree is balanced first on placement estimates. The tree stage then routes the design globally, reads every tap's arrival on the routed parasitics, and sets the delay chains again, so that the balance rests on the wires that the router will build. On the second and third routed tops, whose tree was balanced on estimates alone and whose feeds ran round the partitions and along channels full of top cells, the port skew was 596 and 609 ps (``runs/civet_drp_clock_feeds.rst``).

Resets
------

Each reset port passes through a synchronizer of its own clock that synchronizes assertion as well as release. Its third flop clears the handshake output registers of the domain, and its fourth resets the logic behind them one cycle later. So the handshake outputs are cleared one edge before the logic is reset, at the edges that the interface note gives under Resets. Every functional flop has a synchronous reset or none, so that every flop but the synchronizers can become an ASAP7 scan flop (``SDFH*``, which has no asynchronous reset). The partitions receive the core reset as a registered signal from the top and register it again on entry.

We chose synchronous assertion because an asynchronous one changes the handshake outputs at any point of the cycle, inside the receiver's setup window, and the functional flops need a clock edge to reset anyway.

Scan
----

Each level stitches its own chains, one clock domain per chain and at most 300 flops per chain, and the top connects them to its ports. The chain counts are 16 per slice, 24 in the front end and 32 for the top's own flops, 120 in all. The top has about 7,760 flops of its own, 5,120 of them in the record FIFOs, so 32 chains hold at most 243 flops each. The reset synchronizers are not scanned.

Chains are stitched by location after global placement, before any clock tree exists. At the top this put neighbouring flops of a chain on different leaves of the balanced tree, up to about 60 ps apart, and the tree stage needed 8,784 hold buffers, nearly all on direct shift links. Once the top's tree is built, each of its chains keeps its flops and is ordered again leaf by leaf, the leaf clocked latest first (in 10 ps bins of the early arrival, location order within a bin), so that a shift link between leaves launches no earlier than it captures. That left 1,827 hold buffers (2.4% of the top's cell area) at the tree stage, for about 21 mm more chain wire. The partitions keep their location order; their hold buffers stay within budget without it.

Floorplan
---------

Partition sizes follow from the SRAM areas in their LEFs, the cell areas and the utilization targets. The table gives the outlines in use, with the cell areas measured on the routed slice and on the front end after global routing. The plan first had 2,400 um2 of cells in the slice and 2,650 um2 in the front end.

.. list-table::
   :header-rows: 1

   * - level
     - SRAM area
     - cell area
     - utilization
     - core
   * - slice
     - 8 x 702.2 = 5,618 um2
     - 2,581 um2
     - 52%
     - 166.4 x 94.5 um
   * - front end
     - 8 x 234.1 = 1,873 um2
     - 4,470 um2
     - 46%
     - 256.0 x 54.0 um

The first placements gave 14,721 cells (2,331 um2) in the slice and 30,422 cells in the front end, where the input FIFO, the 64-bit free maps and the allocator's queue counts came to 4,458 flops. We corrected the slice's outline to 166.4 x 94.5 um at 50.6%. The slice stays under its planned size because its window and counters are smaller than estimated. The front end was first widened to 317.6 x 41.0 um at the planned height, but it did not route: the 28 um register files left M2 and M4 only in the 13 um above and below them for the roughly 1,000 nets that cross the pool row from west to east, and global routing kept about 800 overflowed tiles (``runs/drp_switch_grt_1.rst``). Its core is now 200 rows (54.0 um) tall and about 256 um wide at 46%, and its pin channels are 12.96 um wide for the 416 pin nets of each register file pair. WAYS stays 4.

The RTL was frozen at commit ``dd0daaf``. From then on an RTL change needs a reason from a report, a review or a failing test. The partition outlines below were fixed at that freeze. Each partition's core follows from its SRAM area and cell area at its utilization target. The top's height follows from the partitions, channels of at most 12 um and strips of at least 5.4 um on the north and south edges, with every partition corner on a grid of 2.16 um, which makes the strips 6.5 um (south) and 7.0 um (north). Its width is 1.5 times its height.

.. list-table::
   :header-rows: 1

   * - level
     - core
     - die
   * - ``drp_slice``
     - 166.428 x 94.500 um
     - 168.588 x 96.660 um
   * - ``drp_switch``
     - 256.014 x 54.000 um
     - 258.174 x 56.160 um
   * - ``civet_drp``
     - 426.816 x 284.040 um
     - 427.680 x 285.120 um (aspect 1.500)

The slice's SRAMs stand in one row along its far edge from the front end, mirrored in pairs so that each pair's pins face a shared channel. The logic band faces the front end. Codes enter on the front-end edge in its west part and records leave on that edge in its east part. The south slices are the same master mirrored in X.

The front end's eight pools sit in the middle of its length, so that the crossbar outputs for the north slices (north edge) and the south slices (south edge) lie within about 100 um of them. Lane inputs enter from the west. Its pins for a slice lie opposite that slice's input pins.

Top regions
~~~~~~~~~~~

The top places the two north slices, the front end and the two south slices in a column of three rows against a west strip of 21.6 um, so that the slices' east edges stand at x = 370.764 um. The width that the 3:2 outline adds goes to the west strip and the east region. The west strip holds the input stage beside the stream pins; at 10.8 um the placer spread the input stage into the north and south strips, and setup missed by 1.26 ns at placement. The east region, 56.9 um wide over the full height, holds the top's own logic next to its pins: the record FIFOs and output retiming of lanes 0 to 3 in its north half and of lanes 4 to 7 in its south half, and the register block and chunk sequencer at its north end, under the AXI4-Lite pins. The region east of the front end (x 279.8 to 370.8 um, y 114.5 to 170.6 um) is a logic region too, not a channel. It joins the east region and holds the clock hub, the nets between the north and south halves, and the top logic that the placer puts next to the record pins of ``u_slice1`` and ``u_slice3``, which face it across the channels (the FIFOs of lanes 2, 3, 6 and 7).

.. list-table::
   :header-rows: 1

   * - region
     - size
     - area
   * - east region
     - 56.9 x 284.0 um
     - 16,170 um2
   * - east of the front end
     - 91.0 x 56.2 um
     - 5,110 um2
   * - west strip
     - 21.6 x 284.0 um
     - 6,140 um2
   * - top's cells (third routed top, after the tree stage)
     -
     - about 5,200 um2

The channels are kept for wires. The north channel (10.8 um) and the south channel (11.3 um) run the full length of the slices, from the west strip to x = 370.764 um, and the channels between the two slices of a row are 12.0 um wide. Each channel gets a placement blockage in the floorplan script, so the global placer puts no cell in it. The blockage turns soft after global placement, so that repeaters and clock buffers that a wire through a channel needs can still be legalized there. The targets check reports the cell area inside each channel.

Track demand through the north channel, where it is highest (between x = 190 and 280 um): the 164 record nets of ``u_slice0``, about 10 control nets and the clock trunk, about 180 nets in all, besides the scan nets of the chains that leave at the channel's ends. The channel has 280 horizontal tracks on M2, 225 on M4 and 168 on M6, about 500 after the global router's adjustment of 0.25, so the demand is about a third. The south channel carries the same for ``u_slice2``. A partition chain's two ports stand at the end of the channel that its partition's pin edge faces, on the west or the east edge, whichever is nearer to its partition pin, between the stream or record pins there (``flow/civet_drp/scan_pins.tcl``). The channels between the slices of a row hold no row (each is 12 um wide, and a row beside a partition needs 14 um), so no repeater can stand on a net that runs up one; the first pin plan put these ports on the north and south edges over those channels, and its closing round kept 48 pins over the slew limit and 18 scan outputs short of setup on such nets (``runs/civet_drp_eco_1.rst``). Earlier still, with every scan pin on the south edge, a repair buffer of a north chain was legalized south of the front end, and the incremental global route of its net ended with overflow.

Pins per edge:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer and pitch
     - span
   * - west
     - 291 (stream); 8 (input stage's chains); 104 (chains at the channels' west ends)
     - M4, 0.384 um (chains between the stream pins)
     - 112 um, centred on the front end; chains 12.6 um and 26.4 um, centred on the south and north channels
   * - east
     - 656 (record lanes), 5 (clocks, resets, chunk end); 56 (east region's chains); 72 (chains at the channels' east ends)
     - M4, 0.288 um (clocks 0.768 um; chains at the channels' ends between the record pins)
     - 94.5 um for each half, moved off its channel's centre as far as needed to leave the middle 4 um to the five clock and reset pins (north half y 144.6 to 239.0 um, south half 46.1 to 140.6 um)
   * - north
     - 106 (AXI4-Lite)
     - M5, 0.192 um
     - 20 um at the north-east corner
   * - south
     - 1 (``scan_en``)
     - M5
     - under the channel between the south slices

Partitions route on M1 to M6 and the top on M1 to M7. M7 is vertical, so nothing at the top crosses a partition from east to west. East-west top wiring uses the two channels, and north-south top wiring was planned on M7 over the partitions. As built, global routing gives M7 no capacity over a partition (``runs/civet_drp_clock_feeds.rst``), so no top wire crosses one: a net between the north and south halves goes through the region east of the front end or through the west strip. The chip's DMA fabric takes every third M7 track over the whole outline, which the top blocks by script for signals and supplies alike.

Power
-----

Partitions have M1 and M2 rails, M5 and M6 straps, and macro grids over their SRAMs. Their supply pins are their M6 straps. The top's supply pins are its M7 straps, a VSS and a VDD strap on every pair of unreserved tracks over the whole core (every third track stays the DMA fabric's). They join every partition M6 pin that they cross by V6. Outside the partitions they come down to the rails of the top's own cells as a partition's grid does: M6 straps of 0.288 um and M5 straps of 0.12 um every 5.4 um, with via stacks from M5 to the rails. The M5 and M6 straps keep 1 um off each partition's outline and stop short of the top's own M5 pins.

A single-track strap per net every 5.376 um (12.5 ohm/um) could carry neither a partition's current nor the top's own. The third routed top read 33.3% at the middle of the front end, and about 19% with the front end's current spread over its pins (``runs/civet_drp_ir_1.rst``). The fourth, with the dense straps over the partitions only, read 40.3% in the east region, whose record FIFOs hung on those single straps (``runs/civet_drp_route_4.rst``). Dense M7 leaves the top no M7 for signals, which costs little, since the top routes no signal over a partition and used 0.1% of M7 elsewhere.

The 3% static IR limit is split as 1.5% for the top, to the partition pins, and 1.5% inside each partition, because the drops add. A partition's IR run feeds it over its M6 straps, which the top's M7 straps join on every unreserved track pair. The top's run takes the chip's supply mesh above it as M8 straps every 43.2 um, which join each M7 strap where they cross it, so the feed points are those crossings (``scripts/power_sources.py`` writes them into the top's sign-off configuration). The solver has nodes on a strap only at its vias and silently drops a feed point that holds none, so each point stands on the strap's V6 via nearest to the crossing, at most 2.7 um from it. IR runs take 3 mW for each ``fakeram_256x64`` and 2 mW for each ``fakeregfile_64x64``, accessed every cycle.

Timing budgets
--------------

Sign-off runs at SS 0.63 V 100 C with 5% OCV on cells and nets, and hold also at FF. The SRAMs have typical-only Liberty views, so sign-off derates them by 10%, and every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0
   * - setup uncertainty
     - 27 ps
     - 27 ps
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - max transition, data
     - 160 ps
     - 110 ps
   * - max transition, clock
     - 80 ps
     - 80 ps

At the top ports the stream and its ready take 410 ps of the period outside the block, the record lanes and their ready 360 ps, and AXI4-Lite 900 ps of ``cfg_clk``. Every partition port is driven by a flop and captured by a flop. A partition output is budgeted as its clock-to-output path plus a buffer, and a partition input as its setup path. The rest of the period belongs to the top's wire between them.
