Performance model
=================

``model/perf.py`` is a cycle model of the block as built: the top input stage with its hold register and beat credits, the front end's input FIFO, lane pools, two-iteration allocator and crossbar, the four slices with their input FIFOs, record credits and pending-insert windows, and the record lanes with the chunk sequencer. Every control register of the RTL is a register of the model, and every signal of a cycle is formed from the registers of the edge before. Codes and rows travel with the control, and the outcome of each lookup (hit, new entry, overflow) is taken from the reference model's rules. Every record that a run delivers is checked with the reference model, so a figure from a run that breaks the function is never reported.

The rules that set the rate are those of the RTL:

- The top sends a beat in the cycle its credit comes back, through its hold register, so a beat credit is spent again four edges after it was spent. ``BEAT_FIFO_DEPTH`` of 4 covers that loop.
- A slice bank issues a lookup when it has a code, a record credit and a window slot for it and for every lookup of either bank that has not yet allocated. When both banks are ready and one slot is left, the slot goes to the two banks in turn.
- A bank writes one of its window entries to its SRAMs in every cycle in which it issues no lookup, and only then.

The earlier form of the model had a beat credit loop of five edges, which needed one more input FIFO entry than the RTL has, and a write rule that the RTL does not have (a bank with five or more entries of its own wrote instead of issuing). It reached 7.19 codes per cycle on average over six seeds and did not predict the testbench.

Workload
--------

The testbench's ``workload`` run sends four chunks of 2,048 beats, all lanes kept, seed 1. It draws its codes by the rules of ``model/drp_workload.py`` (Civet-DRP interface, Throughput and latency), but from the simulator's ``$urandom`` rather than the generator's own 64-bit LCG, so the two give different streams of the same kind. To compare like with like, ``make model-bench`` builds the testbench inside ``model/bench_capture.sv``, which writes every beat accepted on the stream, runs the ``workload`` run with the plusargs of the design file, and runs the model on those beats. It fails when the run does not pass or when the model and the figure that the run prints differ by more than 0.02 codes per cycle.

``make model-perf`` runs ``model/drp_workload.py`` at the same chunk length and chunk count on seeds 1 to 6, then shorter chunks, an epoch wrap, 70% ``m_rec_ready`` and the repeated-code input.

Both count all codes over the cycles from the first accepted beat to the ``m_rec_chunk_done`` pulse of the last chunk, as the testbench does, so every barrier is counted and the table clear after reset is not.

Results
-------

.. list-table::
   :header-rows: 1

   * - stream
     - testbench
     - model
   * - bench ``workload`` run, seed 1, four chunks of 2,048 beats
     - 7.153 (9,162 cycles)
     - 7.153 (9,162 cycles)
   * - same run with ``+seed=2``, ``3`` and ``4`` (not part of make)
     - 7.187, 7.211, 7.109
     - 7.187, 7.211, 7.109
   * - ``drp_workload.py`` seed 1, four chunks of 2,048 beats
     - not run
     - 7.195
   * - ``drp_workload.py`` seeds 2 to 6
     - not run
     - 7.173, 7.089, 7.114, 7.160, 7.130

On the bench's seed-1 stream the model also issues the same lookups in every bank, accepts the same beats and delivers the same records as the RTL in every cycle. We checked this against a trace of the simulation, which is not part of make.

The model with the RTL's rules gives less than the 7.2 codes per cycle that the plan expected: 7.143 on average over the six generator seeds, 7.089 to 7.195, and 7.153 on the testbench's own stream. The required 7.0 holds on every 2,048-beat stream that was run, with 0.09 to spare at the lowest.

.. list-table::
   :header-rows: 1

   * - ``drp_workload.py``, seed 1
     - chunks
     - codes per cycle
   * - 1,024-beat chunks
     - 8
     - 7.046
   * - 512-beat chunks
     - 16
     - 6.747
   * - 256-beat chunks
     - 32
     - 6.357
   * - 64-beat chunks
     - 128
     - 4.881
   * - 2,048-beat chunks, epoch wraps after the second chunk
     - 4
     - 6.998
   * - 2,048-beat chunks, ``m_rec_ready`` high 70% of cycles
     - 4
     - 5.421
   * - 1,024 codes each repeated 16 times, 2,048-beat chunks
     - 4
     - 6.672

The shorter chunks on the other generator seeds (``python3 model/perf.py --chunks C --beats B --seed S``, not part of make, run at commit ``8cec0e5``):

.. list-table::
   :header-rows: 1

   * - chunks
     - seed 2
     - seed 3
     - seed 4
     - seed 5
     - seed 6
     - lowest against seed 1
   * - 8 of 1,024 beats
     - 7.000
     - 6.939
     - 6.974
     - 6.970
     - 6.956
     - -1.5%
   * - 16 of 512 beats
     - 6.754
     - 6.649
     - 6.735
     - 6.751
     - 6.693
     - -1.5%
   * - 32 of 256 beats
     - 6.350
     - 6.261
     - 6.351
     - 6.326
     - 6.306
     - -1.5%

So the shorter-chunk figures of seed 1 are among the highest draws, and other draws give up to about 1.5% less.

The least latency from an accepted beat to the load of ``m_rec`` is 13 cycles in every run, as in the bench's ``latency`` run. Under the sustained workload codes wait up to about 330 cycles in the lane pools. The window held at most 10 of its 12 entries.

Findings
--------

**Where the cycles go.** Every new entry costs its bank one SRAM write cycle. On the bench's stream the busiest bank of each chunk has 2,242 to 2,261 lookups and writes to do, 9,014 cycles over the four chunks, and with barriers of about 20 cycles that bounds the rate near 7.21. The RTL takes 9,162 cycles. Its eight banks spend 89.4% of their cycles issuing lookups, 3.0% writing window entries while they have no code, 3.1% with a code held back by a full window, and 4.5% idle with neither code nor entry, mostly in the barriers and in the banks that finish a chunk early.

**Short chunks.** The barrier and the imbalance between banks weigh more in short chunks. The rate falls to about 7.0 at 1,024 beats (6.94 to 7.05 over the six seeds) and under it at 512.

**Epoch wrap.** The clear of all 256 sets when the epoch wraps costs 256 cycles (9,365 against 9,109 on the same stream). Once in 256 chunks of 2,048 beats that is about 0.04%.

Not run
-------

- The testbench was not run on ``drp_workload.py``'s stream, because it draws its own codes. Its seeds 2 to 4 were run only by hand.
- Random ``m_rec_ready`` was modelled with the model's own draws, so the 70% row has no testbench figure to compare with. Stalls of single lanes were not modelled.
- The model has no reset in the middle of traffic and no register block.
