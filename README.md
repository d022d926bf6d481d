# Civet-DRP

Civet-DRP is the dictionary-remapping partitioner of a data-lake ingest accelerator. It takes eight 32-bit dictionary codes per cycle on a 256-bit AXI4-Stream, hashes each code to one of 128 partitions, gives it a dense local code that restarts in every chunk, and returns an 80-bit record for it on one of eight valid/ready record lanes. It is built in ASAP7 at 1.1 GHz in three levels: the top `civet_drp`, the front-end switch `drp_switch` and the remap slice `drp_slice`, which the top places four times. The block has 40 SRAMs.

![civet_drp routed](runs/civet_drp_final.png)

The picture is the top after its fourth closing round (`runs/civet_drp_eco_3.rst`): the west strip with the input stage, the two north slices, the front end, the two south slices mirrored in X, plain channels between them, and the east region with the record FIFOs, the register block and the sequencer; the cells east of the front end are the top's own logic and its closing rounds' hold buffers. The partitions' scan ports stand at the channels' ends on the west and east edges.

## Targets and results

Figures that rest on the SRAMs' typical-only views (timing to and from the macros, power, IR drop) are estimates. Each figure names the run that made it. The partitions' first figures in each row come from the fourth `make signoff`, on a clean checkout of commit `ca1b169` with an empty HOME, in which both partitions were built, closed and signed off with the current make targets (SIGNOFF PASS) and their own checks passed (`runs/make_signoff_4.rst`); the fifth, on a clean checkout of `98e6513` on a machine with empty build folders, gave the same partitions' keys and the same figures (`runs/make_signoff_5.rst`), and the sixth, on a clean checkout of `3ac64bc` on a new machine, the same figures again (`runs/make_signoff_6.rst`). Neither run closed the top. The top's rows and the B0 rows rest on the earlier partitions, whose own figures follow in the same rows. Those earlier slice figures come from the second `make signoff` on a clean checkout of commit `2dfb6d5`, fast-forwarded to `6576dfe` while the partitions built (`runs/make_signoff_2.rst`). The front end's come from its four closing rounds on the routed database of that run, made by its make targets outside `make signoff` at commits `e87ae11` to `b01a047`, and its sign-off at `b01a047` with its recorded figures of the next commit (`runs/drp_switch_eco_5.rst`). The top's come from its four closing rounds on the fifth routed top, made by its make targets outside `make signoff` with the scripts of `b227757` to `4a8e4f4`, and from its sign-off with the scripts of `4a8e4f4` (`runs/civet_drp_eco_2.rst`, `runs/civet_drp_eco_3.rst`). The slice's B0 figures come from its two B0 rounds and B0 sign-off with the scripts of `79f59d4` (`runs/drp_slice_b0_3.rst`), the front end's from its five B0 rounds and B0 sign-off with the scripts of `87d41c2` (`runs/drp_switch_b0_4.rst`), each made by its make target outside `make signoff`, and both were signed off again with B0's patch of the RTL's checks at `18a126e`. The top's B0 figures come from its three B0 rounds, made by the commands of `make top-eco-b0` outside `make signoff` with the settings of `74ef493` (first round), `2046e6c` and `27061e8`, and from its B0 sign-off and own checks with the scripts of `253a840`, the targets check of `03ffd9c` (`runs/civet_drp_b0_2.rst`). No `make signoff` from a clean checkout has finished (`runs/make_signoff_3.rst`).

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput, 2,048-beat chunks | at least 7.0 codes per cycle | 7.153 | bench `workload`, every sign-off |
| latency without contention | at most 15 cycles | 13 | bench `latency` |
| performance model, planned | 7.2 codes per cycle | 7.143, mean of six seeds; 7.153 on the bench's own stream, equal to the bench | `runs/perf_model.rst` |
| slice setup, SS, 909 ps | slack at least 0 | +12.4 ps (estimate); +12.1 ps for the slice inside the top's and the B0 rows | `make_signoff_4`, SIGNOFF PASS; `make_signoff_2` |
| slice hold, FF | slack at least 0 | +3.9 ps; +5.4 ps for the slice inside the top's and the B0 rows | `make_signoff_4`; `make_signoff_2` |
| front-end setup, SS | slack at least 0 | +3.5 ps (estimate); +11.1 ps for the front end inside the top's and the B0 rows | `make_signoff_4`, SIGNOFF PASS; `drp_switch_eco_5` |
| front-end hold, FF | slack at least 0 | +5.9 ps; +5.3 ps for the front end inside the top's and the B0 rows | `make_signoff_4`; `drp_switch_eco_5` |
| top setup, SS | slack at least 0 | +12.5 ps (estimate), both modes; flat timing with every partition inside +4.4 ps | `civet_drp_eco_3`; own flat-timing check |
| top hold | slack at least 0 | +10.9 ps at SS, +3.1 ps at FF, both modes; flat +4.1 ps at FF | `civet_drp_eco_3`; own flat-timing check |
| top port skew | at most 45 ps | passes (clocks group) | `civet_drp_eco_3` |
| max transition, data | 160 ps | none over at any level | `make_signoff_2`; `drp_switch_eco_5`; `civet_drp_eco_3` |
| max transition, clock | 80 ps | slice 67.5 ps and front end 70.8 ps (`make_signoff_4`); top 74.5 ps after its fourth closing round; every pin at SS, TT and FF in both modes | own clock-slew check |
| SLVT share | at most 35% per level | 21.3% slice, 17.1% front end (`make_signoff_4`), 4.3% top | own targets check |
| hold buffers | under 10% of cell area | 3.21% slice, 5.33% front end (`make_signoff_4`), 9.92% top (8,153 buffers after its fourth closing round) | own targets check |
| static IR drop | 1.5% per level | slice 0.43%, front end 0.94%, B0 slice 0.43% (estimates); top 0.63% VDD, 0.75% VSS by the own check (estimates), sign-off's ir pending: see Status | sign-off `ir`; own `ir_top` check |
| utilization | slice 52%, front end 46% | 52.3% slice, 45.3% front end (`make_signoff_4`) | own targets check |
| top outline | 3:2 | 427.680 x 285.120 um, 1.500 | outline check in CI |
| plain channels | at most 12 um, wires only | 10.8 to 11.99 um; only repeaters, taps, fill and 76 boundary registers in them | own targets check, `civet_drp_eco_3` |
| scan chains | at most 300 flops | 180 slice, 189 front end, 255 top; 23,741 of 23,741 top flops on unbroken chains | own targets check |
| DRC and LVS | no marker beyond a stock block's | pass at every level, the top with the final partitions' layouts inside | sign-off of each level |
| line and branch coverage | at least 90% | passes at every level | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | slice 27 and 19, front end 90% and 90%, top 90% and 85% | sign-off `mutants` |
| B0 slice: hold uncertainty 10 ps, transition 110 ps, at most 4% touched, setup at least 0 | SIGNOFF PASS against `signoff/drp_slice_b0.toml` | setup +7.1 ps (estimate), hold +0.6 ps, no pin over 110 ps, 409 instances touched (2.5%), clock and supply nets unchanged | `drp_slice_b0_3` |
| B0 front end: the same | SIGNOFF PASS against `signoff/drp_switch_b0.toml` | setup +7.1 ps (estimate), hold +0.9 ps, no pin over 110 ps, 1,006 instances touched (3.1%), clock and supply nets unchanged; own checks pass (clock slew 64.5 ps, SLVT 20.2%, hold buffers 5.63%) | `drp_switch_b0_4` |
| B0 top: the same, the slice in all four placements | every group of `signoff/civet_drp_b0.toml` passes | every group but `ir` passes (SIGNOFF PARTIAL, `ir` pending as at A0): setup +9.0 ps at SS (estimate), hold +0.5 ps at FF, no pin over 110 ps, 299 instances touched by sign-off's count (293, 0.73%, by the project's), clock and supply nets unchanged; flat timing with every partition inside setup +1.8 ps, hold +1.1 ps; clock slew 74.5 ps, SLVT 4.8%, hold buffers 9.93% | `civet_drp_b0_2`; own checks |

## Status

The design is not signed off. The slice and the front end give SIGNOFF PASS for A0 from the fourth and fifth `make signoff` on a clean checkout (`runs/make_signoff_4.rst`, `runs/make_signoff_5.rst`), and the earlier ones for A0 and for B0. The top passes every check of its sign-off but the static IR drop for A0 and for B0; that check stays pending with a 'tool:' reason, so both its verdicts are SIGNOFF PARTIAL. These databases were made by earlier versions of their make targets outside `make signoff`; the current targets differ (below). No `make signoff` from a clean checkout has finished: a run on commit `18a126e`, the first whose steps resume, stopped short at the front end's closing rounds (`runs/make_signoff_3.rst`). The RTL was frozen at commit `dd0daaf`, and from then on an RTL change needs a reason from a report, a review or a failing test. Two such changes followed: at `5da87c6` the front end's branch for two matches of one queue in one cycle was proved unreachable and removed (design review R9), and at `78b795a` the input stage registers `last_taken`, so that `s_axis_tready` stays low one more cycle after a TLAST handshake (design review C1). Every database of the table and every hand-off view (A0 written at `9903cf6`, B0 at `b0dc6c6`) implements the RTL of `5da87c6`, without the second change; only the top's base flow run at `3f81e4a` (below) has it. B0 changes the RTL's own checks, which no synthesis reads, by a patch in `eco/` (see the B0 items below). The outlines are in the plan's Floorplan section (slice 168.588 x 96.660 um, front end 258.174 x 56.160 um, top 427.680 x 285.120 um).

What is closed:

- the specification, the models, the RTL of every level at full size, and the testbench; the performance model follows the RTL and agrees with the bench;
- the slice: SIGNOFF PASS in `make_signoff_2`, with its closing round routed incrementally, and its own checks pass;
- the front end: SIGNOFF PASS after four closing rounds (`runs/drp_switch_eco_5.rst`), with its own clock-slew, targets, scan-shift and scan-input checks passing;
- the top after four closing rounds (`runs/civet_drp_eco_2.rst`, `runs/civet_drp_eco_3.rst`): the partitions' scan ports moved to the channels' ends, where repeaters can stand on their nets; sign-off (every group but `ir`) passes, among them slack (setup +12.5 ps, hold +3.1 ps), electrical, clocks (port skew), routing, DRC and LVS with the final partitions inside, levels, equivalence, the RTL comparison, the gate-level benches, coverage, mutants and goals; its own clock-slew (74.5 ps), targets (SLVT 4.3%, hold buffers 9.92%), scan-shift (120 chains, 23,741 flops) and flat-timing checks pass;
- B0 of the slice: its two rounds touch 409 instances and keep its clock and supply nets, and its B0 sign-off gives SIGNOFF PASS (`runs/drp_slice_b0_3.rst`), again with the B0 checks' patch (`runs/civet_drp_b0_2.rst`); its own targets, clock-slew, scan-shift and scan-input checks pass on it;
- B0 of the front end: five rounds touch 1,000 instances (3.04% by the project's count, 1,006 by sign-off's) and keep its clock and supply nets; each round after the first repairs what the one before left on its routed wires and routes the nets of its markers again, and the fifth leaves no pin over 110 ps; its B0 sign-off gives SIGNOFF PASS (`runs/drp_switch_b0_4.rst`), again with the B0 checks' patch, and its own targets, clock-slew, scan-shift and scan-input checks pass on it;
- B0 of the top: three rounds touch 293 instances (0.73%) and keep its clock and supply nets; the second moves a repair buffer of the first from under a clock leaf's wire and the third buffers eight lane inputs that flat timing read short; its B0 sign-off passes every group but `ir` (SIGNOFF PARTIAL, as at A0: setup +9.0 ps, hold +0.5 ps), and its own flat-timing (the slice in all four placements), clock-slew, targets and scan-shift checks pass (`runs/civet_drp_b0_2.rst`); `make handoff REVISION=b0` wrote the B0 views of every level from these databases;
- `make signoff` resumes: each step that completes leaves a stamp keyed on the content of its inputs, and a later run takes the steps that passed under the same key from their stamps (`flow/signoff.mk`, tested in CI).

What was made again after commit `70a85f5`, with the current make targets (not yet through `make signoff`):

- the ECO stage reads the routed wires before its SDC, so that the ports' budgets count from the register that sign-off picks, and removes no buffer in setup repair inside the global router's session, where GRT-0703 had stopped the front end's second round (`runs/drp_switch_eco_6.rst`);
- the slice's closing round on the base database of the third `make signoff`: SIGNOFF PASS, setup +12.4 ps (estimate), hold +3.9 ps (`runs/drp_slice_eco_2.rst`);
- the front end's closing rounds, now two, each routing every wire again on its guides, with no named instance: the ECO stage moves the far clock sink, pulls the slow split buffers and puts a repeater on the long data wire that sign-off of a first run read over their limits. Its sign-off gives SIGNOFF PASS, setup +3.5 ps (estimate), hold +5.9 ps, and its own clock-slew (70.8 ps), targets, scan-shift and scan-input checks pass (`runs/drp_switch_eco_6.rst`);
- the top of the current base flow, routed (setup -17.4 ps, hold -4.8 ps at FF as sign-off reads them), and its first closing round (setup -13.0 ps after its whole-level route); its second round does not close it: three runs read -12.9 ps, a stop on RSZ-0074, and -14.8 ps, since repair reads the nets that it splits across the top from placement, far shorter than their routes; the base and the first round also leave the east clock group's leaf buffer inputs at 81.4 and 83.0 ps at SS, over the clock-slew check's 80 ps (`runs/civet_drp_eco_4.rst`). These ran on the views of the earlier partitions;
- the slice's B0 rounds on its new A0 database: the first read setup -8.9 ps, hold -0.3 ps at FF and 55 pins over 110 ps after its route (both in the fifth and sixth `make signoff`), and -10.1 ps with 49 pins over after its mending passes, on an SRAM write-data path through two hold buffers and two wire buffers, all of regular threshold voltage; the second, which first swaps the drivers of slow nets to SLVT and repairs on the routed wires, read setup +6.7 ps, hold +1.2 ps at FF and no pin over 110 ps after its route (`runs/make_signoff_6.rst`). Its router check, views and B0 sign-off waited for the route lock behind the top's route and had not run when this status was written. The front end's B0 rounds have not run on the new A0 databases. The top's B0 rounds have not run on a new A0 database. The top's B0 rounds now name no instance: the third takes its hold pins from the flat-timing check of the second;
- the top's closing rounds now give the registers at the ends of their worst setup paths a later clock (useful skew, `flow/civet_drp/eco_skew.tcl`): one or two BUFx4 cells at the clock pin of each register under 5 ps whose outputs have 100 ps to spare, up to 32 registers, with its clock kept within 40 ps of its clock's mean, inside the 45.45 ps of port skew that sign-off allows; they also pull clock buffers over 75 ps of input slew toward their driver and put an SLVT repeater halfway along a long wire from a fast driver before repair. On the first round's database of the current base flow, the second round read setup -12.9 ps without these steps and -1.0 ps with them after its route; a third round with the same settings read -0.8 ps, since another register of the input stage came short each time, and a third round that takes every register under 5 ps (11 of them) read setup +5.8 ps, hold +3.0 ps and no slew pin over after its route, and +5.77 ps in an analysis session that reads the SPEF and then the SDC as sign-off does, with no clock input over 74 ps at SS. That round's route left 11 routing violations, and its router check and mending passes were not run (`runs/civet_drp_eco_5.rst`, on the views of the earlier partitions). `make top-eco` now runs three rounds;
- the top's closing rounds also move each register on a port path whose clock comes over 40 ps after its clock's mean to the nearest clock leaf of the same ungated tree within 40 um that reads within 30 ps of the mean (`eco_port_skew_moves` in `flow/civet_drp/eco_skew.tcl`): sign-off read port skew 53.9 ps (limit 45.45 ps) at `g_lane[4].u_lane.in_data[23]` on the third round above, and three of 1,428 port registers over the limit were already so on the routed base. In an analysis session on that base the moves took `m_rec_data[38]`'s register from 48.5 to 7.6 ps and found no such leaf within 40 um of the two input registers of lane 4 in the south channel (54.0 and 54.7 ps). A register with no such leaf is now driven, with its leaf's input, by an SLVT BUFx4f of its own beside it: on the tree database of the fifth `make signoff`'s top, lane 4's `in_data[19]` register went from 47.5 to 12.3 ps in that session's timing, before its new wires were estimated (`runs/civet_drp_eco_5.rst`); no round with the moves has been routed;
- make: each level's A0 and B0 rounds stand in make files of their own (`flow/LEVEL/eco.mk`, `flow/LEVEL/eco_b0.mk`); a level's closing rounds have a key that leaves out its B0 rounds, and the top's base flow and closing rounds keys leave out the step graph, so that work on B0 or on the graph rebuilds nothing that it reads; the top takes the route lock only from its global route on, and the front end's B0 rounds wait for the top's base flow;

What is open, each with its figure in `signoff/pending` where sign-off judges it:

- the top's static IR drop: sign-off still models each partition as one node. Its ir group on the fourth round, run apart, read 14.59% on VDD at 332 mW in its solver, and its post-processing did not end, in an hour in one run and in four hours in another with signoff 1.6d on 2026-12-27; the pending row keeps its 'tool:' reason, and the own check `scripts/signoff/ir_top.tcl`, which spreads each partition's power over its V6 joins, reads 0.63% on VDD and 0.75% on VSS on the fourth round (estimates). `make signoff` runs the top's sign-off without its `ir` group for that reason, and the own check in its place;
- the top's closure. On the views of the earlier partitions its third round read setup +5.8 ps with the useful-skew edit (above). On the new partitions, in the fifth `make signoff`, the routed base read -26.1 ps at `u_sequencer.state[2]` from `s_axis_tlast`, a path from the stream pins on the west edge across the whole top to the sequencer in the east region, and its rounds were stopped as not converging (`runs/make_signoff_5.rst`); a placement region and moves after global placement did not take that path away (`runs/civet_drp_place_5.rst`). The input stage now registers `last_taken` beside the stream pins (design review C1), and every input-stage register that captures from the stream pins stays in the west strip after global placement (C2). In the sixth `make signoff` the first of these alone left three `lanes_taken` registers beside the sequencer (global route -113.3 ps); with both, the top's base flow, run by its make targets at `3f81e4a` beside that run, read -24.2 ps after placement and -74.6 ps after global route's repair, at one endpoint: `s_axis_tready` from `CONTROL.ENABLE` (`u_regs.enable`), a transfer from `cfg_clk` to `core_clk` across the top whose `cfg_clk` path arrives 120 ps after the `core_clk` one (669.1 against 549.6 ps at SS), against the plan's padding of `cfg_clk` to the `core_clk` registers, and whose 500 um route is buffered at about 1.4 ps/um. Its detailed route left no violation, and the flow's final report read setup -20.87 ps (TNS -105.4 ps, 21 endpoints, the worst from `s_axis_tvalid` to the input stage's beat number), 139 hold endpoints (to -23.1 ps, shift paths among them, which the closing rounds repair), and five pins over 160 ps, three of them at 404 ps (`runs/make_signoff_6.rst`). Its closing rounds had just started when this status was written, and no sign-off has run on it. The fix at the cause is the padding of `cfg_clk`'s root; it was not made. Then the B0 rounds of every level on the new A0 databases;
- `make signoff` from a clean checkout, which no run has finished: the fourth (`runs/make_signoff_4.rst`), the fifth (`runs/make_signoff_5.rst`) and the sixth (`runs/make_signoff_6.rst`) built, closed and signed off both partitions with their own checks passing; the fourth ended with its machine in the top's detailed route, the fifth routed the top and stopped its closing rounds as above, and the sixth stopped the top's base flow at its global route (C2 above) and the front end's B0 step, so that the route lock stayed free for the slice's B0 rounds and the top;
- release 1.0, which waits for that run.

Known weaknesses:

- An incremental ECO route holds the kept wires near its nets as obstructions, which took the router to 26 GB on the front end and 42 GB on the slice in its stubborn-tile passes; the route therefore ends after its 5th iteration, and mending passes take the markers that stay. On the front end's third round such passes moved the markers from one net to the next without clearing them once the second round's nets were included, and its fourth round routed every wire again. On special nets instead, the held wires cost 8 GB but the router ignored corner spacing, end-of-line and even shorts against them.
- The check after a round (`flow/lib/eco_check.tcl`) names more markers than sign-off's routing check (67 against 18 on the slice's first B0 round): sign-off leaves out the false markers that a bare router check reports at its tiles' edges, and this check does not.
- Sign-off's ir solver has nodes on an M7 strap only at its vias and drops a feed point that holds none without a word; the top's feed points therefore stand on the nearest V6 via, up to 2.7 um from the M8 crossing (`scripts/power_sources.py`).
- Without the chain reorder the top needs 8,153 hold buffers after its fourth closing round (9.92% of its cell area, against the 10% target), which leaves little room for B0's larger hold uncertainty: the B0 top has 9.93%.
- Repair in an incremental global-routing session stopped with GRT-0703 (no route segment at a pin position) on routed databases; on the front end it came in the pass of setup repair that removed its first buffer, and with buffer removal left out of such sessions the front end's second round and the top's second round ran without it (`runs/drp_switch_eco_6.rst`, `runs/civet_drp_eco_4.rst`). The cause inside the global router was not read, so the error is avoided, not explained.
- The ECO stage's long-hop step buffers every hop over its limit, functional nets that met their limits too; on one path across the top that cost about 20 ps, which the later rounds took back.
- Until `9dadbf2` the ECO stage read its SDC before the routed wires, so the register that `at_mean_arrival` keeps as the ports' reference was picked on wireless timing: on the front end its clock came 44 ps after the one that sign-off picks, and every input's hold read 44 ps too well (`runs/drp_switch_eco_6.rst`). The signed-off databases of the table were made before that fix; the top's hand-made rounds named the input-port hold pins that sign-off read short for that reason.
- The front end's B0 route, with about 30,000 held wires as obstructions, took 27.7 GB and was killed once for memory beside the top's sign-off. The router's first stubborn-tile pass took one B0 route to 44.5 GB alone on the machine and killed another at 49 GB, so the front end's B0 routes end after their 6th iteration; mending passes on the front end diverged (markers on routed nets 75, 47, 91, 252, with the pins over 110 ps rising from 156 to 262), so its B0 rounds have none, and each next round routes the marked nets again with its own. The top's incremental route grew past 22 GB on 4 threads and on 2, and took about 11 minutes an iteration on 2.
- Each ECO round raises the slew of some nets that it does not touch, by a few ps, through the new wires beside them: the front end's B0 needed five rounds for the last nets.
- The top's clock trunk takes the clock to about 640 ps at SS, and about 390 ps of each path between a partition and a top register lies below the hub, where OCV counts.
- Until `scripts/signoff/common.tcl`, `layouts.py` and `scan_shift.sh` stopped taking the base flow's database where a level's closing rounds had written none, the top's clock-slew and targets checks passed in the fifth `make signoff` on the routed base after its closing rounds were stopped (`runs/make_signoff_5.rst`); run again so, all three checks fail on the missing database.
- Mutants survive in every draw: at the top the top bits of 64-bit counters, the sticky row-wrap flag (2^24 beats in one chunk) and one bit of a hash row, and among the control mutants (sign-off's draw on the RTL of `78b795a`, 17 of 20 caught) the read strobe in the logic of two 64-bit counters' high words (stuck at 1 and inverted, which a bench would see only once a low word carries into the high one between two reads) and an inverted `!room_two` in `u_slice1`'s bank choice; in the slice a high row-index bit, an unread partition field of a window entry and one bit of a hash row; in the front end an input FIFO clock-gate pin, the crossbar code while its valid is low, an arbiter mask bit and two allocator signals stuck at 1.
- The top's scan stitching script repeats part of the partitions' script.
- A partition's timing view gives each output one clock-to-output arc, its latest, so the ECO stage's own timing and sign-off with the views read hold on paths from a partition's outputs too well: after the top's second B0 round they read about +22 ps at five lane inputs behind `u_slice0` that flat timing read at up to -0.65 ps. Flat timing is the judge there: the top's third B0 round, as now written, takes its hold pins from the flat-timing check of the second, which on that database lists the same eight lane inputs that the hand-made round had buffered; the rounds as now written have not run on an A0 top.
- The A0 RTL's own checks (`checks_armed` in the slice, its FIFO and window, and the front end's lanes) arm on any cycle of reset, and the reset synchronizer can give one to three such cycles from its own random start; the A0 databases pass the three random starts of their gate-level runs, but another draw can trip a check before the first full reset. B0 patches the checks (`eco/b0_checkers.patch`) and leaves the A0 RTL as it is.
- Each of the top's B0 rounds' settings files repeats most of the one before it.
- The top's first B0 round's route reached 47.8 GB, the machine's whole memory, in the router's stubborn-tile pass; the make target's rounds now end their route before it. The router's check after the top's incremental second closing round took 28.5 GB in its own session.
- Repair estimates a net that it adds or splits from placement, which reads a net that crosses the top as its straight distance while its route goes round the partitions: on the top of the current base flow, five slew buffers alone took the worst setup slack from -14.3 to -1.0 ps in repair's own timing, and the first round's repair read +3.7 ps where its route read -13.0 ps. Estimating from the global routes instead stopped at once with RSZ-0074 (a net's global route reached 1 of its 22 pins). The top's second round keeps 25 ps of setup margin for it.
- The useful-skew edit is bounded by the port skew: a register on a port path can take only as much later clock as keeps it within 40 ps of its clock's mean, and the base flow's tree leaves some port registers over the limit on its own. The port-skew moves reach only leaves within 40 um, and the two south-channel input registers of lane 4 had none on the earlier base.
- In the top's first closing round (whole-level route) setup repair's first move removed the repeater that the long-data-wire step had just put halfway along the 161 um last wire to `u_sequencer.state[2]`, taking the worst slack from -6.4 to -40.4 ps in repair's own timing, and kept it (`runs/make_signoff_5.rst`); only the rounds that route incrementally leave buffers in place.
- The useful-skew edit gave 32 input-stage registers a later clock in the same round; hold repair then found 416 endpoints, and setup repair strung rebuffers on the tkeep nets that those registers share with the ones that kept their clock, which read down to -35.7 ps after the route. Skewing registers that capture from ports costs hold on shared input nets; the edit does not weigh that.
- The port-skew step's window (40 ps) is set for `core_clk` and also applies to `cfg_clk`, whose limit is 5% of its 1,818 ps period; it took the `cfg_clk` reset synchronizer's first stage (64.4 ps) without need.
- Routing the whole front end globally again in a round (`eco_global_route`) laid its clock leaves again badly: one leaf of 12 sinks reached 55 fF and 189.5 ps of slew, and setup read -102 ps; the front end's rounds keep the global router's guides. The top's first round routes globally again: its east clock group's leaf buffer inputs read up to 83.0 ps at SS after it, against 81.4 ps on the routed base and the 80 ps of the clock-slew check (an analysis session; `runs/civet_drp_eco_4.rst`).

## Using it

The tools the project needs are the installed `signoff` command (the sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, and `rumur` from Debian for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: benches of every level, mutants, the slice through global placement with its checks, early sign-off of every level, the four-state simulation |
| `make slice-place`, `make switch-place` | a partition from RTL to a placed database under `build/` |
| `make top-place` | the top on views of the partitions |
| `make slice-gds`, `make switch-gds` | a partition to its routed database and GDS (variant `base`) |
| `make slice-eco`, `make switch-eco` | the closing ECO rounds on the routed partition (one for the slice; two for the front end, `a0_1` then `a0`, each routing every wire again), each with the router's check in a session of its own and up to three mending passes, to the variant `a0` and its GDS; the A0 rounds of each level stand in its own `flow/LEVEL/eco.mk`, its B0 rounds in `flow/LEVEL/eco_b0.mk` |
| `make slice-views FLOW_VARIANT=a0` | the views of a partition for the top (LEF, Liberty and SPEF per corner, netlist) |
| `make top-synth`, `make top-gds` | the top on the partitions' views, to its routed database and GDS |
| `make handoff REVISION=a0` (or `b0`) | the hand-off views of every level for chip integration under `build/handoff/a0/` (or `b0/`): routed database and GDS, LEF, netlist, Liberty and SPEF per corner (one corner per session) and the SDC of both modes; both are steps of `make signoff` |
| `make top-eco` | the top's three closing ECO rounds (`a0_1`, which repairs and routes the whole top again, then `a0_2` and `a0`, which repair again on the wires of the round before and route only the nets that they change; each gives the registers of the slowest paths a later clock within the port skew), a step of `make signoff` |
| `make model` | the reference model self-test and both Murphi models |
| `make model-perf` | the performance model over chunk lengths |
| `make model-bench` | the testbench's workload run and the performance model on its beats, which must agree within 0.02 codes per cycle |
| `make formal` | the proof that no queue of the front end is matched twice in one cycle |
| `make slice-eco-b0`, `make switch-eco-b0`, `make top-eco-b0` | the B0 rounds of a level on its A0 database (two for the slice, `b0_1` then `b0`; five for the front end, `b0_1` to `b0_4` then `b0`, without mending passes; three for the top, `b0_1`, `b0_2` then `b0`, the third buffering the hold endpoints that the flat-timing check reads short on the second), each with its check and the count of instances touched since A0 |
| `make eco-rtl` | B0's patch of the RTL's own checks (`eco/b0_checkers.patch`) applied to a copy in `build/eco/rtl`, which the B0 sign-off configurations read (`designs/*_b0.json`); a step of `make signoff` before each B0 sign-off |
| `make signoff` | every level from a clean checkout to GDS, the sign-off of each level and the project's own checks, as a graph of steps run three at a time (`THREADS` is the machine's share: each partition builds with half of it); each level builds in two steps, its base flow and then its closing rounds with its views. Each step that completes leaves a stamp under `build/checks/stamps` with the key of its inputs (`scripts/signoff_key.sh`: the content of the tracked files, `THREADS` and the tool versions; a partition's key leaves out the other levels' files, a base flow's key every closing and B0 round, and a level's closing rounds' key its B0 rounds), and a later `make signoff` takes a step that passed under the same key from its stamp, marked "(resumed)", unless a step that it depends on ran again; `SIGNOFF_FRESH=1` runs every step |

The documents are in `doc/`: the plan with its floorplan and clocking (`doc/plan.rst`), the interface (`doc/interface.rst`) and the design review (`doc/design_review.rst`). Run records are in `runs/`.
