# Civet-DRP

Civet-DRP is the dictionary-remapping partitioner of a data-lake ingest accelerator. It takes eight 32-bit dictionary codes per cycle on a 256-bit AXI4-Stream, hashes each code to one of 128 partitions, gives it a dense local code that restarts in every chunk, and returns an 80-bit record for it on one of eight valid/ready record lanes. It is built in ASAP7 at 1.1 GHz in three levels: the top `civet_drp`, the front-end switch `drp_switch` and the remap slice `drp_slice`, which the top places four times. The block has 40 SRAMs.

![civet_drp routed](runs/civet_drp_final.png)

The picture is the third routed top, built by `make signoff` from a clean checkout of commit `48d6bef` (`runs/make_signoff_1.rst`): the two north slices, the front end with the top's register block and record logic east of it, and the two south slices, mirrored in X.

## Targets and results

Figures that rest on the SRAMs' typical-only views (timing to and from the macros, power, IR drop) are estimates. Each figure names the run that made it. The sign-off figures below come from `make signoff` on a clean checkout of commit `48d6bef` (`runs/make_signoff_1.rst`); earlier runs were made on the working tree just before the commit that records them, so `runs/runs.csv` shows their commit as uncommitted. This table and the status below were last brought up to date in the commit that changed them last.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput, 2,048-beat chunks | at least 7.0 codes per cycle | 7.153 | bench `workload` |
| latency without contention | at most 15 cycles | 13 | bench `latency` |
| performance model, planned | 7.2 codes per cycle | 7.19, mean of six seeds, with a window rule the RTL lacks | `runs/perf_model.rst` |
| slice setup, SS, 909 ps | slack at least 0 | +8.6 ps (estimate) | slice sign-off in `make signoff`, `runs/make_signoff_1.rst` |
| slice hold, FF | slack at least 0 | +5.2 ps | slice sign-off |
| front-end setup, SS | slack at least 0 | +8.5 ps (estimate) | front-end sign-off in `make signoff` |
| front-end hold, FF | slack at least 0 | +6.0 ps | front-end sign-off in `make signoff` |
| top setup, SS | slack at least 0 | -1,249.5 ps on the third routed top, routed without global-route repair | top sign-off, `runs/civet_drp_route_3.rst` |
| top hold | slack at least 0 | -686.7 ps at SS, -617.5 ps at FF | top sign-off, `runs/civet_drp_route_3.rst` |
| max transition, data | 160 ps | slice: none over; front end: 13 pins up to 166.2 ps; top: 918 pins up to 3.263 ns | sign-off of each level in `make signoff` |
| max transition, clock | 80 ps | slice 76.3 ps; front end 68.4 ps; top 1,602.8 ps at a feed repeater of the balance step, 298 pins over | own clock-slew check in `make signoff` |
| SLVT share | at most 35% per level | 21.3% slice, 18.7% front end, 4.7% top | own targets check in `make signoff` |
| hold buffers | under 10% of cell area | 3.2% slice, 4.9% front end, 3.21% top | own targets check in `make signoff` |
| static IR drop | 1.5% per level | slice passes (estimate); front end passes (estimate); top 33.3% on VDD near the middle of the front end (estimate) | sign-off of each level in `make signoff` |
| utilization | slice 52%, front end 46% | 52.3%, 46.3% | own targets check |
| plain channels | at most 12 um | 10.8 to 11.99 um | own targets check |
| scan chains | at most 300 flops | 180 slice, 189 front end, 243 top | own targets check |
| DRC and LVS | no marker beyond a stock block's | slice passes; front end passes; third routed top passes (sign-off's deck on 227 of the 1,131 windows that it draws) | sign-off of each level in `make signoff` |
| line and branch coverage | at least 90% | passes at every level | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | slice 27 and 19, front end 26 and 18, top passes | sign-off `mutants` |

## Status

The design is not signed off. The RTL was frozen at commit `dd0daaf`, and from then on an RTL change needs a reason from a report, a review or a failing test. The outlines fixed at the freeze are in the plan's Floorplan section (slice 168.588 x 96.660 um, front end 258.174 x 56.160 um, top 381.888 x 285.120 um).

What is closed:

- the specification, the models, the RTL of every level at full size, and the testbench;
- `make signoff` runs end to end from a clean checkout: on commit `48d6bef` it rebuilt every level to GDS, ran the sign-off of each and the project's own checks, in about 3 hours 5 minutes with `THREADS=14` (`runs/make_signoff_1.rst`);
- the slice: its closing ECO (`make slice-eco`, variant `a0`) gives SIGNOFF PASS, and the project's clock-slew, targets, scan-shift and scan-input checks pass on it;
- the front end: its closing ECO in two rounds (`make switch-eco`) gives SIGNOFF OPEN with one item, 13 data pins up to 166.2 ps against 160 ps; its own checks pass. Two trials of a third round did not close it (`runs/drp_switch_eco_3.rst`).

What is open, each with its figure in `signoff/pending`:

- the top: the third routed top, from `make signoff`, has no routing violation, and its global route no overflow. Equivalence, the RTL comparison, the gate-level benches, power and structure now pass on it, as do DRC, LVS and the rest but the items below. Its sign-off in `make signoff` ended SIGNOFF FAIL, because the pending rows of the second top no longer applied and its first power figure had not been recorded; with the rows rewritten, its whole sign-off run again with `--record` on the same databases ends SIGNOFF OPEN, 24 checks passed (`runs/civet_drp_route_3.rst`). Open on it: setup -1,249.5 ps and hold -686.7 ps at SS, port skew 609.1 ps against 45 ps, 918 data pins over the slew limit, and a static IR drop of 33.3% near the middle of the front end (an estimate), whose cause in the top's grid was not read.
- the top's clock tree. Its balance step works on placement estimates, and after routing the feeds of the partition pins and far branches are far longer than estimated: global routing gives M7 no capacity over a partition while its master is of class BLOCK, so feeds between the channels go round the partitions, and feeds along the channels detour because the channels' horizontal tracks are taken (`runs/civet_drp_clock_feeds.rst`). This gives the skew, the hold misses and 298 clock pins over 80 ps (up to 1,602.8 ps). A trial with feeds laid round the partitions brought the pins within 31 ps of their estimates at global route but left the channel detours; it is not in the flow.
- flat timing across the levels (`scripts/signoff/flat_timing.tcl`) fails on the third top with setup -1,249.5 ps and hold -686.7 ps at SS, from the same cause; the own clock-slew check fails there too, and the scan-shift check passes on all 120 chains.
- the B0 ECO, which starts from signed-off A0 databases.

Known weaknesses:

- The plan's north-south top wiring on M7 over the partitions does not happen: global routing gives M7 no capacity over a block-class master. Typed CORE for the route, M7 opens, with overflow at the front end's west pins (`runs/civet_drp_clock_feeds.rst`).
- The top's global route is run without repair (`SKIP_INCREMENTAL_REPAIR` in `flow/civet_drp/config.mk`), since its hold repair could not mend misses that come from the clock tree; slew is repaired at the tree stage on placement estimates only.
- The RTL comparison of the second routed top found `u_regs.s_axil_bresp[1]` without a partner and an unnamed register `_42425_` in its netlist, whose input is a decode of the next write address; on the third top, built without the chain reorder's fault, the comparison passes, and why the two went together was not found.
- Mutants survive in every draw: at the top the top bits of 64-bit counters, the sticky row-wrap flag (2^24 beats in one chunk) and one bit of a hash row; in the slice a high row-index bit, an unread partition field of a window entry and one bit of a hash row; in the front end the branch for two matches of one queue in one cycle (lines 71 to 74 of `rtl/drp_switch_lane.sv`), which no input reaches because a lane takes at most one grant per allocation and which is therefore logic without a function, an input FIFO clock-gate mutant that the credit protocol hides, and the crossbar code while its valid is low, which the specification leaves free.
- The performance model reaches 7.2 codes per cycle only with one more beat of input credit and a window write rule that the RTL does not have, while the RTL bench measures 7.153 on the same workload.
- Incremental detailed routing in the closing ECO stops on pins of untouched nets (DRT-1231), also when the nets of every cell near the change are routed again, so each ECO round routes the whole partition again on its guides, which takes 30 to 40 minutes and moves slack by up to 50 ps.
- The top's global routes may end with overflow after repair (`flow/civet_drp/route.tcl`), since its incremental routes stopped on GRT-0232; the first route of the balanced tree ends with none.
- The top's scan stitching script repeats part of the partitions' script.
- The top is 1.34 wide for each unit of height rather than 3:2 (design review DR13).

## Using it

The tools the project needs are the installed `signoff` command (the sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, and `rumur` from Debian for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: benches of every level, mutants, the slice through global placement with its checks, early sign-off of every level, the four-state simulation |
| `make slice-place`, `make switch-place` | a partition from RTL to a placed database under `build/` |
| `make top-place` | the top on views of the partitions |
| `make slice-gds`, `make switch-gds` | a partition to its routed database and GDS (variant `base`) |
| `make slice-eco`, `make switch-eco` | the closing ECO on the routed partition, to the variant `a0` and its GDS |
| `make slice-views FLOW_VARIANT=a0` | the views of a partition for the top (LEF, Liberty and SPEF per corner, netlist) |
| `make top-synth`, `make top-gds` | the top on the partitions' views, to its routed database and GDS |
| `make handoff REVISION=a0` | the hand-off views of every level for chip integration under `build/handoff/a0/`: routed database and GDS, LEF, netlist, Liberty and SPEF per corner (one corner per session) and the SDC of both modes; a step of `make signoff` |
| `make top-eco` | the top's closing ECO round (variant `a0`); written, not yet run |
| `make model` | the reference model self-test and both Murphi models |
| `make model-perf` | the performance model over chunk lengths |
| `make model-bench` | the testbench's workload run and the performance model on its beats, which must agree within 0.02 codes per cycle |
| `make formal` | the proof that no queue of the front end is matched twice in one cycle |
| `make slice-eco-b0` | the slice's B0 round on its A0 database (variant `b0`), with the count of instances touched |
| `make signoff` | every level from a clean checkout to GDS, the sign-off of each level and the project's own checks, as a graph of steps run three at a time (`THREADS` is the machine's share: each partition builds with half of it) |

The documents are in `doc/`: the plan with its floorplan and clocking (`doc/plan.rst`), the interface (`doc/interface.rst`) and the design review (`doc/design_review.rst`). Run records are in `runs/`.
