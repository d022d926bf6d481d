# Civet-DRP

Civet-DRP is the dictionary-remapping partitioner of a data-lake ingest accelerator. It takes eight 32-bit dictionary codes per cycle on a 256-bit AXI4-Stream, hashes each code to one of 128 partitions, gives it a dense local code that restarts in every chunk, and returns an 80-bit record for it on one of eight valid/ready record lanes. It is built in ASAP7 at 1.1 GHz in three levels: the top `civet_drp`, the front-end switch `drp_switch` and the remap slice `drp_slice`, which the top places four times. The block has 40 SRAMs.

![drp_slice placed](runs/drp_slice_place.png)

The picture is the placed slice: eight table SRAMs along the far edge, mirrored in pairs, and the logic band facing the front end.

## Targets and results

Figures come from commit STATUS_COMMIT unless a row names another run. Figures at placement use ideal clocks and no parasitics, and figures that rest on the SRAMs' typical-only views are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput, 2,048-beat chunks | at least 7.0 codes per cycle | 7.153 | bench `workload` |
| latency without contention | at most 15 cycles | 13 | bench `latency` |
| performance model, planned | 7.2 codes per cycle | 7.19 (mean of six seeds, model with a five-beat credit loop and an early window write) | `runs/perf_model.rst` |
| clock | 909 ps | met at placement on both partitions (slice +4.1 ps, switch -0.1 ps at SS) | `runs/drp_slice_place_3.rst`, `runs/drp_switch_place_4.rst` |
| slice cells | about 20,000 planned | 14,721 placed | `runs/drp_slice_place_3.rst` |
| front-end cells | about 22,000 planned | 30,422 placed | `runs/drp_switch_place_4.rst` |
| utilization | slice 52%, front end 46% | 50.6%, 46.4% | placement runs |
| SLVT share | at most 35% per level | 23.3% slice, 20.1% front end | placement runs |
| scan chains | at most 300 flops | 180 slice, 189 front end | placement runs |
| line and branch coverage | at least 90% | passed | `signoff --only coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | passed, 6 survivors listed below | `signoff --only mutants` |

## Status

The design is not signed off. The RTL, the testbench, the models and the constraints of every level are in place, and the partitions are placed at 909 ps. The clock trees, routing, GDS and the whole sign-off of every level are open, and every miss known so far is listed in `signoff/pending`.

Known weaknesses:

- Six mutants survive the benches. Two are the top bits of 64-bit counters and the holding register of a counter's high word, which no short run can reach. One is the sticky row-wrap flag, which needs 2^24 beats in one chunk. One is a bank-fairness choice in the slice's window reservation that changes only timing. One is a bit of a hash row in one slice's input FIFO. One inverts the holding-register load of another counter's high word.
- RTL assertions fire in the first cycles of a run that starts from a random state, before the synchronized reset has acted, so the bench runs the RTL from a zero start. Gate-level runs have no assertions.
- The performance model reaches the planned 7.2 codes per cycle only with one more beat of input credit and an early window write rule that the RTL does not have; the RTL bench measures 7.153 on the same workload.

## Using it

The tools the project needs are the installed `signoff` command (the sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, and `rumur` from Debian for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: benches of every level, mutants, the slice through global placement with its checks, early sign-off of every level, the four-state simulation |
| `make slice-place`, `make switch-place` | a partition from RTL to a placed database under `build/` |
| `make top-place` | the top on views of the partitions |
| `make model` | the reference model self-test and both Murphi models |
| `make model-perf` | the performance model over chunk lengths |
| `make signoff` | every level from a clean checkout to GDS, the sign-off of each level and the project's own checks |

The documents are in `doc/`: the plan with its floorplan and clocking (`doc/plan.rst`), the interface (`doc/interface.rst`) and the design review (`doc/design_review.rst`). Run records are in `runs/`.
