Civet-DRP integration notes
===========================

Civet-DRP is one hard block, ``civet_drp``, with a die of 427.680 x 285.120 um in ASAP7. It holds the front end ``drp_switch`` (``u_switch``) and four placements of the slice ``drp_slice`` (``u_slice0`` to ``u_slice3``). Both partitions are hardened on their own and handed over with the top, so that the chip can time and check every level. The partitions route on M1 to M6 and the top on M1 to M7. The chip's DMA fabric runs over the block on every third M7 track.

The block is not signed off. The open items stand at the end of this note with their figures. Every figure names the run that made it. Figures that rest on the SRAMs' typical-only views (timing to and from the macros, power and IR drop) are estimates.

Partitions at the top
---------------------

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - orientation
     - lower-left corner
     - pin edge
   * - ``u_slice0``, ``u_slice1``
     - ``drp_slice``
     - R0
     - (21.600, 181.440), (202.176, 181.440) um
     - south, facing the front end
   * - ``u_switch``
     - ``drp_switch``
     - R0
     - (21.600, 114.480) um
     - west for beats, north and south for the slices
   * - ``u_slice2``, ``u_slice3``
     - ``drp_slice``
     - MX
     - (21.600, 6.480), (202.176, 6.480) um
     - north, facing the front end

The partitions are placed LOCKED. The north channel is 10.80 um wide, the south channel 11.34 um and the channels between the slices of a row 11.988 um. The west strip (21.6 um) holds the stream input stage, and the east region (56.9 um over the full height) holds the record FIFOs, the register block and the chunk sequencer.

Pins
----

Every signal pin is a FIRM rectangle of 0.024 x 0.192 um, on M4 on the west and east edges and on M5 on the north and south edges, centred on a track at 0.012 + 0.048 k um. The positions below are pin centres from the die's lower-left corner. The partitions' were read from their routed databases (variant ``a0``) and agree with their pin scripts. The top's scan ports follow the scan pin plan (``flow/civet_drp/scan_pins.tcl``): each partition chain's ports stand at the end of the channel that its partition faces, on the edge nearer to its partition pin, between the stream or record pins; the top's second closing round moved them there from the north and south edges of its first floorplan. The other top pins were read from the routed database (variant ``base``). Pins are frozen for B0, so the same tables hold for both revisions.

civet_drp
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 6 46 8 20 12

   * - edge
     - layer
     - signals, from south to north or west to east
     - pins
     - span
     - pitch
   * - west
     - M4
     - scan chains 0 to 3 of the input stage (``scan_in`` and ``scan_out`` alternating)
     - 8
     - y 81.612 to 84.300 um
     - 0.384 um
   * - west
     - M4
     - stream, lane 7 first and lane 0 last, each lane's 32 ``s_axis_tdata`` bits then its 4 ``s_axis_tkeep`` bits, with ``s_axis_tvalid``, ``s_axis_tlast`` and ``s_axis_tready`` after lane 4 (y 141.996 to 142.764 um)
     - 291
     - y 86.700 to 198.060 um
     - 0.384 um
   * - west
     - M4
     - scan chains of the south channel's west end, between the stream pins: 88 to 103 (``u_slice2``) and 104 (``u_slice3``), ``scan_in`` and ``scan_out`` of each chain next to the other
     - 34
     - y 102.684 to 115.260 um
     - 0.384 um, offset 0.192 um from the stream pins
   * - west
     - M4
     - scan chains of the north channel's west end, between the stream pins: 32 to 49 (front end), 56 to 71 (``u_slice0``) and 72 (``u_slice1``)
     - 70
     - y 162.972 to 189.372 um
     - 0.384 um, offset 0.192 um from the stream pins
   * - east
     - M4
     - scan chains 4 to 31 of the east region
     - 56
     - y 1.980 to 17.820 um
     - 0.288 um
   * - east
     - M4
     - record lanes 7 to 4, each as ``m_rec_ready[j]``, ``m_rec_data[80j+79:80j]``, ``m_rec_valid[j]``
     - 328
     - y 46.092 to 140.268 um
     - 0.288 um
   * - east
     - M4
     - scan chains of the south channel's east end, between the record pins: 105 to 119 (``u_slice3``)
     - 30
     - y 104.700 to 113.052 um
     - 0.288 um, offset 0.144 um from the record pins
   * - east
     - M4
     - ``core_rst_n``, ``core_clk``, ``cfg_rst_n``, ``cfg_clk``, ``m_rec_chunk_done``
     - 5
     - y 141.036 to 144.108 um
     - 0.768 um
   * - east
     - M4
     - record lanes 3 to 0, as above
     - 328
     - y 144.540 to 238.716 um
     - 0.288 um
   * - east
     - M4
     - scan chains of the north channel's east end, between the record pins: 50 to 55 (front end) and 73 to 87 (``u_slice1``)
     - 42
     - y 170.028 to 181.836 um
     - 0.288 um, offset 0.144 um from the record pins
   * - north
     - M5
     - AXI4-Lite, in the order AW, W, B, AR, R
     - 106
     - x 405.324 to 425.484 um
     - 0.192 um
   * - south
     - M5
     - ``scan_en``
     - 1
     - x 196.092 um
     -

That is 1,299 signal pins. Chain ``k`` uses ``scan_in[k]`` and ``scan_out[k]``. The chain order and polarity are given with the netlist.

drp_switch
~~~~~~~~~~

The die is 258.174 x 56.160 um.

.. list-table::
   :header-rows: 1
   :widths: 8 6 46 8 20 12

   * - edge
     - layer
     - signals
     - pins
     - span
     - pitch
   * - west
     - M4
     - for lanes 0 to 7 ``beat_keep[i]`` then ``beat_code[32i+31:32i]``, followed by ``beat_valid``, ``beat_index[23:0]`` and ``beat_credit``
     - 290
     - y 14.172 to 41.916 um
     - 0.096 um
   * - north
     - M5
     - codes for ``u_slice0``, banks ``g`` = 0 and 1, each as ``xbar_valid[g]``, ``xbar_code[32g+31:32g]``, ``xbar_row[27g+26:27g]``, ``xbar_credit[g]``
     - 122
     - x 4.812 to 51.276 um
     - 0.384 um
   * - north
     - M5
     - ``core_clk``, ``core_rst``, ``scan_en``
     - 3
     - x 174.012 to 174.780 um
     - 0.384 um
   * - north
     - M5
     - codes for ``u_slice1``, banks 2 and 3
     - 122
     - x 185.388 to 231.852 um
     - 0.384 um
   * - north
     - M5
     - ``scan_in[23:0]``, ``scan_out[23:0]``, one pair per chain
     - 48
     - x 6.444 to 251.868 um
     - about 10.6 um between pairs
   * - south
     - M5
     - codes for ``u_slice2``, banks 4 and 5
     - 122
     - x 4.812 to 51.276 um
     - 0.384 um
   * - south
     - M5
     - codes for ``u_slice3``, banks 6 and 7
     - 122
     - x 185.388 to 231.852 um
     - 0.384 um

That is 829 signal pins. The code pins of each slice stand exactly opposite that slice's own code pins, in the same order and at the same pitch, so the top's wires across the channels are straight.

drp_slice
~~~~~~~~~

The die is 168.588 x 96.660 um. Every pin is on the south edge on M5. In ``u_slice2`` and ``u_slice3``, which are mirrored in X, the same pins stand on the north edge at the same x.

.. list-table::
   :header-rows: 1
   :widths: 54 8 24 14

   * - signals
     - pins
     - span
     - pitch
   * - codes, banks ``b`` = 0 and 1, each as ``xbar_valid[b]``, ``xbar_code[32b+31:32b]``, ``xbar_row[27b+26:27b]``, ``xbar_credit[b]``
     - 122
     - x 4.812 to 51.276 um
     - 0.384 um
   * - ``core_clk``, ``core_rst``, ``ctl_epoch_advance``, ``ctl_done``, ``scan_en``
     - 5
     - x 83.340 to 84.876 um
     - 0.384 um
   * - records, banks 0 and 1, each as ``rec_valid[b]``, ``rec_data[80b+79:80b]``, ``rec_credit[b]``
     - 164
     - x 116.556 to 163.500 um
     - 0.288 um
   * - ``scan_in[15:0]``, ``scan_out[15:0]``, one pair per chain
     - 32
     - x 6.252 to 162.444 um
     - about 10.4 um between pairs

That is 323 signal pins.

Clocks
------

``core_clk`` runs at 909 ps. ``cfg_clk`` runs at 1,818 ps and must be divided by two from ``core_clk`` outside the block with rising edges aligned at the two ports. The SDC declares it as a clock generated from the ``core_clk`` port, so transfers between the domains are timed and have no synchronizer. The skew between the two ports outside the block belongs to the chip. In shift mode both ports carry the same 100 MHz clock in phase, with ``scan_en`` at 1. The partitions have ``core_clk`` only. ``cfg_clk`` clocks the register block and its reset synchronizer, and its tree of 238 sinks is built inside the east region.

Port budgets are counted from the mean clock arrival at the registers of each clock, which the SDC reads from the built tree. To the chip the ports therefore behave as if the block were clocked with an insertion delay equal to that mean. Port skew is the spread of the port registers around it.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 40 26

   * - level
     - clock
     - pin
     - insertion delay
     - run
   * - ``drp_slice``
     - ``core_clk``
     - south, x 83.340 um
     - shortest and longest clock tree path of the timing view: SS 196.8 and 247.3 ps (mean 222 ps), TT 150.2 and 194.3 ps, FF 122.6 and 165.9 ps
     - A0 views of ``make signoff`` at ``48d6bef`` (``runs/make_signoff_1.rst``)
   * - ``drp_switch``
     - ``core_clk``
     - north, x 174.012 um
     - latest register clock arrival SS 251.4 ps, TT 193.0 ps, FF 161.0 ps, with 53.9 ps of skew (sign-off of the fourth closing round)
     - the views of the fourth closing round (``runs/drp_switch_eco_5.rst``)
   * - ``civet_drp``
     - ``core_clk``
     - east, y 141.804 um
     - mean arrival at the registers SS 529.0 ps, TT 399.7 ps, FF 327.1 ps; port skew 33.3 ps against 45 ps
     - sign-off of the fourth closing round (``runs/civet_drp_eco_3.rst``)
   * - ``civet_drp``
     - ``cfg_clk``
     - east, y 143.340 um
     - mean arrival at the registers SS 594.7 ps, TT 449.3 ps, FF 368.2 ps
     - sign-off of the fourth closing round (``runs/civet_drp_eco_3.rst``)
   * - ``civet_drp``
     - ``core_clk``
     - east, y 141.804 um
     - at SS, every flop group and partition register balanced on global routes to 619 to 630 ps, within 11 ps
     - tree stage of run 4 (``runs/civet_drp_place_4.rst``)
   * - ``civet_drp``
     - ``cfg_clk``
     - east, y 143.340 um
     - padded by 17 stages to 623 ps at SS, to meet the ``core_clk`` registers
     - tree stage of run 4 (``runs/civet_drp_place_4.rst``)

The partition figures come from the Liberty timing models (``min_clock_tree_path`` and ``max_clock_tree_path`` of the rising edge). The tree stage log of the fourth routed top itself reads 625 to 649 ps after its balance on global routes. No ``cfg_clk`` figure of that top was recorded. The trunk measured about 1 ps per um of wire, so a path between a partition register and a top register loses about 45 ps to the 5% OCV (the plan, Top clock distribution).

Every clock pin at every level is held to 80 ps of slew. The top's fourth closing round reads 74.5 ps at worst over SS, TT and FF in both modes (``runs/civet_drp_eco_3.rst``), as the fifth routed top did (``runs/civet_drp_route_5.rst``). The A0 slice reads 63.9 ps (``runs/make_signoff_2.rst``), and the front end passed the same check in ``make signoff`` (``runs/make_signoff_1.rst``).

M7 and the DMA fabric
---------------------

M7 is vertical, with tracks at 0.016 + 0.064 k um. Every track with k divisible by 3 belongs to the chip's DMA fabric over the whole outline. The top's grid script puts a routing obstruction of the full height on each of them (2,228 tracks) before any strap is built, so the reservation holds for supplies and signals alike. The obstruction is half a wire wide, which still stops any wire on the track.

The top uses the other two tracks of each triple for its supply straps alone: a VSS strap on k = 1 and a VDD strap on k = 2 of every pair between reserved tracks, over the whole core, 4,446 straps in all. They are the top's supply pins. Over a partition they join its M6 straps by V6 vias; elsewhere M6 straps of 0.288 um and M5 straps of 0.12 um every 5.4 um bring them down to the rails of the top's own cells. No top signal wire uses M7, and global routing of the fifth routed top gave M7 no capacity (``runs/civet_drp_route_5.rst``). No top wire crosses a partition.

Supplies and IR drop
--------------------

Every level has the supply nets ``VDD`` and ``VSS``. The specification allows a static IR drop of 3% per rail. Because the drops of the levels add, the plan gives 1.5% to the top, up to the partition pins, and 1.5% to each partition. IR analysis takes 3 mW for each ``fakeram_256x64`` and 2 mW for each ``fakeregfile_64x64``, accessed every cycle. The top's analysis feeds its grid from the chip's supply mesh, taken as M8 straps every 43.2 um from y = 21.6 um, where they cross the M7 straps. The top's IR figures assume that mesh.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 30 16

   * - level
     - supply pins
     - share
     - measured (estimates)
     - run
   * - ``drp_slice``
     - 18 M6 straps per net, 0.288 um wide, x 1.080 to 167.508 um, one pair every 5.4 um
     - 1.5%
     - 0.43%
     - ``runs/drp_slice_signoff_1.rst``, and the A0 slice's ir check passed in ``make signoff`` (``runs/make_signoff_1.rst``)
   * - ``drp_switch``
     - 10 M6 straps per net, 0.288 um wide, x 1.080 to 257.094 um, one pair every 5.4 um
     - 1.5%
     - 0.94% with its pins held ideal
     - the front end's own sign-off run, as quoted in ``runs/civet_drp_ir_1.rst``
   * - ``civet_drp``
     - the M7 straps of the section above, 0.032 um wide
     - 1.5%
     - 0.63% on VDD and 0.75% on VSS with each partition's power spread over its joins; sign-off's model, with each partition on one node, is open (``signoff/pending``)
     - ``scripts/signoff/ir_top.tcl`` on the fifth routed top (``runs/civet_drp_route_5.rst``)

The top joins each partition's M6 straps with V6 vias wherever an M7 strap crosses them. Sign-off's ir check counts each partition with the power of its own run (front end 83.88 mW, slice 56.66 mW, estimates) and puts it on one node at the middle of the partition's pins, so it takes in the drop inside the partition's own M6 straps. The feed points stand on the V6 via of each strap nearest to an M8 crossing, at most 2.7 um from it, since the solver drops a point that holds none of its nodes.

Timing views
------------

``make handoff REVISION=a0`` (or ``b0``) writes the views of every level into ``build/handoff/REVISION/LEVEL/`` from the routed databases that the builds left, and builds nothing. For A0 it takes the partitions' variant ``a0``. The top's A0 database is the result of its closing round. For B0 it takes the variant ``b0`` of every level. The top's timing views are made on the partitions' views of its own build.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``6_final.odb``, ``6_final.gds``
     - routed database and GDS
   * - ``LEVEL.lef``
     - abstract (``write_abstract_lef -bloat_occupied_layers``), written in the slow session
   * - ``LEVEL.v``
     - netlist without physical-only cells, written in the slow session
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model of the functional mode under the revision's constraints, with propagated clocks and without driving cells
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics extracted in the session of that corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc`` (B0: ``LEVEL.func.b0.sdc``, ``LEVEL.shift.b0.sdc``)
     - constraints of both modes

.. list-table::
   :header-rows: 1

   * - corner
     - cells
   * - slow
     - SS, 0.63 V, 100 C
   * - typical
     - TT, 0.70 V, 25 C
   * - fast
     - FF, 0.77 V, 0 C

Each corner is written in a session of its own. With several corners loaded, ``write_timing_model`` gives every view the slow clock-to-output, which would hide hold misses at the top. The kit has one set of extraction rules, so the three SPEF files of a level carry the same wires and only the cells differ between corners. The Liberty models cover the functional mode only, so shift mode must be timed on the netlist and SPEF with the shift SDC. Sign-off times setup and hold in both modes at SS and FF with 5% OCV on cells and nets, checks slew at SS, TT and FF, and derates the SRAMs by 10% because their views are typical only.

.. list-table::
   :header-rows: 1
   :widths: 10 16 22 12 40

   * - mode
     - ``core_clk``
     - ``cfg_clk``
     - ``scan_en``
     - budgets outside the top
   * - func
     - 909 ps
     - generated, divided by 2 (1,818 ps)
     - 0
     - ``s_axis_*`` 410 ps, ``m_rec_*`` 360 ps, ``s_axil_*`` 900 ps on ``cfg_clk``, ``scan_in`` and ``scan_out`` 450 ps, ``scan_en`` 0
   * - shift
     - 10,000 ps
     - generated, divided by 1, in phase
     - 1
     - scan ports 4,000 ps, functional ports as in func

Both modes take uncertainties of 27 ps for setup and 5 ps for hold (10 ps in B0), a limit of 160 ps on data transitions (110 ps in B0) and 80 ps on clock paths, a BUFx4_ASAP7_75t_R driving every input and 4 fF on every output. Each reset port has a bound of 909 ps without clock latency to its synchronizer and no hold check. In the functional mode the paths into the partitions' ``scan_in`` pins are false, because with ``scan_en`` at 0 no flop reads them, and shift mode times them. Each partition keeps 300 ps of the period on its own side of a boundary, so every partition boundary port has 582 ps outside in both modes and the top's wire between two partition flops gets 282 ps. The partitions' scan ports have 5,000 ps outside in shift mode.

The SDC files source the sign-off command's ``sdc.tcl`` from its installation (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which measures the mean register arrival on the loaded layout. A reader without that file must replace the reference of the port delays. Read the parasitics before the SDC: ``at_mean_arrival`` keeps the register that it picks as the reference, and picked without the routed wires, on the front end, it took one whose clock arrived 44 ps after the one picked with them (``runs/drp_switch_eco_6.rst``).

What exists today:

- ``make handoff REVISION=a0`` was run at ``9903cf6`` on the A0 databases of every level: the slice's ``a0`` (``runs/make_signoff_2.rst``), the front end's fourth closing round (``runs/drp_switch_eco_5.rst``) and the top's fourth closing round (``runs/civet_drp_eco_3.rst``). They were made by their make targets outside ``make signoff``.
- Every delivered database, A0 and B0, implements the RTL of ``5da87c6`` (B0's patch of the RTL's own checks aside, which no synthesis reads). The RTL has changed once since: from ``78b795a`` the top's input stage registers ``last_taken``, so that ``s_axis_tready`` stays low one more cycle after a TLAST handshake; no delivered database has that change.
- The partitions' B0 databases give SIGNOFF PASS against their B0 configurations, and the top's passes every group of its B0 configuration but ``ir`` (``runs/drp_slice_b0_3.rst``, ``runs/drp_switch_b0_4.rst``, ``runs/civet_drp_b0_2.rst``). ``make handoff REVISION=b0`` wrote the B0 views of every level from them at ``b0dc6c6``. They were made by their make targets outside ``make signoff``.
- ``make signoff`` does not rebuild these databases. On a clean checkout of ``18a126e`` its front end's second closing round stopped on GRT-0703 (``runs/make_signoff_3.rst``). The partitions' closing rounds have since been made again on the current ECO stage (``runs/drp_slice_eco_2.rst``, ``runs/drp_switch_eco_6.rst``), and the top's rounds were written for its current base flow but do not close it yet (``runs/civet_drp_eco_4.rst``); no ``make signoff`` has run with them.

B0
--

B0 keeps every A0 constraint and changes two values, which each level's B0 SDC sets after sourcing the A0 file of the same mode.

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - max transition, data
     - 160 ps
     - 110 ps
   * - setup uncertainty, clock transition, port budgets, derates
     - as above
     - unchanged

The floorplan, macros, pins, power grid and clock tree are frozen. The B0 sign-off configurations start from each level's A0 database and keep ports, pins, pin order, outline, logic and clock tree. A count of our own compares the two databases, counts each instance once without fillers and taps, and fails over 4% or when a macro, a supply wire or a clock net has changed. The B0 goals are setup WNS of zero or better and at most 658 touched instances in the slice (of 16,466), 1,314 in the front end (of 32,870) and 1,607 at the top (of 40,199), each count without fillers and taps. A B0 level therefore keeps the A0 LEF, supply pins and clock pins, and only its netlist, Liberty, SPEF, SDC and GDS change.

State of B0 by level:

- Slice. Two rounds (``make slice-eco-b0``) touch 409 instances (2.5%) and keep every clock and supply net. B0 sign-off gives SIGNOFF PASS: setup +7.1 ps at SS, hold +0.6 ps at FF, no data pin over 110 ps (``runs/drp_slice_b0_3.rst``).
- Front end. Five rounds (``make switch-eco-b0``) touch 1,000 instances (3.04%; sign-off counts 1,006) and keep every clock and supply net. B0 sign-off gives SIGNOFF PASS: setup +7.1 ps, hold +0.9 ps, no data pin over 110 ps, power 83.8 mW (estimate) (``runs/drp_switch_b0_4.rst``).
- Top. Under the B0 constraints the A0 top has 560 data pins over 110 ps at SS and 5 endpoints short of hold at FF by up to 1.9 ps, behind the scan_in ports and two top registers, with setup +12.5 ps (sign-off's slack and electrical groups). Three rounds (``make top-eco-b0``) touch 293 instances (0.73%) and keep every clock and supply net; the second moves one repair buffer from under a clock leaf's wire and the third buffers eight lane inputs that flat timing read short. B0 sign-off passes every group but ``ir``: setup +9.0 ps at SS (estimate), hold +0.5 ps at FF, no data pin over 110 ps, port skew 33.5 ps, power 332.1 mW (estimate); flat timing with every partition inside reads setup +1.8 ps and hold +1.1 ps, the slice in all four placements (``runs/civet_drp_b0_2.rst``).
- The B0 sign-off configurations read the RTL through ``designs/*_b0.json``, whose RTL's own checks carry B0's patch (``eco/b0_checkers.patch``, applied by ``make eco-rtl``); the checks are left out of synthesis, so the netlists are the same as with the A0 RTL.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - item
     - figure
     - run
   * - top IR drop
     - sign-off's model of each partition as one node; its ir group on the first closing round read 2.28% on VDD without the front end's power and then did not end; its ir group on the fourth closing round read 14.59% on VDD in its solver and did not end; our own check reads 0.63% on VDD and 0.75% on VSS on the fourth closing round (estimates)
     - ``runs/civet_drp_eco_1.rst``, ``runs/civet_drp_route_5.rst``
   * - hand-off views
     - A0 written by ``make handoff REVISION=a0`` from the databases of the slice's ``a0``, the front end's fourth round and the top's fourth round; B0 written by ``make handoff REVISION=b0`` from every level's B0 database; neither from a ``make signoff``
     - ``runs/civet_drp_eco_3.rst``, ``runs/civet_drp_b0_2.rst``
   * - B0
     - the partitions' B0 databases give SIGNOFF PASS against their B0 configurations and the top's passes every group but ir; a ``make signoff`` does not rebuild them yet, and the top's B0 rounds name instances and pins of its hand-made A0 database
     - ``runs/civet_drp_b0_2.rst``, ``runs/make_signoff_3.rst``
   * - performance model
     - 7.143 codes per cycle on average over six generator seeds (7.089 to 7.195) against the 7.2 planned. The required 7.0 holds, and the testbench measures 7.153
     - ``runs/perf_model.rst``
