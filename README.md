# Civet-DRP

Civet-DRP is the dictionary-remapping partitioner of a data-lake ingest accelerator. It takes eight 32-bit dictionary codes per cycle on a 256-bit AXI4-Stream, hashes each code to one of 128 partitions, gives it a dense local code that restarts in every chunk, and returns an 80-bit record for it on one of eight valid/ready record lanes. It is built in ASAP7 at 1.1 GHz in three levels: the top `civet_drp`, the front-end switch `drp_switch` and the remap slice `drp_slice`, which the top places four times. The block has 40 SRAMs.

![drp_slice routed](runs/drp_slice_final.png)

The picture is the routed slice: eight table SRAMs along the far edge, mirrored in pairs, and the logic band facing the front end.

## Targets and results

Figures at placement use ideal clocks and no parasitics. Figures that rest on the SRAMs' typical-only views (timing to and from the macros, power, IR drop) are estimates. The figures come from the runs named in the last column. Each run was made on the working tree just before the commit that records it, so `runs/runs.csv` shows its commit as uncommitted; this table was last brought up to date in the commit that changed it last.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput, 2,048-beat chunks | at least 7.0 codes per cycle | 7.153 | bench `workload` |
| latency without contention | at most 15 cycles | 13 | bench `latency` |
| performance model, planned | 7.2 codes per cycle | 7.19, mean of six seeds, with a window rule the RTL lacks | `runs/perf_model.rst` |
| slice setup, SS, 909 ps | slack at least 0 | +6.6 ps routed (estimate) | `runs/drp_slice_signoff_1.rst` |
| slice hold, FF | slack at least 0 | -3.2 ps on 2 endpoints | `runs/drp_slice_signoff_1.rst` |
| front-end setup, SS | slack at least 0 | +0.2 ps after the clock tree | `runs/drp_switch_cts_3.rst` |
| top setup, SS | slack at least 0 | 0.0 ps at placement, on early partition views | `runs/civet_drp_place_3.rst` |
| max transition, data | 160 ps | 168.6 ps on 5 slice pins | `runs/drp_slice_signoff_1.rst` |
| max transition, clock | 80 ps | 94.9 ps at six slice SRAM clock pins | own clock-slew check |
| SLVT share | at most 35% per level | 21.3% slice, 18.6% front end | own targets check |
| hold buffers | under 10% of cell area | 3.2% slice, 3.8% front end | own targets check |
| static IR drop | 1.5% per partition | 0.43% slice (estimate) | `runs/drp_slice_signoff_1.rst` |
| utilization | slice 52%, front end 46% | 52.3% routed, 48.8% after the clock tree | own targets check |
| plain channels | at most 12 um | 10.8 to 12.0 um | `runs/civet_drp_place_2.rst` |
| scan chains | at most 300 flops | 180 slice, 189 front end, 243 top | placement runs |
| slice DRC and LVS | no marker beyond a stock block's | passed | `runs/drp_slice_signoff_1.rst` |
| line and branch coverage | at least 90% | passed | `signoff --only coverage` |
| mutants, top level | 85% of 30, 70% of 20 in control | passed | `signoff --only mutants` |
| mutants, slice level | same | passed after the bench was extended, 26 of 30 | `signoff --only mutants` |

## Status

The design is not signed off. What is closed: the specification, the models, the RTL of every level at full size, the testbench, the constraints of every level in both modes, placement of every level at 909 ps, the clock trees of both partitions, and routing and GDS of the slice. What is open, with each figure in `signoff/pending`:

- the slice's last hold, slew and scan-output buffer misses, which are ECOs on its routed database, and its SRAM clock-pin slew;
- routing of the front end: the upright register-file row keeps about 800 overflowed tiles in global routing and a turned row breaks M4 end-of-line rules at the pins, so the floorplan needs a taller outline or the register files in two groups;
- gate-level simulation of the synthesized front end, where the slices' RTL assertions fire from a random start before the reset acts;
- the top's clock tree, which stopped in hold repair (`runs/civet_drp_cts_1.rst`), and the top's routing, GDS and sign-off;
- flat timing across the levels, which needs every level routed;
- the B0 ECO, which starts from signed-off A0 databases.

Known weaknesses:

- Mutants survive in both the top-level and the slice-level draws. At the top: the top bits of 64-bit counters and the holding registers of their high words, which no short run can reach, the sticky row-wrap flag, which needs 2^24 beats in one chunk, one bank-fairness choice of the slice's window reservation, and one bit of a hash row. At the slice level: a high row-index bit, an unread partition field of a window entry, one bit of a hash row, and a window-slot and an in-flight match mutant that the bench does not yet reach.
- RTL assertions fire in the first cycles of a run that starts from a random state, before the synchronized reset has acted, so the bench runs the RTL from a zero start. Gate-level runs have no assertions.
- The performance model reaches 7.2 codes per cycle only with one more beat of input credit and a window write rule that the RTL does not have, while the RTL bench measures 7.153 on the same workload.
- The top's scan stitching script repeats part of the partitions' script.

## Using it

The tools the project needs are the installed `signoff` command (the sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, and `rumur` from Debian for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: benches of every level, mutants, the slice through global placement with its checks, early sign-off of every level, the four-state simulation |
| `make slice-place`, `make switch-place` | a partition from RTL to a placed database under `build/` |
| `make top-place` | the top on views of the partitions |
| `make slice-gds`, `make slice-views` | the slice to GDS and its views for the top |
| `make model` | the reference model self-test and both Murphi models |
| `make model-perf` | the performance model over chunk lengths |
| `make signoff` | every level from a clean checkout to GDS, the sign-off of each level and the project's own checks |

The documents are in `doc/`: the plan with its floorplan and clocking (`doc/plan.rst`), the interface (`doc/interface.rst`) and the design review (`doc/design_review.rst`). Run records are in `runs/`.
