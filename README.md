# Civet-DRP

Civet-DRP is the dictionary-remapping partitioner of a data-lake ingest accelerator. It takes eight 32-bit dictionary codes per cycle on a 256-bit AXI4-Stream, hashes each code to one of 128 partitions, gives it a dense local code that restarts in every chunk, and returns an 80-bit record for it on one of eight valid/ready record lanes. It is built in ASAP7 at 1.1 GHz in three levels: the top `civet_drp`, the front-end switch `drp_switch` and the remap slice `drp_slice`, which the top places four times. The block has 40 SRAMs.

![civet_drp routed](runs/civet_drp_final.png)

The picture is the fourth routed top (`runs/civet_drp_route_4.rst`): the west strip with the input stage, the two north slices, the front end, the two south slices mirrored in X, plain channels between them, and the east region with the record FIFOs, the register block and the sequencer.

## Targets and results

Figures that rest on the SRAMs' typical-only views (timing to and from the macros, power, IR drop) are estimates. Each figure names the run that made it. The partitions' figures come from `make signoff` on a clean checkout of commit `48d6bef` (`runs/make_signoff_1.rst`), and the front end's slew from its third closing round (`runs/drp_switch_eco_4.rst`). The top's come from the fourth routed top, built with the top's make targets on the working tree of commit `8531ad1` and signed off with `signoff run signoff/civet_drp.toml --record`, whose ir group and the groups after it had not ended when this was written (`runs/civet_drp_route_4.rst`).

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput, 2,048-beat chunks | at least 7.0 codes per cycle | 7.153 | bench `workload` |
| latency without contention | at most 15 cycles | 13 | bench `latency` |
| performance model, planned | 7.2 codes per cycle | 7.143, mean of six seeds; 7.153 on the bench's own stream, equal to the bench | `runs/perf_model.rst` |
| slice setup, SS, 909 ps | slack at least 0 | +8.6 ps (estimate) | slice sign-off in `make signoff` |
| slice hold, FF | slack at least 0 | +5.2 ps | slice sign-off |
| front-end setup, SS | slack at least 0 | +8.45 ps (estimate) | third closing round, `runs/drp_switch_eco_4.rst` |
| front-end hold, FF | slack at least 0 | +6.03 ps | third closing round |
| top setup, SS | slack at least 0 | register to register passes; output setup -50.8 ps on 13 scan outputs | top sign-off, `runs/civet_drp_route_4.rst` |
| top hold | slack at least 0 | -10.1 ps at SS (3 endpoints), -14.0 ps at FF (116) | top sign-off |
| top port skew | at most 45 ps | 88.4 ps, 5 of 1,430 port registers over | top sign-off |
| max transition, data | 160 ps | slice: none over; front end: none over (151.0 ps); top: 114 pins up to 338.8 ps on scan links and ports | sign-off of each level |
| max transition, clock | 80 ps | slice 76.3 ps; front end 68.4 ps; top 75.5 ps, every pin at SS, TT and FF in both modes | own clock-slew check |
| SLVT share | at most 35% per level | 21.3% slice, 18.7% front end, 4.5% top | own targets check |
| hold buffers | under 10% of cell area | 3.2% slice, 4.9% front end, 3.12% top | own targets check |
| static IR drop | 1.5% per level | slice and front end pass (estimates); top: 40.3% on VDD at the top's own cells in the east region (estimate) | sign-off of each level |
| utilization | slice 52%, front end 46% | 52.3%, 46.3% | own targets check |
| top outline | 3:2 | 427.680 x 285.120 um, 1.500 | outline check in CI |
| plain channels | at most 12 um, wires only | 10.8 to 11.99 um; 8 to 34 logic cells in four channels of the top | own targets check |
| scan chains | at most 300 flops | 180 slice, 189 front end, 255 top; one chain of the top forks | own targets check |
| DRC and LVS | no marker beyond a stock block's | slice and front end pass; top: LVS passes; 6 routing and 9 DRC markers, all on the clock trunk's double-width wire | sign-off of each level |
| line and branch coverage | at least 90% | passes at every level | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | slice 27 and 19, front end 27 and 18, top passes | sign-off `mutants` |

## Status

The design is not signed off. The RTL was frozen at commit `dd0daaf`, and from then on an RTL change needs a reason from a report, a review or a failing test. One such change followed: the front end's branch for two matches of one queue in one cycle was proved unreachable and removed (design review R9), so the front end's databases in the runs above predate it and are rebuilt by the next `make signoff`. The outlines are in the plan's Floorplan section (slice 168.588 x 96.660 um, front end 258.174 x 56.160 um, top 427.680 x 285.120 um).

What is closed:

- the specification, the models, the RTL of every level at full size, and the testbench; the performance model now follows the RTL and agrees with the bench;
- `make signoff` runs end to end from a clean checkout (commit `48d6bef`, about 3 hours 5 minutes with `THREADS=14`, `runs/make_signoff_1.rst`); it now also builds the hand-off views and runs the B0 steps, which have not been run in it;
- the slice: SIGNOFF PASS after its closing ECO, and its own checks pass;
- the front end: its third closing round, routed incrementally with every clock wire unchanged, clears the 13 slew pins; its sign-off on that round passed every layout and timing check, and failed only on the RTL comparison once the RTL change above had landed (`runs/drp_switch_eco_4.rst`);
- the top's floorplan (3:2, plain channels), its grid and its clock distribution: the trunk's taps stay within 15 ps of their estimates once routed, and every clock pin of the top is under 80 ps.

What is open, each with its figure in `signoff/pending`:

- the top (fourth routed top): output setup, hold and slew on the scan ports and scan links and the stream inputs, port skew of 88.4 ps, 6 routing and 9 DRC markers on the clock trunk's double-width wire (the rule is changed to minimum width and not yet run), a static IR drop of 40.3% at the top's own cells in the east region, whose grid is single-track M7 straps every 5.376 um over the rails (an estimate), and a fault in its netlist: `scan_out[3]` has two drivers, one chain forks, and equivalence finds 9 registers of lane 0 that differ, whose cause was not found;
- flat timing across the levels fails on scan paths into the partitions in the functional mode (-248.5 ps) and on hold at FF (-12.1 ps);
- the own targets and scan-shift checks of the top (channel cells and the forked chain);
- the B0 ECO: its constraints, configurations, count of touched instances and the slice's round are written, and the slice's round was judged before detailed routing (1.74% of instances touched); no B0 database exists yet.

Known weaknesses:

- No top wire crosses a partition: global routing gives M7 no capacity over a block-class master, and the M7 tracks over the partitions now carry supply straps.
- Sign-off's ir check puts each partition's whole power on one node at the middle of its pins, so the top reads about 6% at the front end's middle whatever its grid (an estimate of our own with the current spread over the pins gives 0.74%, `runs/civet_drp_ir_1.rst`).
- The top's clock trunk takes the clock to about 620 ps at SS, and about 390 ps of each path between a partition and a top register lies below the hub, where OCV counts.
- An incremental ECO route holds every kept wire, which peaked at 26 GB on the front end, so two such rounds side by side do not fit in this machine's memory.
- The top's chain reorder by clock doubles the chain wire (18.7 to 36.2 mm) now that the tree is balanced.
- Mutants survive in every draw: at the top the top bits of 64-bit counters, the sticky row-wrap flag (2^24 beats in one chunk) and one bit of a hash row; in the slice a high row-index bit, an unread partition field of a window entry and one bit of a hash row; in the front end an input FIFO clock-gate pin, the crossbar code while its valid is low, an arbiter mask bit and two allocator signals stuck at 1.
- The top's scan stitching script repeats part of the partitions' script.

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
